==========================================
Run 15: revision B by ECO on run 13's base
==========================================

Run 15 ran ``make revb`` in a clone of commit c7c24e2 with
``eco/eco.mk`` and ``eco/revb_edit.tcl`` as committed in 3529ab6 (the
other files that 3529ab6 changes take no part in ``make revb``), and with
run 13's routed base in its build folder (the flow inputs of the base are
those of run 13, so no base stage ran again). It is run 14 with step 1 of the plan's
fallback in the edit script and the trial's criteria checked before the
ECO stage (specification, sections 18.3 and 18.7). Threads: 6 for the
trial and the ECO stage (``REVB_THREADS``), one a session for the port
timing.

1 Trial and port timing
=======================

The edit placed the 124 table-port pins on M4 from 90.060 to 125.484 um on
the east edge, moved 51 port cells on 48 table-port nets (38 output
buffers, 10 input buffers, one hold buffer, one repair buffer and one
inverter) and left 72 chains in place. It resized the port buffer of
``tbl_resp_valid`` (``input295``) from BUFx2 to BUFx3::

    revb: port buffer input295 of tbl_resp_valid resized from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L
    revb trial: fill     91051 in the base, 91064 after the refill, 90728 of them unchanged
    revb trial: 51 of 66230 placed cells disturbed (0.077%), fill and 3336 taps and macros left out of both

``make revb-measure`` timed the trial at SS and FF with run 13's SPEF and
the changed nets estimated from placement (``eco/measure.tcl``). The worst
slack of each port group is listed below, in ps, with run 14's trial
(without the resize) beside it.

==========================  ==============  ==============  ==============
Group                       Base, B budget  Run 14 trial    Run 15 trial
==========================  ==============  ==============  ==============
Table inputs, setup SS      +41.5           +33.2           +53.9
Table inputs, hold FF       +1.7            +20.2           +20.2
Table outputs, setup SS     +234.1          +215.3          +215.3
Request inputs, setup SS    +69.6           +69.6           +69.6
Response outputs, setup SS  +291.6          +291.6          +291.6
==========================  ==============  ==============  ==============

``make revb-criteria`` then checked the criteria of the specification,
section 18.7, on the trial's table-port groups in both modes, and passed
(setup at SS +53.9 ps against +40; hold at least +17.1 ps, in mode
``shift`` at FF, against +15). The same check failed on run 14's trial
logs, at the table inputs' +33.2 ps, and its fault
(``revb-criteria-fault``) failed as expected.

In run 14 the +33.2 ps path ran through ``tbl_resp_valid``, whose BUFx2
port buffer (75.8 ps) and the NAND2x2 that it drives (104.5 ps) were the
path's largest stages, so step 1 of the fallback resized that buffer one
drive strength and no further step was needed. The trial's figures against
the criteria of the specification, section 18.7, are listed below (from
``eco/measure.tcl`` at SS and FF with run 13's SPEF, the changed nets
estimated from placement).

===================================  ==========================  ===============
Criterion                            Bound                       Run 15 trial
===================================  ==========================  ===============
Table-port setup at SS, func         at least +40 ps             +53.9 ps
                                                                 (``tbl_req_ready``)
Table-port hold at SS and at FF,     at least +15 ps             +53.3 and +17.1 ps
both modes                                                       (inputs, shift)
Disturbed share, after fill          below 3%                    0.077%: 51 of
                                                                 66,230 moved,
                                                                 one also resized
Routed skew, for a flop move         at most 70 ps in the base   61.9 ps, no flop
                                                                 needed to move
===================================  ==========================  ===============

In mode ``shift`` the script reads -2.8 ps of hold at FF at ``req_tag[7]``,
on the base as on the trial; the ECO touches none of the request path.

2 ECO stage
===========

The ECO stage (``flow/scripts/eco_route.tcl``) legalized the moved cells
with every other cell locked, found 175 nets with changed pins and
destroyed the wires of 171 of them (four had none), and handed them to the
detailed router. The router did not finish. Its log shows, for each
attempt, the violations after each iteration and where it stopped:

=======  ==========  ===========  ===========  =========================================
Attempt  Iteration   Violations   Wall time    Note
=======  ==========  ===========  ===========  =========================================
1        0           1,985        38:58
1        1           854          34:25
1        2           stopped      about 8      DRT-1231 on the SE pin of
                                               ``u_miss/g_walker[4].u_walker/op_fill_limit[19]``
2        0           2,858        33:20        the wires of that pin's net
                                               (``net8794``, a scan-enable net) destroyed
2        1           1,708        31:28
2        2           stopped      about 10     DRT-1231 on ``u_config/u_inval/inv[21]``
                                               (D) and ``u_lookup/u_sched/g2_op[97]`` (SE)
3        0           stopped                   by hand at the start of its first iteration
=======  ==========  ===========  ===========  =========================================

The stage's third and last attempt would have taken another hour and a
half to reach the iteration where both earlier attempts stopped, so it was
stopped, and revision B has no routed database in run 15. None of the three
pins belongs to a cell that the ECO moved or resized: the nearest disturbed
cell to the first lies more than 5 um away. The router found an access
point for every pin in its pin-access step (``#stdCellPinNoAp = 0``) and
lost it only when its second iteration ripped up those nets' base wires.

The violations that the iterations left are mostly metal spacing on M1 and
M2, where no signal wire runs (M1 carries no wire length), and that part
did not shrink from iteration 0 to iteration 1. After attempt 1's first
iteration there were 278 on M1 and 539 on M2; after attempt 2's, 556 and
1,078, exactly twice as many, in the same session after the first call
had failed. The router does not clear these, so the stage as written
would not have reached zero violations either.

3 Probe of the violations
=========================

The stage was run once more as a probe, in a session of its own at 14
threads, with the router stopped after iterations 0 and 1 and its report
written (the stage's script with ``-droute_end_iter 1``, outside the
repository). It repeated attempt 1's figures (1,985 and then 854
violations) in 15 minutes an iteration, against 35 to 39 at six threads.
The report names the nets of each violation:

==============================================================  =====
Violations after iteration 1                                    Count
==============================================================  =====
M1 and M2 spacing of a clock-tree net (a clock gate's output,   817
a branch's first net, the roots of ``clk`` and ``ring_clk``)
against a rail, a signal net or a cell
Table-port nets (cut spacing, end-of-line, shorts)              32
Other signal nets (two shorts on M2, three cut spacings)        5
==============================================================  =====

Of the 817, 709 lie at the clock gates of the bank entries, the walkers and
the configuration unit, on the nets from each ICGx3 output to the first
buffer of its branch (such as ``g_entry[12].gated_clk`` and
``clknet_0_..._gated_clk``), and most of the others at the window clock
gates of the register file and at the roots. The ECO touched none of these
nets. They carry the tree's non-default rules (``CTS_NDR_*``, 119 rules in
the base), and KLayout's deck passed the same wires in run 13's sign-off.
The router flags the base's own clock wires, and its first iteration
cleared none of these flags.

Each of the three pins of the DRT-1231 stops lies close to one of these
flags: the SE pin in walker 4 is 3.5 um from flags on the root nets
``clk_regs`` and ``clknet_0_clk_regs``, ``u_config/u_inval/inv[21]`` is
1.6 um from one on ``clknet_0_u_config/u_regs/table_base_clk``, and
``u_lookup/u_sched/g2_op[97]`` is 2.6 um from one on walker 2's gated clock
(centres of the flag and the cell, along x and y). The router rips up the
windows around flags that it cannot clear, iteration after iteration, so
the stops may follow from the same flags.

A second probe, the same but with the non-default rules taken off every
net before the router ran (241 nets), gave these counts:

==========  ==================  ======================  ==========
Iteration   Violations          M1 and M2 spacing       Wall time
==========  ==================  ======================  ==========
0           1,171               0 and 10                5:52
1           31                  none (8 shorts on M2)   7:18
==========  ==================  ======================  ==========

The flags at the clock nets thus come from their rules, and the violations
left after iteration 1 fell from 854 to 31. The ECO stage now takes the
rules off for the router's run, puts them back afterwards, and fails if the
wire of any clock net or any net that had a rule has changed (commit
235d19d).

4 ECO with the rules taken off
==============================

With the stage of commit 235d19d, ``make eco FLOW_VARIANT=revb FROM=base
ECO_EDIT_TCL=eco/revb_edit.tcl ECO_SDC=eco/func.sdc ECO_THREADS=14`` (the
ECO step of ``make revb``; its trial, port timing and criteria check had
passed earlier in this run with the same edit script and inputs) ran the
stage again on run 13's base at 14 threads. The router took 16:33 and
reached zero violations in six iterations:

==========  ==========  ==========
Iteration   Violations  Wall time
==========  ==========  ==========
0           1,171       6:19
1           31          6:40
2 to 4      28, 15, 15  1:05
5           0           2:27
==========  ==========  ==========

The antenna check found no violation and no open net was left. The
stage's report (``5_4_eco.rpt``)::

    Instances before, without fill   69566
    Fill cells removed               91051
    Instances added                  0
    Instances resized                1
    Instances moved                  51
    Instances removed                0
    Instances disturbed              51
    Share disturbed                  0.07%
    Nets with changed pins           175
    Nets rerouted                    171
    Nets rerouted after DRT-1231     0
    Other nets whose wires changed   251
    Clock nets held                  1062
    Clock nets whose wires changed   241
    Routing violations left          0
    Open signal nets                 0

The stage then stopped on its own clock-wire check (FLW-0961), after it
had written its database: 241 clock nets had changed wires. They are
exactly the nets that carried a rule. Decoded, the wires of all 1,062
clock nets have the same points, layers, wire types and vias as in the
base; only the rule opcodes are gone, which the router does not write
for a net without a rule, and the rules were put back on the nets. The
rules (``CTS_NDR_*``) double the spacing and keep the layers' own widths
(M2 and M3 18 nm, M4 and M5 24 nm, M6 and M7 32 nm), so the drawn wires
are unchanged. The check compared wire encodings, and now compares shapes
(commit 61e5ba5, ``flow/scripts/eco_shapes.tcl``); on this database and the
base it finds all 1,062 clock nets unchanged, and its fault
(``make eco-shapes-fault``), which moves a point of the wire of ``clk``,
names ``clk`` alone. The other 10 nets whose wires changed are signal nets
beside the rerouted ones.

The database that the stage wrote was taken through the rest of ``make
eco``'s recipe by hand: the base's SDC copied to ``5_route.sdc``, the
repair stamp renewed, the flow's final stage and GDS (``do-finish
do-gds``), and the final stamp. A new ``make revb`` runs the stage with the
shape check and does these steps itself; it was not run again.

A weakness stays: while the rules were off, the 171 rerouted nets could be
routed at the layers' own spacing beside a clock wire, where the tree's
rule asks for twice that. The spacing of the new wires to the clock wires
was not measured.

5 Sign-off and own checks of revision B
=======================================

``signoff run signoff/kyneton_rtw_revb.toml -j 8 --record`` on that
database, in the clone at commit 61e5ba5, gave::

    PASS  frozen       7 of 7 items passed, 303 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kyneton_rtw-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change to the ports, the clock tree, the logic, the
outline, or the other pins and their order, with the 124 table-port pins
excepted. Its figures are 51 cells moved, 1 resized, none added or removed,
and 422 nets rerouted, which gives ``disturbed_pct`` 0.0785% (52 of 66,230
placed cells, the resized port buffer counted once as moved and once as
resized) against 3%. The worst paths before (run 13's base) and after:

=====================  =========================================  ==========  ==========
Figure                 Worst path                                 Base        Revision B
=====================  =========================================  ==========  ==========
Setup, SS              walker 3 ``state[2]`` to the walk cache's  +16.4 ps    +15.7 ps
                       ``ram_base[32]``
Hold, FF, both modes   ``scan_in[2]`` to chain 2's first scan     +0.9 ps     +0.7 ps
                       input
Clock-pin slew, TT                                                40.1 ps     40.1 ps
Static IR drop,                                                   1.44%,      1.44%,
VDD and VSS                                                       1.20%       1.20%
Power                                                             65.2 mW     65.2 mW
=====================  =========================================  ==========  ==========

The port groups of the routed revision B, timed by ``eco/measure.tcl``
with the flow's extraction (``6_final.spef``), in ps:

==========================  ==========  ==========  ==========
Group                       Setup, SS   Hold, SS    Hold, FF
==========================  ==========  ==========  ==========
Table inputs                +58.8       +59.8       +10.9
Table outputs               +228.1      +121.2      +70.9
Request inputs              +69.8       +36.8       +0.3
Response outputs            +289.4      +81.9       +47.7
==========================  ==========  ==========  ==========

The table inputs' hold at FF (``tbl_resp_data[44]``, +10.9 ps in mode
``func`` and +7.8 ps in mode ``shift`` in this script) is below the +15 ps
that the plan asked of the trial (+20.2 ps there, with placement
estimates); sign-off found no hold slack below +0.7 ps in the block.

The own checks (``make own-checks FLOW_VARIANT=revb``) all passed, each
deliberate fault caught, and ``make scan-flush FLOW_VARIANT=revb`` flushed
all 16 chains:

===================================  ==============================
Check                                Revision B
===================================  ==============================
Floorplan, pins                      0 on a wrong side, table port
                                     on the east edge
Macros, flops, clock pin as base     9 of 9 unmoved, 10,355 flops
                                     and clock gates, clk at 94.572
Insertion delay and skew, SS         320.3 ps, 62.5 ps (base 319.7,
                                     61.9)
Insertion delay and skew, FF         201.1 ps, 46.1 ps
SLVT share of logic cells            19.4%
Four-state reset                     pass
Revision B budgets in its SDC        pass, fault caught
Scan flush                           16 chains
===================================  ==============================

``make handoff-revb`` built revision B's views in ``build/handoff/revb``.

``runs/layout_revb.png`` is revision B's routed database drawn by
``flow/scripts/picture.tcl`` (``PICTURE_ODB`` set to revision B's
``6_final.odb``) and cut to 16 colours by pngquant, as ``make
flow-picture`` does for the base. At this scale it shows the same cells
as the base's picture; the 51 moved port cells and the pins are too small
to see.

6 Not done
==========

``make revb`` was not run again from the start with the shape check, and
``make signoff`` with both revisions was not run from a clean checkout.
The spacing of the rerouted nets to the clock wires was not measured.
