=====================================================
Run 16: hold repair after routing, and repeat builds
=====================================================

Run 16 built the base of commit b5ac6cd from an empty build folder through
detailed routing, at the committed thread counts (8, and 12 for detailed
routing). A second checkout of the same commit, in another folder, was built
beside it through global routing, and the clock-tree stage was run four more
times from the same placement. The routed database was then taken through
the new hold stage and the final stage of commit 7067705, and signed off.

Commit 7067705 added ``flow/scripts/openroad_fixed.sh`` to the synthesis
stage's inputs, which changes every stage's checksum. The stage stamps of
synthesis to detailed routing were therefore renewed by hand, so that their
databases, made by the flow of b5ac6cd without the wrapper, were kept. The
hold and final stages ran under the wrapper.

1 Repeat builds
===============

The flow's log table gives each stage's SHA-1. The two checkouts, and the
clean build of the release 1.0 review, agree through detailed placement and
part at the clock tree:

=================  ====================  ====================  ====================
Stage              Run 16                Second checkout       Review's build
=================  ====================  ====================  ====================
``3_5_place_dp``   36975157a80f8be53039  36975157a80f8be53039  36975157a80f8be53039
``4_1_cts``        567fbeaa1723996aff5d  3cc0a54ec8327c0bee63  10c33e11b1445ab17e4c
``5_1_grt``        7337cfab5a147d545bee  3692e298e943582ac7fc  d46c548cf1615aa9305d
``5_2_route``      6bd60589f0ce8d6af4c9  not run               7e680c6453958913da36
=================  ====================  ====================  ====================

A dump of both clock-tree databases (every instance with its master, place,
orientation and status, every net with its pins) was the same once sorted.
Unsorted, 12 buffers that timing repair adds after the tree
(``rebuffer8865`` to ``rebuffer8876``) and their nets stood in another
order. Further clock-tree runs from the second checkout's placement:

===============================================  ====================
Clock-tree run                                   ``4_1_cts``
===============================================  ====================
Plain, second checkout, again                    5ebc1d1fea1009f6bcfb
Randomization off, second checkout, variant 1    48baa297398ce934e364
Randomization off, second checkout, variant 2    48baa297398ce934e364
Randomization off, run 16's checkout             d1be56dcf7882702051f
===============================================  ====================

So a plain run does not repeat even in the same folder, two runs with
address-space randomization off in the same folder do, and a folder whose
paths have other lengths gives another order. Global routing of the two
repeated trees gave different files (de5035875b9413700215 and
c6e4b37bfb922284cef5), 17 kB apart in 73 MB, with the same instances, nets,
order, guides, guide flags, access points and modules. What differs there
was not found, and no detailed route was repeated.

Against run 13, run 16's base signed off with 94 um more wire and setup
2.6 ps lower, after a hold stage that run 13 did not have; its cell area is
run 13's plus that of the 63 hold buffers (63 x 0.0729 um2). The review's
build had 54 um more wire, setup 3.4 ps lower and hold 0.2 ps lower than
run 13, with the same cell area.

2 Hold stage
============

Detailed routing ended with no violation after 10 iterations (2 h 06 min at
12 threads, with the clock-tree trials beside it). The repair stage found
nothing to reroute, and the hold stage (``make hold``) then extracted the
filled database and repaired it. Its first attempt chose ``HB4xp67`` hold
cells, which the flow's list of cells not to use bars, because the stage's
session had not set that list. It was stopped, the list is now set
(``set_dont_use``), and the second attempt added 63 ``BUFx2_ASAP7_75t_R``::

    [INFO RSZ-0046] Found 61 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 63 hold buffers.
    [INFO FLW-0955] 126 nets with changed pins, 0 of them with wires destroyed.
    [INFO FLW-0956] 126 nets to route, 0 of them marked by the global router alone.
    [INFO DRT-0199]   Number of violations = 0.

The repair session timed the repair SDC with ``scan_en`` free, which also
makes setup paths from ``scan_en`` at the functional period: it read -106.8 ps
of setup before and after the edits. The clock-tree stage sets those paths
false for setup (``flow/scripts/cts_repair.tcl``), and the hold stage's
repair SDC now does the same; run 16's stage ran without that line. The
ECO route took three iterations, changed the wires of 246 other nets,
left every clock wire's shapes as they were, and the stage took 21 minutes.
The buffers serve the paths from these ports: 31 ``tbl_resp_data``, one
``tbl_resp_id``, 15 ``req_addr``, two ``req_tag``, one ``req_window``, 12
``scan_in`` and one ``rst_n``. The worst hold slack of each group is listed
below, in ps, from ``make check-hold-fault`` (before, on the stage's input
and its extraction) and ``make check-hold`` (after, on the final database and
its extraction). Both modes gave the same figures except for the rows marked.

==========================  =========  =========  =========  =========
Group                       Before SS  Before FF  After SS   After FF
==========================  =========  =========  =========  =========
Request inputs              +25.3      +4.1       +35.8      +15.2
``resp_ready``              +95.0      +40.5      +94.5      +40.4
Table inputs                +31.6      +6.2       +50.5      +15.1
Ring inputs                 +57.0      +23.2      +57.0      +23.2
Scan inputs                 +2.3       +1.1       +26.7      +15.4
Resets (``shift``)          +36.8      +8.8       +61.6      +20.2
``scan_en`` (``shift``)     +46.8      +25.8      +46.2      +25.6
Outputs, all groups         +91.8      +42.6      +92.3      +42.7
Internal                    +31.9      +5.7       +31.8      +5.7
==========================  =========  =========  =========  =========

The check's bounds are +10 ps at the ports and +2 ps inside (specification,
section 14.1). Sign-off's own reports read the same worst hold slack, to
0.1 ps, for every group at FF in both modes; its worst hold is the internal
+5.7 ps (a walk-cache SRAM's data input).

3 Sign-off
==========

``signoff run signoff/kyneton_rtw.toml -j 8 --record`` took 17 minutes,
beside revision B's trial and ECO::

    SIGNOFF PASS kyneton_rtw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================  ===========  ===========
Figure               Run 13       Run 16
===================  ===========  ===========
Setup WNS, SS        +16.4 ps     +13.8 ps
Hold WNS             +0.9 ps      +5.7 ps
Cell area            9,382.2 um2  9,386.8 um2
Wire                 479,064 um   479,158 um
Power                65.17 mW     65.18 mW
===================  ===========  ===========

The own clock check read 320.3 ps of insertion and 62.2 ps of skew at SS,
and 201.6 ps and 46.3 ps at FF, after routing.

4 Revision B
============

``make revb`` then ran in the same work tree on run 16's final base, with
14 threads. The trial moved 73 port cells and resized ``tbl_resp_valid``'s
port buffer, and the plan's criteria passed on it (table inputs +70.3 ps of
setup at SS and at least +32.7 ps of hold at FF). The ECO stage moved the
same cells, rerouted 193 nets to no violation in three iterations, and left
every clock wire's shapes as they were. Its hold stage, which now also set
``scan_en``'s paths false for setup, found one internal endpoint below its
+5 ps target (+3.9 ps at FF, ``u_miss/u_walk_cache/way_valid[0][211]``) and
added one buffer; every port group was already above +15 ps. The stage took
16 minutes and ``make revb`` 51 minutes in all::

    SIGNOFF PASS kyneton_rtw-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's ``disturbed_pct`` read 0.113% (73 moved, one resized, one added,
of 66,293 placed cells), setup +13.2 ps and hold +5.6 ps; the own checks
read +15.4 ps of hold at FF on the ports (request inputs) and +5.6 ps
inside, and 320.6 ps of insertion and 62.6 ps of skew at SS. The scan flush
passed through 16 chains.

``make scan-flush FLOW_VARIANT=revb`` did not run the flush. The variant's
stage stamps follow the hold stage's inputs, which had been edited since,
so make started the hold stage again on revision B; it stopped at once on a
script that was being written at that moment, and removed the variant's
``5_route.odb`` (``6_final.odb`` was left as it was). The flush was then run
by its script (``scripts/scan_flush.tcl``) on ``6_final.odb``. The own
checks ran on the same database and failed on two: the clock-rule spacing
(below) and the hold check's fault, which then took revision B's own
database before its hold stage as the bad input; that database already
met the margins, and the fault now takes the base's.

The ECO and hold stages of this run routed with the clock nets' rules off.
Measured afterwards against the rules on M3 to M7 (``make
check-clock-spacing``), the base's hold stage left ``net11879`` 0.018 um from
a clock wire on M3 (rule 0.036 um, 3 approaches) and revision B's stages 46
approaches on 12 nets, on M3 (0.018 um), M4 and M5 (0.024 um against
0.048 um) and M6 (0.050 um against 0.064 um), all beside the walkers'
gated-clock clone nets near the table port.

The ECO stage was then changed to keep the rules from M3 up and to lower
only their M1 and M2 spacing to the layers' own while the router runs, and
to fail on any rerouted or disturbed wire nearer than a rule on M3 to M7.
Its hold stage ran once more on run 16's routed and filled base, in a
variant of its own (``holdt``), beside revision B's sign-off and own checks::

    [INFO RSZ-0032] Inserted 63 hold buffers.
    [INFO FLW-0960] M1 and M2 spacing of 119 non-default rules lowered to the layers' own for detailed routing (238 layer rules).
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

It routed the 126 changed nets to no violation in three iterations, left
every clock wire's shapes as they were, and measured no approach nearer than
a rule among 132 rerouted and disturbed nets; it took 40 minutes on a loaded
machine. That variant went no further than the hold stage, and revision B
was not made again with the changed stage.

5 Timing script
===============

``eco/measure.tcl`` of commit b5ac6cd, run on the final database at FF, read
+11.7 ps on the request inputs in mode ``func`` and +7.3 ps in mode
``shift``, where sign-off read +15.2 ps in both, and +46.1 ps on the
response outputs against sign-off's +42.7 ps. The script read the SDC before
the parasitics, and in mode ``shift`` the stock Liberty's clock gate stops
the clock of 5,529 registers (specification, section 18.7). With both
changed, ``make revb-measure`` read the same figures as sign-off for every
port group.

The script differed from sign-off in three ways, each since changed:

1. It read the SDC before the parasitics, so ``at_mean_arrival`` took its
   reference register from clock arrivals without wires, a register that
   lies later than the mean once the wires are read. On run 16's base at FF
   this made input hold 3.5 ps lower and output hold 3.4 ps higher than
   sign-off's.
2. In mode ``shift`` the stock Liberty's clock gate passes no clock edge
   with its SE input held at 1, so 5,529 of the 10,097 core registers had
   no clock, and the mean was taken over the ungated registers alone. That
   took another 4.4 ps from the request inputs' hold at FF on run 16's base.
   The script now lifts the case analysis on ``scan_en`` in mode ``shift``.
3. A port load set after the parasitics is not timed until they are read
   again, so they are now read again after the SDC.

On run 16's base the changed script reads the same worst hold slack as
sign-off, to the 0.1 ps it prints, for every port group at FF in both
modes, and the same worst setup slack at SS in mode ``func`` for the five
groups whose worst path sign-off's report names. On run 13's base, before
the change, it had read the request inputs' hold at FF in mode ``shift`` as
-2.8 ps (``req_tag[7]``), where sign-off read no hold slack below +0.9 ps
(run record "Run 15: revision B by ECO on run 13's base", section 1).

6 Clock-rule shapes of the routed base
======================================

The tree builder gives the clock nets non-default rules (``CTS_NDR_*``) that
double each layer's spacing, and at this run the flow kept the builder's
default. On run 16's routed base, 452 M1 shapes and 1,493 M2 shapes of rule
nets (1,945 in all) lie nearer to another shape than the rule, every one at
or within 0.1 um of a pin of its own net: vias beside the rails and the
cells' own pins and obstructions, and M2 access jogs of about 23 nm. None is
nearer than the layer's own spacing. One M3 via of a rule net lies 0.032 um
from another via, and M4 to M7 hold the rule.

The router's final check passes these shapes, but a router that loads them
again flags them, and in run 15 it stopped on them (DRT-1231, run record
"Run 15: revision B by ECO on run 13's base", section 3). The same happened
on the platform's small example design. This is why the ECO stage lowers the
rules' M1 and M2 spacing while its router runs (section 4).

7 Not checked
=============

* Detailed routing was not repeated, with or without the wrapper.
* Revision B was not made again with the ECO stage that keeps the clock
  rules from M3 up, and the base's final database is the one whose hold
  stage ran with the rules off.
* The stages through detailed routing ran without the wrapper, so this base
  is not the one that a build of commit 7067705 gives.
