==================================================================
Run 19: base of release 1.2 with spare cells, and change C1
==================================================================

Run 19 built the base with its spare cells and the project's clock rule
(specification, sections 14.2 and 20.2) from an empty build folder on a
new machine, in the working checkout rather than a fresh clone, and while
its sources were still changing: ``spares.tcl`` was corrected twice at the
floorplan (a row segment query and the cell status), the repair stage was
given its retry after DRT-1231 (commit 31cd0e9) and the ECO stage its
supply connection of do-not-touch cells, each before the stage that reads
it ran. It is therefore not the release build of release 1.2. Revision B
was not made again on this base in the session, so neither revision B nor
change C1 on revision B has a database yet.

1 Stages of the base
====================

Stage times and the first 20 characters of each database's SHA-1, from the
flow's log table. Detailed routing ran at 12 threads alone on the machine.

=========================  =========  ====================
Stage                      Time (s)   ``.odb`` SHA-1
=========================  =========  ====================
``1_2_yosys``              108        f0c8573c923ea2114a8b
``2_4_floorplan_pdn``      12         65fa8cff04270179f38d
``3_3_place_gp``           233        32c4ebbd43b60ef0a3c6
``3_5_place_dp``           56         b21a7e25ae3aa0fb6a71
``4_1_cts``                255        3d2b5cb9eda113a13843
``5_1_grt``                694        2af20ff74bc12561f117
``5_2_route``              3,583      d022439ab7711f177556
``5_3_fillcell``           1,805      97e0d8593e62e6c9acbe
=========================  =========  ====================

Synthesis gave the same netlist as run 18 (``1_2_yosys`` as there). The
floorplan placed 46 spare clusters on the 20 um grid (8 grid points lost
to the north SRAMs), 690 cells with their tie cells, 77.8 um2 or 0.33% of
the core. The stitcher put the 46 spare flops into the chains of ``clk``
(675 or 676 flops each, 10,285 stitched), and after the tree all 46 sat on
leaves that no clock gate stops. The clock-tree stage put ``krtw_clock`` on
256 nets (``FLW-0919``). Global routing had no overflow and +50.7 ps of
setup at SS with global-route parasitics. Detailed routing reached 0
violations in its tenth iteration (27,689 after the first), with 476,185
um of wire.

2 Faults met and fixed
======================

The repair stage's reload pass stopped on its first run::

    [ERROR DRT-1231] Pin u_lookup/g_bank\[3\].u_bank/g_entry\[12\].entry_limit\[13\]$_DFF_P_/SE does not have access point

The router that loads the routed base again found no access point for the
scan enable of one bank flop, a net that the pass was not asked to change.
The stage now takes the nets of the pins that such a line names, destroys
their wires and runs the router again, up to three times (commit 31cd0e9).
On the second attempt it rerouted ``net8524`` and ended with 0 violations
(``FLW-0933``), and the repair rounds found nothing more (``FLW-0931``).
Its line counts 252 rule layers lowered: these are the M1 and M2 layers of
the tree builder's 126 rules, which stay in the database unused once
``krtw_clock`` has taken their nets, so lowering them changes nothing.

The first base sign-off failed on the grid and the IR drop::

    fail pins: 1288 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_00_nor2_2/VDD, ...
    error run: the current of spare_00_nor2_2, spare_00_or2_1, spare_00_oai21_1 and 641 more cannot be counted, since their supply pins are on no supply net

``global_connect`` passes over cells marked do-not-touch, and ``spares.tcl``
marked the 644 spare gates and tie cells before it ran, so only the 46
spare flops had their supply pins connected. Every other check passed on
that database (setup +39.9 ps, hold +10.5 ps, DRC, LVS, equivalence with
10,283 registers' next states proved and the spare flops in the netlist,
structure with no finding on the spares). The ECO stage, which the hold stage uses, now lifts
the mark while it connects supplies, and the hold stage and final stage
were run again on the same repaired database. ``spares.tcl`` itself now
connects the supplies before it marks the cells (fixed after this run's
floorplan, so a later build has them from the floorplan on).

3 Base sign-off and own checks
==============================

``signoff run signoff/kyneton_rtw.toml -j 6 --record`` on the repaired
database (at 6 threads rather than the Makefile's 8, beside the change C1
stage)::

    SIGNOFF PASS kyneton_rtw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold stage added 10 slew buffers and 14 hold buffers (24 cells, 0.03%)
and routed 44 nets to no violation, with no clock wire changed and no
approach nearer than the rule among 46 measured nets. The table compares
the figures with run 18's base (release 1.1). They come from two builds
that differ in the spares, the clock rule and the fixes above together, so
no difference is credited to one cause.

=========================================  ===============  ===============
Figure                                     Run 18           Run 19
=========================================  ===============  ===============
Setup WNS at SS (sign-off)                 +18.3 ps         +39.9 ps
Hold WNS (sign-off)                        +10.4 ps         +10.5 ps
Cell area (sign-off), spares included      9,391.1 um2      9,483.5 um2
Wire (sign-off)                            479,114 um       476,210 um
Utilization after routing (own)            52.0%            52.4%
Insertion delay, skew at SS (own)          320.7, 62.8 ps   311.0, 62.4 ps
Insertion delay, skew at FF (own)          201.7, 46.6 ps   191.6, 38.9 ps
Clock-pin slew at TT (sign-off)            40.9 ps          47.5 ps
Worst signal slew at SS (sign-off)         0.265 ns         0.254 ns
Static drop, VDD and VSS (sign-off)        1.44, 1.20%      1.45, 1.21%
SLVT share of logic cells (own)            19.4%            19.6%
Lowest port hold at FF (own)               +15.4 ps         +11.2 ps
Lowest internal hold at FF (own)           +10.4 ps         +10.5 ps
=========================================  ===============  ===============

The lowest port hold at FF is a scan input in mode shift (``scan_in[3]``,
+11.2 ps against the bound of +10 ps), and the request inputs read +18.4 ps.
The clock wire's length was not measured in this run. The own checks'
other results are in section 4.

4 Own checks and scan flush
===========================

``make own-checks`` ended with ``OWN CHECKS PASS``: the floorplan targets
on the final database (utilization 52.4% against the bound of 53%), the
clock tree at SS and FF on the tree and final databases, the SLVT share
(19.6%), the four-state reset simulation, the hold margins of section
14.1 in both modes at SS and FF, the clock-rule spacing (46 nets, no wire
nearer than the rule on M3 to M7), the stand-alone hand-off SDCs (every
port's slack equal on the views checked), and each check's deliberate
fault, which failed as it must, the new comparison of the pin-order table
with the LEF abstract among them (328 pins passed; the swapped pair
``tbl_req_addr[10]`` and ``[11]`` failed alone). ``make scan-flush``
passed through all 16 chains (chains of ``clk`` 675 or 676 flops, chain 15
151). The hand-off views were written, and their pin table equals the LEF
abstract.

5 Change C1 on the base
=======================

``make c1`` (commit eff3d4b's ``eco/c1``; the patched RTL synthesized
apart by ``make c1-synth``) ran the ECO stage in its metal-only mode on the
final base. The edit found every patch point by name and wired 11 spare
cells of two clusters (``FLW-0989``). From the stage's report
(``5_4_c1.rpt`` and ``5_4_c1_spares.rpt``)::

    Instances added                  0
    Instances resized                0
    Instances moved                  0
    Instances removed                0
    Nets with changed pins           21
    Nets rerouted                    21
    Other nets whose wires changed   3
    Clock nets with changed shapes   0
    Routing violations left          0
    Approaches nearer than a rule    0
    Nets with antenna violations     0

=====================  =====================  ==========  ==========================
Spare cell             Master                 From (um)   Anchor
=====================  =====================  ==========  ==========================
``spare_22_flop_1``    SDFHx1                 5.6         ``inject_single`` register
``spare_22_inv_1``     INVx2                  5.3         ``inject_single`` register
``spare_22_nand2_1``   NAND2x1                5.8         ``inject_single`` register
``spare_22_nand2_2``   NAND2x1                6.1         ``inject_single`` register
``spare_22_nor2_1``    NOR2x1                 6.4         ``inject_single`` register
``spare_22_nor2_2``    NOR2x1                 6.5         ``inject_single`` register
``spare_22_aoi21_1``   AOI21x1                7.1         ``inject_single`` register
``spare_22_or2_1``     OR2x2                  6.8         ``inject_single`` register
``spare_26_and2_1``    AND2x2                 9.0         parity gate of bit 40
``spare_26_or2_1``     OR2x2                  9.6         parity gate of bit 40
``spare_26_xor2_1``    XOR2x1                 10.5        parity gate of bit 40
=====================  =====================  ==========  ==========================

The detailed router needed three iterations after its first (194, 194, 10,
6 and 0 violations), about 40 minutes at 8 threads, since it works over
the whole block in its first pass. 633 spare cells are left, tie cells
aside: 31 flops and 406 gates west of the payload column, 10 and 130 in
the north SRAM band, 4 and 52 east of the column (the stage's report lists
them by function).
The wire of each changed net by layer was not reported in this run.

Setup and hold at the loads of the changed nets, from ``make c1``'s timing
report (``c1_timing.rpt``: the flow's SDC with propagated clocks and the
final SPEF of each database, one corner a session), in ps:

================================================  ===============  ===============
Load                                              SS setup         FF hold
                                                  before, after    before, after
================================================  ===============  ===============
Crossing capture of ``read_value[2]``              261.0, 189.7     92.1, 82.6
``inject_single`` D                               413.6, 355.1     53.9, 54.0
``inject_double`` D                               414.5, 356.4     52.9, 52.8
Bank 3 payload SRAM ``wd_in[40]``                 580.1, 522.7     43.0, 31.9
Buffer of bit 40 to the other banks               510.2, 452.4     64.2, 49.9
New register D (``spare_22_flop_1``)              n/a, 376.8       n/a, 58.2
================================================  ===============  ===============

``signoff run signoff/kyneton_rtw_c1.toml -j 8 --record``::

    SIGNOFF PASS kyneton_rtw-c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``[frozen]`` table (base layers, ports, pins, pin order, outline and
clock tree against the base's final database) passed with 0 cells added,
moved, resized and removed and 24 nets rerouted, and its goals held the
four cell figures at 0. Setup +39.9 ps and hold +10.5 ps, as on the base.
``equiv`` against the patched RTL's own synthesis passed in full. ``rtl``
passed, but not as a full proof: 5 of 31,497 compare points (the payload
SRAMs' ``wd_in[40]`` among them) rest on 20,000 random cycles, as its note
says. ``make handoff-c1`` wrote the views, and their LEF abstract and
pin-order table equal the base's.

Own checks on change C1, each run alone (``make <check> FLOW_VARIANT=c1``):
the clock tree passed (311.3 ps of insertion and 62.7 ps of skew at SS,
191.9 and 39.1 ps at FF), the hold margins passed in both modes at SS and
FF (lowest internal +10.5 ps at FF, as on the base), the clock-rule
spacing passed on the 24 nets of the stage's report once its report was
named for C1's variants (the first try failed for want of a hold-stage
report, ``flow/spacing.mk`` then changed), the SLVT share and the
floorplan targets (52.4%) passed, and the four-state reset simulation
passed on the patched RTL. The faults of the own checks and the scan flush
were not run on C1 in this session. Revision B was not made on this base,
so change C1 on revision B has no database.
