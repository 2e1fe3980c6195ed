=======================
Kyneton-RTW run records
=======================

1 Runs
======

Each run that decided something is listed below, with its record. Slack is at
the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold,
in ps. Area is the standard-cell area in um2.

====  ==========================  ============  =========  =======  ======  ========  =====  ======  ==========================
Run   Record                      Stage         Commit     WNS      TNS     Hold      Ovfl   DRC     Area
====  ==========================  ============  =========  =======  ======  ========  =====  ======  ==========================
1     `first_synthesis`_          synthesis     85513c4    n/a      n/a     n/a       n/a    n/a     11,927 (incl. SRAMs)
2     `trial_placement`_          placement     8128ff7    +2.5     0       -10.2     0      n/a     8,885
====  ==========================  ============  =========  =======  ======  ========  =====  ======  ==========================

Slack at placement is with ideal clocks and placement parasitics. The hold
figure is before hold repair, which belongs to the clock-tree stage. Overflow is
that of global routing run on the placed database.

.. _first_synthesis: first_synthesis.rst
.. _trial_placement: trial_placement.rst
