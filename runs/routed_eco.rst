=====================================
Run 12: ECO stage on the routed block
=====================================

The ECO stage (``flow/scripts/eco_route.tcl``, run by ``make eco``) changes a
routed database by an edit script and routes again only what the edits
touched. Run 12 tried it on run 9's final database, with a timing repair to
wider setup and hold margins as the edit. It serves the timing closure of the
base block and the revision B ECO.

1 Cause of run 9's lost wires
=============================

Run 9's repair stage swapped ``u_miss/u_root_cache/_09189_`` from
``OA211x2_ASAP7_75t_R`` to ``_SL`` by ``repair_timing`` inside
``global_route -start_incremental``, and the five nets on its pins came out
without wires. The swap was repeated on a copy of run 9's routed database,
counting after each step the signal nets of two or more pins that have no
wires. Four ways of swapping were tried: (a) ``repair_timing`` as in run 9, (b)
``replace_cell`` and (c) ``swapMaster`` in incremental mode, and (d)
``swapMaster`` with the global router left alone. The counts were as follows.

===================================  ===  ===  ===  =======
Step                                 (a)  (b)  (c)  (d)
===================================  ===  ===  ===  =======
``global_route -start_incremental``  0    0    0    not run
Swap                                 5    0    0    0
``filler_placement``, ``write_db``   5    0    0    0
``global_route -end_incremental``    5    5    5    not run
===================================  ===  ===  ===  =======

A swap alone keeps every wire, since the threshold-voltage flavors of a
cell have the same pins (no LVS was run on such a database). Inside incremental mode the swap makes the global
router mark the cell's nets, and the router removes a marked net's wires
when it next updates its routes. The resizer asks for that update itself
while it estimates the changed nets, so in run 9 the wires went inside
``repair_timing``. The stage had no ``detailed_route`` after the swap, so
nothing routed the five nets again (ending incremental mode would have
removed them too). Without incremental mode, ``repair_timing`` crashed in
the swap::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin

``replace_cell`` and ``swapMaster`` outside incremental mode neither crashed
nor removed a wire. The crash in ``GlobalRouter::getPinGridPositions`` and
the stop at RSZ-0074 were not seen in these runs.

2 The stage
===========

The stage reads the routed database, the SDC with the tree built and each
corner's SPEF, removes the fill cells and opens incremental global routing.
It then sources the edit script, which may size, buffer, repair, move cells
or move pins. Unchanged cells are locked during ``detailed_placement``, so
that only new and changed cells are placed. Every net whose pins changed,
by name or by shape, is found by comparing the design before and after the
edits, and its wires are destroyed. Incremental mode is closed, which also
removes the wires of the nets that the global router marked, and
``detailed_route`` routes every net left without wires. When the router
stops with DRT-1231 (a pin without access point), the nets that it names
lose their wires too and the router runs again. Antennas are checked and
repaired, fill cells and supply connections go back in, and the result is
written.

The stage refuses an input with an open net and fails on an output with
one. That check failed, as it must, on the database of the swap in section
1::

    [INFO FLW-0951] Input: 5 signal nets of two or more pins without wires. u_miss/u_root_cache/net6465 u_miss/u_root_cache/_04509_ u_miss/u_root_cache/_04510_ u_miss/u_root_cache/_04511_ u_miss/u_root_cache/net6412
    [ERROR FLW-0952] Input: 5 signal nets are open.

``make eco FLOW_VARIANT=NEW FROM=OLD ECO_EDIT_TCL=FILE`` copies the stages of
variant OLD up to the routing repair into the new variant, runs the stage on
OLD's ``6_final.odb`` with its ``6_final.spef`` for both corners (ASAP7 has one
set of extraction rules), writes the variant's ``5_route.odb`` and then runs
the final stage and the GDS. The stage writes ``5_4_eco.rpt`` among the
variant's reports.

3 Trial on run 9
================

The edit script of run 12 repaired setup to a margin of 15 ps and hold to
10 ps on run 9's extracted parasitics::

    repair_timing -setup -setup_margin 15 -verbose
    repair_timing -hold -setup_margin 15 -hold_margin 10 -verbose

The stage read run 9's sign-off figures from that SPEF, and the resizer then
swapped two cells to SLVT and inserted seven hold buffers::

    [INFO FLW-0953] Timing before the edits:
    worst slack max 7.4
    worst slack min 7.2
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0953] Timing after the edits, estimated on changed nets:
    worst slack max 16.0
    worst slack min 10.0
    [INFO FLW-0955] 14 nets with changed pins, 0 of them with wires destroyed.
    [INFO FLW-0956] 22 nets to route, 8 of them marked by the global router alone.

The changed nets had already lost their wires in the resizer, as in section
1, and the eight nets of the two swapped cells lost theirs at
``-end_incremental``. The legalizer placed the nine new and resized cells
with 1.9 um of displacement in all. The figures before and after the edits
are given in the table below. Slack is setup at SS and hold at FF, in ps,
from run 9's SPEF, with the changed nets estimated from global routing after
the edits.

=============================  ==========  ==============================
Figure                         Run 9       After the edits (estimate)
=============================  ==========  ==============================
Setup WNS, SS                  +7.4        +16.0
Setup TNS, SS                  0           0
Hold WNS, FF                   +7.2        +10.0
Instances added                            7 hold buffers
Instances resized                          2 (threshold voltage only)
Instances moved                            0
Share of instances disturbed               0.01% (9 of 73,928)
Nets to route                              22
=============================  ==========  ==============================

4 Detailed routing
==================

The router does not limit itself to the 22 nets. On six threads its first
iteration went through the whole block, with 733 violations counted at 80%,
31 minutes and 28.2 GB in. It then stopped on a scan-enable pin that no edit
had touched::

    [ERROR DRT-1231] Pin u_lookup/g_bank\[2\].u_bank/match\[2\]$_DFF_P_/SE does not have access point

That pin's net, ``net8664``, has 50 pins. The stage split the line at the
escaped brackets and did not find the net. The parser now tries each word as
printed and without its backslashes, and finds ``net8664`` in that log. The
run was started again. It was ended by SIGTERM at 80% of the first iteration,
when another block-size detailed route started on the machine, and no
restart fitted in the free memory while that route ran. Run 12 therefore has
no routed database, GDS or extracted timing.

5 Not checked
=============

The following parts were not run on the block: a complete ECO detailed
route, the rerun after DRT-1231, antenna repair after the ECO, the fill and
the output check on a routed result, the final stage and the GDS from
``make eco``, extraction of the result, timing in scan-shift mode, and
sign-off DRC and LVS. The count of untouched nets whose wires changed was
only read with the router left out, where it was 0 as expected. The figures
after the edits are estimates and need the extraction of a routed result
before they count.

To finish the trial, run the following once the machine has 30 GB free for
a detailed route. Each pass of the router took about 40 minutes on six
threads with a peak near 28 GB, and a second pass follows if DRT-1231 comes
again::

    make eco FLOW_VARIANT=eco FROM=base ECO_EDIT_TCL=margin.tcl
    signoff run CONFIG --only lvs,drc --out build/signoff/eco

Here ``margin.tcl`` holds the two lines above and ``CONFIG`` is a copy of the
block's configuration whose ``results`` entry names the ``eco`` variant.
