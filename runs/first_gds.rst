======================================================
Run 8: root buffers at the clock port, routed, to GDS
======================================================

Run 8 took run 7's placement (the frozen RTL, flow of commit 1f78b02 up to
placement) through the clock tree, global and detailed routing, the route
repair stage, the final stage and GDS with the flow of commit 4f7171f. Run 7
had been built by make in an empty build folder, and the stage inputs up to
placement are the same in both commits, so the stamps carried run 7's
placement over. Every stage ran with eight threads except detailed routing
and the repair stage, which ran with twelve, alone on the machine. It is the
first run of the block to reach GDS, and the first judged by a full sign-off
run.

1 Clock tree
============

With the root buffers moved beside the clock port, the clock-tree stage
reported::

    [INFO FLW-0913] Added 24 clock gate clones.
    [INFO FLW-0917] Moved delaybuf_18_clk beside the clock port.
    [INFO FLW-0917] Moved clkbuf_0_clk beside the clock port.
    [INFO FLW-0914] Register clock arrivals 282.6 to 341.7 ps before balancing.
    [INFO FLW-0916] Register clock arrivals 272.8 to 315.5 ps after balancing.
    [INFO FLW-0911] u_miss/u_pending/u_ram/u_macro clocked from clknet_4_12_0_clk_regs by sram_clock_buffer_4 at 326.2 ps.
    [INFO FLW-0916] Register clock arrivals 272.8 to 326.2 ps after balancing.

The second pass's line ``Register clock arrivals 272.3 to 343.6 ps before
balancing`` is printed from parasitics that were estimated before the last
SRAM candidates were connected, so it overstates that state. Nothing was
removed in the second pass. The own check on ``4_cts.odb`` read:

==========================  ===============  ===============
Figure                      Run 7            Run 8
==========================  ===============  ===============
Insertion delay, SS         361.1 ps         327.5 ps
Skew, SS                    65.2 ps          54.6 ps
SRAM latency, SS            300.9 to 345.2   283.2 to 327.5
Insertion delay, FF         203.5 ps         203.2 ps
Skew, FF                    38.6 ps          41.8 ps
==========================  ===============  ===============

Timing repair gave setup WNS +0.3 ps and hold +13.2 ps, and inserted 6,963
hold buffers, against 4,853 in runs 6 and 7, again mostly on scan-in pins.
``ring_clk`` got its own H-tree over its 151 sinks.

2 Global routing
================

Global routing found no overflow (M2 at 47.9%, 25.3% over all layers). Its
repair added 295 hold buffers, and it reported::

    worst slack max 0.2
    worst slack min 15.0
    tns max 0.0

3 Detailed routing
==================

The first iteration took 19 minutes 54 seconds on twelve threads, at a peak
of 26.0 GB, and left::

    [INFO DRT-0199]   Number of violations = 26869.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1646      0    267      0    118      0      5      0      1      0      0
    Metal Spacing       59    643      0   1365      0    377      0     34      0     18      0      1
    Recheck             17   4276      0   2893      0    667      0     92      0     31      0      4
    Short                0   2632     92    515     24    323      8     33      5     68      3      2
    eolKeepOut           0   8811      0    893      0    544      0     18      0      4      0      0

The router needed seven iterations, 1 hour 30 minutes in all, at a peak of
29.8 GB. The count after each iteration was:

=========  ==========  ======
Iteration  Violations  Time
=========  ==========  ======
0          26,869      19:54
1          4,186       26:42
2          3,250       21:58
3          89          13:44
4          9           2:38
5          9           0:22
6          0           4:47
=========  ==========  ======

Run 6 had 3,004 after its third iteration (index 2 here) and was still
running at the session's end, so whether it would have converged is not
known. No antenna violation was found.

4 Repair stage
==============

The first version of the repair stage ran the design rule checker
(``drt::check_drc``) on the routed block before anything else, and the
process was killed at 49.0 GB of memory::

    Command terminated by signal 9
    Elapsed time: 1:42.15[h:]min:sec. CPU time: user 872.02 sys 139.83 (990%). Peak memory: 48986916KB.

The stage now reads the router's own report (commit 4f7171f), and with that
report empty it found nothing to do::

    [INFO FLW-0930] Route repair round 1: 0 violations on 0 signal nets, diodes inserted: 0.
    [INFO FLW-0931] Route repair: 0 violations left.

The final stage took the standard cells and SRAMs to 12,439 um2, 53% of the
core, and streamed the GDS.

5 Sign-off
==========

``signoff run signoff/kyneton_rtw.toml -j 12 --record`` judged every check
in 722 s and gave::

    SIGNOFF FAIL kyneton_rtw (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC, LVS, routing, equivalence, the RTL proof, crossings, gate-level
simulation, bench, coverage, mutants, clocks, constraints and goals passed.
The misses were:

====================  ==========================================================
Item                  Tool's line
====================  ==========================================================
ir drop/VDD           2.16 % (at most 2), 13.6 mV at u_lookup/g_bank[1].u_bank/u_payload/u_sram (167.752, 25.632)
slack setup/func/SS   -0.032865 ns (at least 0), u_miss/g_walker[4].u_walker/state[2]$_SDFF_PP0_/QN to u_miss/u_table_port/tbl_req_addr[32]$_DFFE_PP_/D; 120 of 21055 endpoints miss, by 0.7387 ns in all
electrical slew/*     55 pins over; worst u_lookup/g_bank[1].u_bank/g_entry[12].entry_limit[6]$_DFF_P_/SE 0.3563 ns (at most 0.32)
====================  ==========================================================

Hold passed at +7.1 ps, and the workload's power was 65.0 mW. The recorded
figures are in ``runs/signoff.csv``.

The drop lies at the three lower payload SRAMs. The nearby cells read 0.6225
to 0.6230 V against the SRAM pins' 0.6164 V, so about 6 mV of the 13.6 mV lies
in the SRAM grid between the M7 straps and the M4 pins. The setup miss runs
through two placement buffers (a BUFx10 with 89 loads and 79.6 fF) in the
table port, and the slew miss is one BUFx10 that drives 60 scan-enable pins
of bank 1 over 16 fF of M2 and M3 wire, which the wire's resistance makes slow
at the far pins. Global routing had estimated setup WNS +0.2 ps and no slew
miss, and repaired against that estimate.

6 Own checks
============

``make own-checks`` on the routed database and the scan flush read:

=============================  =====================================  ======
Check                          Figure                                 Result
=============================  =====================================  ======
Clock tree, SS, extracted      insertion 319.9 ps, skew 54.3 ps       pass
Clock tree, FF, extracted      insertion 202.4 ps, skew 45.8 ps       pass
SLVT share                     17.9% of cells                         pass
Four-state reset simulation    609 core and 66 ring cycles            pass
Floorplan on the routed block  utilization 53.2%, target 50 +- 3%     fail
Scan flush, 16 chains          every chain at its length              pass
=============================  =====================================  ======

Each check's deliberate fault was caught. The utilization miss comes from the
7,258 hold buffers of the clock-tree and global-routing stages, which are
about 5% of the cell area.

7 Fixes for the next run
========================

Run 9 widens the SRAM grid (M5 at a 1.08 um pitch, M6 and
M7 0.8 um wide at a 2.7 um pitch). On run 8's layout, with only the SRAMs
drawing current and the grid fed at its pins, that took the drop to the worst
SRAM from 3.9 to 1.8 mV. Global routing now repairs with a 40 ps setup margin
and 20% slew and capacitance margins.

A timing repair on the routed database itself was tried twice. With buffering
allowed, the resizer builds the nets that it changes from global routes, which
a routed database does not hold, and on the stock gcd design it crashed
(``grt::GlobalRouter::getPinGridPositions``) or stopped with RSZ-0074. With
threshold-voltage swaps of the same cell size only, on run 8's own database
and its extracted routes, it read::

    worst slack max -32.9
    [INFO RSZ-0051] Resized 64 instances: 1 up, 0 up match, 0 down, 63 VT
    [INFO FLW-0934] Threshold-voltage swap: 63 cells swapped, 1 size changes set back.
    worst slack max 10.3
    worst slack min 7.1

Such a swap changes no pin, and the repair stage of run 9 first made it after
the routing repair. There it took the wires of the swapped cell's nets away
(run record "Run 9: SRAM grid and repair margins"), and it was taken out
again. It would not have mended the slew miss, whose cause is the wire's
resistance.

Not done in this run: the hand-off views.

