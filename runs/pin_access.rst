=========================================================
Run 4: register-file pin access and the clock-tree rework
=========================================================

The RTL of commit c3d0697 was taken from synthesis to global routing with the
flow of commit 5375624 (eight threads), which has the 1 um keep-out in front of
every SRAM pin edge. Detailed routing was then started on the global-routed
database. The clock-tree changes that followed were judged on this run's
placement before the next full run.

1 Detailed routing
==================

Detailed routing failed again, at 10% of its first iteration and in the same
place as in run 3::

    Failed to find a path between pin u_miss/u_pending/u_ram/u_macro/rdata_out[28] and source aps:
    ( 615 393 3 ) (Idx) / ( 83790 96060 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_miss/take_req\[28\] in worker of routeBox ( 79800 95760 ) ( 83790 99750 ).

The keep-out had removed every cell from the first micrometre in front of the
register file, so crowding was not the cause. The register file's pins are
24 nm squares on M4 at a 0.144 um pitch. Its east edge stood at x = 83.600 um
and the M5 tracks lie at 0.012 + 0.048 k um, so the track at 83.580 um crossed
every pin. The router then reached each pin by a via onto that single M5
track, with the next pin's via 0.144 um away on the same track. The walk-cache
data SRAMs, whose pins no M5 track crosses, had routed in both runs.

Two trials on this run's global-routed database decided it:

=============================================  ==============================
Change (copy of ``5_1_grt.odb``)               Detailed routing
=============================================  ==============================
M4 obstruction of the register file extended   DRT-0255 at 10%, same nets
over its 0.1 um pin strip
Register file moved 8 nm east (pins midway     past 30% of the first
between two M5 tracks)                         iteration, no DRT-0255
=============================================  ==============================

The floorplan now shifts every SRAM by less than one M5 pitch so that its pins
lie midway between two tracks (commit d47b5e8). The second trial was stopped at
30%, so this run has no routed database.

2 Clock tree
============

The tree of this run, built as in run 3 but on the new placement, was traced
stage by stage at the slow corner. Three causes set the insertion delay:

- The builder padded branches with delay buffers to balance the clock gates'
  subtrees against the ungated tree. Its own estimate of a subtree differs
  from the timer's: the bank-entry registers arrived 75 ps after the walkers'
  through two such buffers, and three stood at the root of the register tree.
- A walker's gate clocks 235 registers spread over 140 x 60 um, which needed
  two or three buffer levels below the gate.
- Each SRAM's buffer stood at the SRAM and was fed over up to 40 um of wire,
  which clocked the pending buffer 446 ps after the clock edge, against a
  median register arrival of 375 ps.

The changes (commit 3464fd1) clone each wide gate by location, remove delay
buffers on the path to the latest register while the latest arrival falls and
skew stays within 80 ps, and hang each SRAM's buffer (BUFx24) where its timed
arrival comes nearest the median register's. Each was tried on this run's
placement, with the tree alone (no timing repair) and the project's own check
at the slow corner, placement parasitics and clock wires at M5 values, as
the flow builds the tree. Until this change the check used the platform's
clock-wire model (51 ohm/um), which read the first build 19 ps later
(446.6 ps, skew 121.9 ps).

=====================================================  ==========  =====  ======
Build                                                  Insertion   Skew   Mean
=====================================================  ==========  =====  ======
Run 3's method                                         427.2       106.7  367.9
Leaf clusters of 30 registers within 60 um             417.7       89.3   374.6
Clusters and gate clones                               405.2       91.2   355.5
Clusters, clones, delay-buffer removal and SRAM        352.4       68.1   321.2
buffers placed by timing
=====================================================  ==========  =====  ======

Insertion and skew are in ps. Two other builds were read only with the
platform's wire model. A root buffer of BUFx24 was slower than BUFx12 with the
same clusters (450.2 against 436.4 ps), because the port's BUFx2 driver then
took 59 ps in place of 40. Building the tree without the gates' insertion
delays (``-no_insertion_delay``) gave 171.3 ps of skew. SRAM buffers hung on nets nearer the root clocked the SRAMs on
time but slowed the registers below those nets (a walk-cache register to
417.2 ps), so only the leaf net and the one above it are candidates.

3 Figures
=========

After the clock tree and timing repair, the flow reported setup WNS -9.6 ps,
TNS -343.2 ps and hold +14.5 ps, with 2,678 hold buffers. Global routing found
no overflow (M2 at 47.1%, 25.0% over all layers) and reported setup WNS
-28.5 ps and TNS -2,859.2 ps, again led by ``scan_en`` into scan-enable pins,
a path that neither sign-off mode times. The flow now leaves these setup paths
out (false only in the flow), so that repair does not spend itself on them.

4 Not run
=========

Detailed routing to completion, the final stage and sign-off.
