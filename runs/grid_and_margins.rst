======================================
Run 9: SRAM grid and repair margins
======================================

Run 9 answered run 8's three sign-off misses. It started from run 8's
synthesis (same content) and ran every later stage with a wider grid over the
SRAMs (M5 at a 1.08 um pitch, M6 and M7 0.8 um wide at 2.7 um) and repair at
global routing with a 40 ps setup margin and 20% slew and capacitance margins.
Its repair stage first ran with a threshold-voltage swap on the extracted
routes (commit 7b8956b), which broke five nets, and was run again without it
(commit 0ca505f), followed by the final stage. Threads as in run 8.

1 Floorplan and placement
=========================

The grid change moved the placement: the early sign-off check and the
floorplan check passed on the globally placed database, and the flow's
constraint checks found nothing unconstrained.

2 Clock tree
============

The tree came out 15 ps later than run 8's::

    [INFO FLW-0917] Moved delaybuf_25_clk beside the clock port.
    [INFO FLW-0917] Moved clkbuf_0_clk beside the clock port.
    [INFO FLW-0916] Register clock arrivals 284.1 to 342.3 ps after balancing.
    [INFO FLW-0911] u_miss/u_pending/u_ram/u_macro clocked from clknet_4_13_0_clk_regs by sram_clock_buffer_4 at 344.3 ps.
    [INFO FLW-0916] Register clock arrivals 277.1 to 342.3 ps after balancing.
    [INFO RSZ-0032] Inserted 6943 hold buffers.

The own check on ``4_cts.odb`` read 342.8 ps of insertion and 65.4 ps of skew
at SS (run 8: 327.5 and 54.6), and 201.3 and 37.4 ps at FF.

3 Global routing
================

With the margins, repair at global routing found 12 slew violations (one in
run 8), inserted 17 buffers in 11 nets, and repaired 1,285 setup endpoints::

    repair_design -verbose -cap_margin 20 -slew_margin 20
    repair_timing -setup_margin 40 -hold_margin 15 -repair_tns 100 -verbose
    [INFO RSZ-0051] Resized 178 instances: 29 up, 0 up match, 0 down, 149 VT
    [INFO RSZ-0032] Inserted 256 hold buffers.
    worst slack max 38.9
    worst slack min 15.0
    tns max 0.0

There was no overflow (M2 at 48.5%, 25.7% over all layers).

4 Detailed routing
==================

Detailed routing again converged in seven iterations, in 1 hour 31 minutes at
a peak of 29.5 GB:

=========  ==========  ======
Iteration  Violations  Time
=========  ==========  ======
0          26,463      19:08
1          4,188       25:28
2          2,984       21:14
3          69          11:36
4          13          1:39
5          13          0:15
6          0           8:24
=========  ==========  ======

5 Repair stage and the threshold-voltage swap
=============================================

The repair stage found no routing violation. Its threshold-voltage swap then
read, from the extracted routes::

    worst slack max 7.4
    worst slack min 6.0
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO FLW-0934] Threshold-voltage swap: 1 cells swapped, 0 size changes set back.
    worst slack max 10.2

The first sign-off run on that database failed LVS and the parasitics check
on five nets, all on the pins of the one swapped cell::

    fail opens: 5 of 70839 nets open: u_miss/u_root_cache/_04509_ (u_miss/u_root_cache/_09189_/A2 on M1 at 129.087 107.288 um does not reach u_miss/u_root_cache/_09187_/Y), ...
    fail SS: 5 of 70776 loaded nets have no or partial parasitics (unrouted or open?): u_miss/u_root_cache/net6465, ...

The five nets had wires in ``5_2_route.odb`` and none in ``5_3_fillcell.odb``,
where ``_09189_`` had become ``OA211x2_ASAP7_75t_SL``. The swap ran while the
global router was started in incremental mode, without which the resizer
crashes on a routed database. Why the wires went was not traced further. The
swap was taken out (commit 0ca505f), since setup already met on the extracted
routes without it, and the repair and final stages were run again. That
sign-off run was stopped, and the figures below are from the run on the
database without the swap.

6 Sign-off
==========

With the swap taken out, ``signoff run signoff/kyneton_rtw.toml -j 10
--record`` passed every check but the clock slew, and failed three more only
on pending rows of run 8 under which nothing failed any longer::

    FAIL  clocks       14 of 16 items passed, 596 s
            fail slew/func/TT: 62.496 ps (at most 60), u_lookup/u_resolve/r5_offset[3]$_DFF_P_/CLK; 4 of 10239 pins over
    SIGNOFF FAIL kyneton_rtw (not signed off): 24 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===================  ===================
Figure                         Run 8                Run 9
=============================  ===================  ===================
Setup WNS, SS                  -32.9 ps             +7.4 ps
Hold, worst corner             +7.1 ps              +7.2 ps
Slew over Liberty's limit      55 pins              none
Static drop, VDD               2.16%                1.53%
Static drop, VSS               1.61%                1.20%
Clock-pin slew over 60 ps, TT  none                 4 pins, 62.5 ps
Workload power                 65.0 mW              65.0 mW
Standard-cell area             9,681.6 um2          9,691.6 um2
DRC, LVS, routing              pass                 pass
=============================  ===================  ===================

The worst clock pin hangs on ``clknet_leaf_121_clk_regs``, whose BUFx12
drives 30 registers spread over 31 x 37 um, within the tree builder's 60 um
cluster diameter. The other three pins were not traced.

The pending list was brought to run 9 (the three rows of run 8 removed, the
clock slew added), and the run was repeated for the record with ``-j 12``::

    SIGNOFF OPEN kyneton_rtw (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan flush passed on all 16 chains of the routed database, and failed on
chain 3 alone with its deliberate fault.

7 Own checks and hand-off
=========================

The own clock-tree check read 336.4 ps of insertion and 74.0 ps of skew at SS
on the routed database, and 200.6 and 45.4 ps at FF, within the limits but
with 6 ps of skew margin. The SLVT share was 18.0% and the four-state
simulation passed. The floorplan check on the routed database failed on
utilization again, at 53.3%. Each check's deliberate fault was caught.

``make handoff`` wrote the GDS, LEF abstract, netlist, the SDC of both modes,
and the Liberty model and SPEF of each of the slow, typical and fast corners,
each corner in a session of its own. The slow session read setup WNS +7.4 ps
and the fast one hold +7.2 ps, the same as sign-off.
