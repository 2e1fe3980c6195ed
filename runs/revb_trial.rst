========================================
Run 14: revision B on run 13's base
========================================

Run 14 ran ``make revb`` on a copy of run 13's routed base, in a clone of
commit a87e8e7 (whose flow inputs equal run 13's, so no base stage ran
again), beside run 13's sign-off. The trial and the port timing finished.
The ECO stage placed the pins and moved the cells, and its detailed route
was still in its first pass when the session that ran it ended, so run 14
has no routed revision B database, DRC, LVS or sign-off.

1 Trial and port timing
=======================

The edit placed the 124 table-port pins on M4 from 90.060 to 125.484 um on
the east edge and moved 51 port cells on 48 table-port nets::

    revb trial: 51 of 66230 placed cells disturbed (0.077%), fill and 3336 taps and macros left out of both
    revb: revision B pins to their targets, 34.3 to 102.2 um (median 66.6, tbl_req_addr[33] farthest)

``make revb-measure`` timed the base, the base with revision B's budgets,
the pins moved alone, and the trial, each at SS and FF with run 13's SPEF
(nets that an edit changed estimated from placement). The worst slack of
each port group is listed below, in ps.

==========================  ==============  ==============  ==============
Group                       Base            B, pins moved   B, trial
==========================  ==============  ==============  ==============
Table inputs, setup SS      +41.5           -31.5           +33.2
Table inputs, hold FF       +1.7            +20.2           +20.2
Request inputs, setup SS    +179.6          +69.6           +69.6
Request inputs, hold FF     +0.2            +0.2            +0.2
Response outputs, setup SS  +391.6          +291.6          +291.6
==========================  ==============  ==============  ==============

These come from the project's own timing script (``eco/measure.tcl``), which
read hold lower than sign-off does on the same database (on run 9, 5.1 ps
against sign-off's 7.2 ps), so its hold figures are not sign-off's.

The moved pins alone fail the table inputs by 31.5 ps at ``tbl_req_ready``,
and the moves bring them to +33.2 ps, short of the +40 ps that the plan
asks at this stage (specification, section 18.7). The request inputs keep
0.2 ps of hold at FF (``req_tag[7]``) in this script, as in the base, where
sign-off read no hold path below +0.9 ps. The plan's fallback
(sizing, then one buffer a net) was not run.

2 Not checked
=============

The ECO's detailed route, its final stage, revision B's sign-off, its own
checks and its hand-off views did not run. The stage's timing line after the
edits repeats the line before them, because the base's SPEF stays on the
moved nets.
