================================================
Run 6: SRAM pins on M4 tracks, to global routing
================================================

Run 6 started from run 5's synthesis and floorplan stamps, with the floorplan
of commit cd908a4 (every SRAM moved south by less than one M4 pitch, so that
an M4 track runs through each of its pins), eight threads. Its floorplan ran
with the ``macros.tcl`` of the commit before, which differs from cd908a4's in
one comment only. The RTL is the frozen one.

1 Floorplan
===========

The SRAMs moved by 0 to 36 nm south. Bank 2's payload SRAM, whose pins
already lay on M4 tracks, stayed where it was. The detailed router's pin
access no longer warned that SRAM pins were off its grid (DRT-0418), which it
had done for every SRAM pin in runs 4 and 5.

2 Clock tree
============

The clock-tree stage cloned 24 clock gates and reported::

    [INFO FLW-0916] Register clock arrivals 304.0 to 347.1 ps after balancing.
    [INFO FLW-0914] Register clock arrivals 304.0 to 378.3 ps before balancing.
    [INFO FLW-0916] Register clock arrivals 295.9 to 361.1 ps after balancing.

The first line is the first balancing pass, before the SRAMs were joined
again, and it met 350 ps. Joining the SRAMs raised the latest register to
378.3 ps: each SRAM's BUFx24 hangs on a net that also drives leaf buffers,
and the choice weighs only the SRAM's own arrival. The own check on
``4_cts.odb`` read::

    latency max        361.1 ps at u_miss/g_walker[0].u_walker/table_address[35]$_DFFE_PP_/CLK
    SRAM latency       300.9 to 345.2 ps
    insertion          361.1 ps, limit 350
    skew               65.2 ps, limit 80

and 203.5 ps of insertion and 38.6 ps of skew at the fast corner. A choice of
each SRAM's hang point by the latest arrival over all clock pins, one SRAM at
a time, was tried on this run's placement (tree only, no repair). It was
worse: from a leaf net every SRAM arrived late (the pending buffer's at
391.1 ps), and from the net above a leaf it slowed that net's registers. It
was not kept. A weaker buffer on the net above the leaf, whose input loads
that net less, has not been tried. Timing repair gave setup
WNS -0.1 ps and hold +13.2 ps and inserted 4,853 hold buffers, again mostly on
scan-in pins (2,163 in the banks, 862 in the walkers, 639 in the scheduler).

3 Global routing
================

Global routing found no overflow (M2 at 48.1%, 25.3% over all layers), and
after repair met timing with the flow's parasitics::

    worst slack max 0.4
    worst slack min 15.0
    tns max 0.0

The standard cells then took 9,671.7 um2 (70,436 cells), 52.8% of the core
with the SRAMs.

4 Detailed routing
==================

Detailed routing was running when these figures were taken. The violation
counts after each iteration so far, beside run 5's, were:

=========  ======  ======
Iteration  Run 5   Run 6
=========  ======  ======
1          31,030  26,811
2          7,864   4,171
3          6,695   3,004
=========  ======  ======

Each iteration took about 20 to 25 minutes, as in run 5. The run was still in
its fourth iteration when the session ended, so its last sections (final
stage, GDS, sign-off) are still to be written.
