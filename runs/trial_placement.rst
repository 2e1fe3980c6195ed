====================================
Run 2: trial placement at ENTRIES = 16
====================================

The RTL of commit 8128ff7 was synthesized, floorplanned, stitched into scan
chains and placed with setup repair (flow of the commit that adds this record,
eight threads). The layout picture is ``placement.png`` in this folder, with
banks 0 to 3 in bright green, yellow, cyan and pink, the scheduler, resolve and
response queue in orange, the walkers in green, the rest of the miss path in
brown and the configuration unit in blue.

1 First attempt
===============

The first placement sized the north band for the walk-cache SRAMs alone (48 um).
The miss logic did not fit in it, and the root cache was placed across the west
end of the bank strips, under the SRAMs. The band height is now derived from the
miss unit's area as well as from the SRAM height, which gave 58.6 um, and the die
was made exactly 3:2 (it had been 1.492 with equal margins). A trial with an
inclusive region for bank 0 kept the bank in its strip, but the placer diverged
(GPL-0323) and reverted at an overflow of 0.248, so no regions or fences are
used. The banks form compact blocks in the south
half, and their paths keep at least 200 ps of slack.

2 Result
========

The final placement reported::

    worst slack max 2.5
    worst slack min -10.2
    tns max 0.0

The table below compares the placement at ENTRIES = 24 (the RTL before commit
8128ff7) with the final one.

================================  ================  ================
Figure                            ENTRIES = 24      ENTRIES = 16
================================  ================  ================
Logic cells after synthesis       65,500            58,415
Flops                             11,783            10,243
Setup WNS, slow corner (ps)       +2.3              +2.5
Setup TNS, slow corner (ps)       0                 0
SLVT share after placement        18.9%             20.6%
Die (um)                          not recorded      189.972 x 126.630
Utilization                       about 50%         49.8%
================================  ================  ================

Global routing on the placed database showed no overflow (M2 at 44%, 24% over
all layers). Hold at the fast corner is -10.2 ps at the SRAM pins, before any
hold repair.

3 Worst paths
=============

The worst endpoints are all in the miss path::

    u_miss/u_walk_cache/ram_address[2]$_DFFE_PP_/D   1054.76 1052.24    2.52 (MET)
    u_miss/g_walker[7].u_walker/width[1]$_DFFE_PP_/D 1040.04 1035.52    4.52 (MET)
    u_miss/g_walker[2].u_walker/stale_read$_SDFF_PP0_/D 1048.51 1043.78 4.73 (MET)
    u_miss/u_root_cache/root_width[9][1]$_DFFE_PP_/D 1049.71 1041.80    7.91 (MET)

A walker's request goes through the walk-cache arbiter, and the grant returns
into the walker's own registers in the same cycle (about 25 logic levels over
walkers spread across 70 um). The table port's ready input reaches the walkers
through the request arbiter in the same way, and the invalidation grant reaches
the flush of all 16 roots. Registering the walk-cache grant would remove the
first of these. The banks are not critical: paths into the payload SRAMs have
346 ps of slack and paths out of them 409 ps.

4 Not checked
=============

Clock skew, hold repair and routed timing belong to the clock-tree and routing
stages and were not run here.
