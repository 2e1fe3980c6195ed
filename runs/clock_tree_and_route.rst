===========================================
Run 3: clock tree and first routing attempt
===========================================

The placement of run 2 was taken through the clock tree, global routing and
detailed routing with the flow of commit 8ca1c8f (eight threads). Detailed
routing failed, so the block has no routed database, GDS or hand-off views yet.

1 Clock tree
============

The tree builder gave the SRAMs and the 89 clock gates a tree of their own::

    [INFO CTS-0011]  Clock net "clk" for macros has 89 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4559 sinks.

Three builds were compared on the same placement. In the first, the SRAM clock
pins hung on the nearest register leaves, up to 48 um away, and the latest SRAM
was clocked 45 ps after the flops around it. In the second, each SRAM was given
its own buffer beside its pins, fed from the net that drives the nearest leaf
buffer. A third build with an SLVT buffer tree was stopped, because setup repair
stalled at -24.1 ps on the walkers' clock-gate enables from iteration 113 to 641. The
table gives the first two at the slow corner, from the flow's own measurement
with placement parasitics.

=======================================  ============  ============
Figure (slow corner)                     First build   Second build
=======================================  ============  ============
Latency, earliest register (ps)          303           303
Latency, latest pin (ps)                 440           402
Skew over registers and SRAM pins (ps)   137           99
=======================================  ============  ============

The project's own check (``make check-clock-tree`` on ``4_cts.odb`` of the second
build, late arrivals with the SDC's derates) reported::

    latency min        328.6 ps at u_lookup/g_bank[0].u_bank/g_entry[9].entry_limit[1]$_DFF_P_/CLK
    latency max        443.3 ps at u_miss/u_pending/u_ram/u_macro/wclk
    insertion          443.3 ps, limit 350
    skew               114.8 ps, limit 80
    CLOCK TREE FAIL

Both targets are missed. The register tree is five to six buffers deep, and the
89 gates sit on a separate tree, so the tree needs 50 to 90 ps less latency.
A planned trunk from the south-edge pin, with the gates and SRAMs on its taps,
is the next step. After timing repair the tree stage reported setup WNS
-0.4 ps and hold +12.2 ps, with 4,386 hold buffers::

    [INFO RSZ-0032] Inserted 4386 hold buffers.

2 Global routing
================

Global routing found no overflow on any layer (M2 at 46.7%, 25.0% over all
layers, 583,630 um of wire)::

    Total          3171716        792064           24.97%             0 /  0 /  0

After repair, setup WNS was -15.9 ps and TNS -969.3 ps at the slow corner, with
hold at +15.0 ps. The -15.9 ps path runs from ``scan_en`` to scan-enable pins
of ring-domain flops under the 1 ns crossing bound. It exists only because the
flow leaves ``scan_en`` free for hold repair, and neither sign-off mode times it.
The worst functional path was -12.4 ps into the root cache's base registers.

3 Detailed routing
==================

Detailed routing stopped after 17 minutes, in the first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net sram_clock_4 in worker of routeBox ( 79800 119700 ) ( 83790 123690 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_miss/take_req\[27\] in worker of routeBox ( 79800 95760 ) ( 83790 99750 ).
    Error: detail_route.tcl, 54 DRT-0255

Every failing net ends at the pending buffer's pin edge (x near 83.6 um,
y from 95 to 124 um). A second detailed route, started from the first clock-tree
build, failed in the same place. A look at ``5_1_grt.odb`` found no supply
shape on M1 to M5 within 1.5 um east of that edge (only M6 to M9 straps and
their vias), so the grid is not the cause. The edge carries the register
file's 208 pins at a 0.144 um pitch on M4, and 161 cells (most of them hold
buffers) stand within 2.4 um of it, inside the soft keep-out. Pin access at
the densest pin edge of the block is the likely cause. A wider channel in front
of the register file, with a hard keep-out for the first micrometre, is the
next change. The failing clock net (``sram_clock_4``) has no non-default rule.

4 Scan
======

The scan flush of the clock-tree database (``scripts/scan_flush.tcl`` on
``4_cts.odb``) passed every chain::

    PASS chain  0  length   673  measured   673  clk
    PASS chain 15  length   151  measured   151  ring_clk
    SCAN FLUSH PASSED: 16 chains

5 Not run
=========

Final stage, GDS, hand-off views, the full sign-off run and the ECO stage.
