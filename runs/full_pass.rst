=====================================================================
Run 5: the frozen RTL to global routing, and a stalled detailed route
=====================================================================

The frozen RTL (content of commit c3d0697) was taken through synthesis,
floorplan with the SRAMs shifted between M5 tracks, scan, placement, the
reworked clock tree and global routing with the flow of commit 21de203, eight
threads. Detailed routing did not converge and was stopped.

1 Placement and clock tree
==========================

Placement ended at setup WNS +4.8 ps with ideal clocks. The clock-tree stage
cloned 34 clock gates (123 gate sinks in place of 89) and reported::

    [INFO FLW-0914] Register clock arrivals 315.9 to 370.2 ps before balancing.
    [INFO FLW-0916] Register clock arrivals 307.7 to 364.3 ps after balancing.
    [INFO FLW-0911] u_miss/u_pending/u_ram/u_macro clocked from clknet_4_13__leaf_clk_regs by sram_clock_buffer_4 at 379.8 ps.
    [INFO FLW-0916] Register clock arrivals 300.6 to 362.3 ps after balancing.

The second balancing pass removed the two delay buffers at the root of the
register tree that had held the pending buffer's SRAM late. The project's own
check on ``4_cts.odb`` gave::

    latency min        300.6 ps at u_miss/u_root_cache/root_width[15][4]$_DFFE_PP_/CLK
    latency max        362.3 ps at u_miss/g_walker[7].u_walker/prefix[6]$_DFFE_PP_/CLK
    SRAM latency       318.5 to 354.4 ps
    insertion          362.3 ps, limit 350
    skew               61.6 ps, limit 80

At the fast corner the same check read 210.4 ps of insertion and 40.8 ps of
skew. Timing repair then gave setup WNS +1.6 ps and hold +13.2 ps, and
inserted 6,966 hold buffers, against 2,678 in run 4::

    [INFO RSZ-0032] Inserted 6966 hold buffers.

Almost all of them drive scan-in pins (2,123 in the banks, 824 in the
walkers, 667 in the scheduler). The chains are stitched by location before the
tree exists, so neighbours in a chain often hang on different gates or clones,
whose arrivals differ by more than the path from one flop's output to the
next one's scan input. Stitching each chain in the order of the clock leaves
would avoid most of them. It was not done in this run.

2 Global routing
================

Global routing found no overflow (M2 at 48.2%, 25.6% over all layers), and
after repair reported::

    worst slack max -1.1
    worst slack min 13.5
    tns max -2.7

The ``scan_en`` paths no longer count: the flow makes their setup false, as
both sign-off modes hold ``scan_en`` constant.

3 Detailed routing
==================

Detailed routing did not converge. The violation count after each iteration
was:

=========  ======  =====  =====  =====  =====  =====  =====
Iteration  1       2      3      4      5      6      7
=========  ======  =====  =====  =====  =====  =====  =====
Count      31,030  7,864  6,695  3,199  3,006  2,883  2,818
=========  ======  =====  =====  =====  =====  =====  =====

Each of the first three iterations took 20 to 27 minutes. The report written
after the sixth iteration (``5_route_drc.rpt-5.rpt``) was binned by place:
every one of its 2,883 violations lies within 2 um of an SRAM pin edge.

===========================  ==========  ===========================
SRAM                         Violations  Pin centres against M4 tracks
===========================  ==========  ===========================
Payload, bank 1              774         6 nm off
Payload, bank 0              736         24 nm off (midway)
Payload, bank 3              674         24 nm off (midway)
Pending buffer               617         18 nm off
Walk-cache data, ways 0, 1   78          18 nm off
Walk-cache tags, ways 0, 1   4           18 nm off
Payload, bank 2              0           on the track
===========================  ==========  ===========================

The types were EOL keep-out on M5 (1,616), shorts between a pin's wire and
the SRAM's obstruction on M4 (410), metal spacing (352), and a few end-of-line
and cut-spacing faults. Every SRAM pin lies a whole number of M4 pitches from
its first pin, so one shift per SRAM puts all its pins on M4 tracks. The run
was stopped in its eighth iteration, and the floorplan now moves each SRAM
south by less than one M4 pitch as well (commit cd908a4).

4 Reproduction
==============

A second run of the same commit from a clean checkout, in its own build
folder, gave databases equal byte for byte to this run's through global
routing (SHA-1 of ``1_synth``, ``2_floorplan``, ``3_place``, ``4_1_cts`` and
``5_1_grt``). Its detailed routing was stopped, as two routers at once would
have needed more memory than the machine has (run 5's took 26 GB).

5 Not run
=========

The final stage, GDS, hand-off views and the full sign-off run.
