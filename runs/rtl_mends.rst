=============================================================
Run 22: the layout of the ring-node and walker mends
=============================================================

Run 22 rebuilt the base from synthesis after two RTL mends (commit
459bc5c): the ring node drops every word that arrives before its first idle
cycle after a reset or a frame, and the walker's root check no longer holds
the top width's check m > s, which level 1 makes after the tree-size check
(specification, sections 7.2, 7.3 and 10.1). Both faults change logic that
lies under every revision's layout, so no ECO on the earlier databases
could carry them, and the machine held no routed database of release 1.2.
The base was built by ``make handoff`` in a fresh clone of commit 459bc5c
with an empty build folder, started at 14:46 UTC on 23 December.
``make signoff`` then ran in the same clone at commit cdd9c75, and again at
commit a2519f3 after the fault below; the stages were taken as done from
their content stamps, since no stage input changed after 459bc5c.

1 Tests of the mends
====================

The bench's runs ``faults`` and ``ring_reset`` hold the new checks (commit
9be0119). Built with the RTL of commit 459bc5c's parent, ``faults`` failed
with 15 errors and ``ring_reset`` with 21, each only on the file that its
fault lies in. Two of the lines are below.

::

   tag 5 window 2 address 000000bd81b8 read accepted at edge 2611: seen fault 3
     device 00 address 000000000000, expected v16: fault 2 device 00 address 000000000000
   ring_reset: frame at the first edge after the ring reset left words on
     ring_out: {1810 0000 0000 0000 0000}

With the mended RTL all twelve runs pass (1.5 s of Verilator CPU in all),
and so do the seventeen runs of change C1's bench. Coverage and mutants of
the base gave 99.43% of lines, 97.94% of branches, 28 of 30 mutants and 19
of 20 in control logic, and change C1's patched RTL the same shares; the
three survivors are those that the design review lists.

2 Base
======

The stage times were 88 s of synthesis, 163 s of global placement, 205 s
of clock-tree synthesis, 404 s of global routing, 3,589 s of detailed
routing (12 threads) and 814 s of the repair stage. Global routing ended
with no overflow, and detailed routing with no violation. The base's
figures from sign-off (commit a2519f3) are compared below with runs 20 and
21, whose RTL lacked the mends.

==========================================  ==============  ==============
Figure                                      Runs 20 and 21  Run 22
==========================================  ==============  ==============
Sign-off verdict                            PASS (28)       PASS (28)
Setup WNS, SS                               +39.9 ps        +25.3 ps
Hold WNS, FF                                +10.5 ps        +11.5 ps
Standard-cell area                          9,483.5 um2     9,430.9 um2
Wire                                        476,208 um      472,783 um
Power (workload)                            65.3 mW         65.3 mW
Insertion delay and skew, SS (own check)    311.0, 62.4 ps  296.1, 63.8 ps
Insertion delay and skew, FF (own check)    191.6, 38.9 ps  187.3, 44.3 ps
Clock-pin slew, TT                          47.5 ps         38.1 ps
Utilization after routing (own check)       52.4%           52.1%
SLVT share (own check)                      19.6%           19.2%
==========================================  ==============  ==============

The worst setup path at SS now starts at ``tbl_req_ready``, through its
port buffer ``input230`` and the hold buffer ``hold11602`` ahead of it, to
``u_miss/g_walker[1].u_walker/poisoned``. The hold stage measured every
group within its margins before its repair (scan inputs +10.4 ps at FF
against +10 ps) and added 23 cells, of which 14 for slew.

The base's own checks failed once, at commit cdd9c75, on the hold check's
fault: that fault ran the check on the database before the hold stage and
expected a miss on the scan inputs, which this base does not have. The
check itself passed on the final database. From commit a2519f3 the fault
sets the scan inputs' minimum input delay 20 ps below the budget on the
final database, and the check then fails on the scan inputs alone (shift
mode, +5.2 ps at SS and -4.6 ps at FF against +10 ps).

3 Change C1 on the base
=======================

The metal-only ECO took 2,511 s and connected 11 spare cells (spare_22:
a flop, an INV, two NAND2, two NOR2, an AOI21 and an OR2, 9.7 to 11.8 um
from ``inject_single``; spare_26: an AND2, an OR2 and an XOR2, 6.3 to
7.8 um from ``u_lookup/u_sched/_2462_``), changed and rerouted 21 nets, and
added, moved, resized and removed no cell. Sign-off gave SIGNOFF PASS with
29 checks, the frozen check with no change in base layers, ports, pins,
pin order, outline or clock tree, setup +25.3 ps and hold +11.5 ps. The
changed paths kept at least +278.7 ps of setup at SS and +41.2 ps of hold
at FF (``c1_timing.rpt``).

4 Revision B
============

Revision B's trial failed its criteria (specification, section 18.7), as
on run 21's base, and stopped before any ECO:

::

   FAIL  table inputs setup at SS, func: -57.9 ps, bound +40.0 ps
   REVB CRITERIA FAIL

The base itself keeps only +25.3 ps on the table inputs at SS under its own
constraints, and the moved pins alone give -57.3 ps. The trial moved 10 port
cells on 8 nets and left 112 chains in place. On the worst path the input
at the new east pin of ``tbl_req_ready`` took 78.1 ps and ``hold11602``,
which drives the port buffer, 78.0 ps, with the long route between them. Revision B, change C1 on it and their checks were
therefore not run, as in run 21. A change of revision B's plan
(specification, section 18) is needed and was not made here. The
measurement script also printed worst setup slacks of -3,409.7 and
-3,653.2 ps for mode shift under revision B's constraints, outside the port
groups that the criteria judge; these were not examined.

5 Not run
=========

``signoff run ... --release`` was not run, because release 1.2 needs all
four configurations. The global-route files were not compared with another
clone's.
