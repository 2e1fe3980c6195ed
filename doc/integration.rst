===============================
Kyneton-RTW integration notes
===============================

1 Block
=======

Kyneton-RTW is delivered as one hard block, ``kyneton_rtw``, placed once beside
each of the 16 host ports of the switch. The block is a 3:2 rectangle of
189.972 x 126.630 um, fixed at RTL freeze. It is delivered in two
revisions. The base has its table port on the north edge. Revision B moves the
table port to the east edge for the top-level floorplan that places the
memory-fabric stop beside the crossbar, and tightens two port budgets. Revision
B is made from the routed base by an ECO script, so the two revisions share the
clock tree, the clock pin, the macro placement, the flop count and the latency,
and their netlists are equivalent. At most 3% of the instances differ.

The base's figures in these notes are those of run 22, the layout of the
present RTL, with its sign-off and checks at commit a2519f3. Revision B has
not been made on that base, because its trial missed the criteria of the
Kyneton-RTW specification, section 18.7, so revision B's figures are those
of release 1.1 (run 18, commit 218d0ad), whose RTL lacks two later mends of
the ring node and the walker.

2 Pins
======

2.1 Sides and order
-------------------

Each group of pins is placed by the flow's pin placer within the span that
the floorplan allows it, and the placer orders the pins within the span to
shorten their wires. Buses are therefore not in bit order, and the order of
each revision is the one in its pin-order table (section 7.2). The spans
allowed and the spans taken in run 22 (the base's pin-order table) are
listed below, in um from the south-west corner of the die.

================  ===================  ==========================  ======================
Pins              Edge                 Allowed span                Run 22
================  ===================  ==========================  ======================
``req_*``         west                 1.1 to 77.6                 52.7 to 77.5
``resp_*``        east                 1.1 to 84.1                 77.5 to 84.0
``tbl_*``         north                95.0 to 188.9               95.1 to 188.8
``clk``           south                94.5 to 95.5                94.6
other             south                10.5 to 179.5, by group     10.5 to 135.9
================  ===================  ==========================  ======================

Revision B moves the 124 table-port pins to the northern third of the east
edge and keeps every other pin where the base has it. The table-port pins
keep the base's sequence, read from the north-east corner: the pin that is
farthest east on the north edge of the base (``tbl_resp_data[56]``) is the
northernmost on the east edge of revision B, at 125.484 um, and each
following pin stands 0.288 um further south, down to ``tbl_req_addr[10]`` at
90.060 um. Pins on the east and west edges are on M4, and pins on the north
and south edges on M5, each 0.024 um wide and 0.084 um deep.

2.2 Port budgets
----------------

The budgets below are the input or output delay that the top level may use
outside the block, counted from the mean clock arrival at the block's registers.
Each port is specified with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

==================================  =========  ==========
Ports                               Base       Revision B
==================================  =========  ==========
``req_*`` inputs                    445 ps     555 ps
``req_ready``                       445 ps     445 ps
``resp_*`` outputs                  500 ps     600 ps
``resp_ready``                      500 ps     500 ps
``tbl_*``                           555 ps     555 ps
``ring_in_*``, ``ring_out_*``       4 ns       4 ns
``scan_*`` (mode ``shift``)         4 ns       4 ns
==================================  =========  ==========

All nine SRAMs have Liberty views at 0.7 V and 25 C only. Sign-off and the
project's checks time them at SS and FF with a 10% derate on the macros'
delays, so every setup and hold figure in these notes rests on those views
and is an estimate.

Every path from an input port and to an output port keeps at least +10 ps
of hold slack at both corners and in both modes, for the top level's clock
balance (specification, section 14.1). Run 22's base kept +15.4 ps at FF
on these paths (the project's hold check on the final database), and
release 1.1's revision B +15.7 ps. Paths inside the block keep at least
+6 ps, for the top level's flat timing of the block (same section). Run
22's base kept +11.5 ps there, and release 1.1's revision B +10.3 ps.

The revision B request sets the new budgets for the request inputs and the
response outputs alone, so ``req_ready`` and ``resp_ready`` keep the base's
445 ps and 500 ps in both revisions. Both take the same longer top-level route
as their port groups. On run 9's database (before release 1.0),
``resp_ready`` had 105.1 ps of setup slack at SS against 500 ps, and would keep 5.1 ps against 600 ps,
below the block's own 40 ps setup margin. A larger budget for it therefore
needs a change to the block.

Every output comes from a register, and every input goes to a register.
``resp_ready`` and ``tbl_req_ready`` also advance the response queue head and
the table request register in the same cycle, and ``req_valid`` also reaches
the response-slot count and the ``req_ready`` register. They are timed within
the same budgets. No path runs through the block from an
input pin to an output pin. Revision B's table port is not registered at its
pins, because its registers stay in the north-east corner when its pins move
to the east edge. On the trial on run 13's base (run 15), its pins lay 34.3
to 102.2 um (median 66.6 um) from the first logic beyond their buffers,
against 1.8 to 98.2 um (median 9.8 um) at the base's pin places, measured
along x and y (release 1.0). The table port keeps its 555 ps budget. Its
worst setup slack on that trial was 53.9 ps at SS, with placement
estimates on the changed nets, and on the routed revision B 58.8 ps at SS
(``tbl_req_ready``), with the flow's extraction. Its worst hold slack at FF
there is 10.9 ps (``tbl_resp_data[44]``), against 1.7 ps in the base.

3 Clocks
========

``clk`` (900 MHz) enters at the middle of the south edge and ``ring_clk``
(100 MHz) beside the ring pins in the south-east. The two clocks are
asynchronous, and the top level must constrain them as such. The block holds
their crossing and the synchronizers it needs. The tree of ``clk`` keeps its
insertion delay at or below 350 ps and its skew at or below 80 ps, so that the
block balances with the neighbouring port blocks. The Liberty views give the
latency of each clock to its port registers. In mode ``shift`` both clocks run
at 100 MHz.

The top level balances the port blocks to the insertion delay below, measured
by the project's own check on run 22's routed base with its extracted
parasitics, from the clock port to every register and SRAM clock pin.
Revision B keeps the tree of the base that it is made from. Release 1.1's
revision B (run 18) has another tree, with 321.0 ps of latest insertion and
63.1 ps of skew at SS and 201.8 ps and 46.8 ps at FF.

======  ========  ========  ========  =======
Corner  Earliest  Mean      Latest    Skew
======  ========  ========  ========  =======
SS      232.4 ps  260.6 ps  296.1 ps  63.8 ps
FF      143.0 ps  159.7 ps  187.3 ps  44.3 ps
======  ========  ========  ========  =======

4 Resets and asynchronous inputs
================================

``rst_n`` and ``ring_rst_n`` are asynchronous, active low and independent. Each
can be asserted and released at any time and in any order against the other.
Each is taken through a three-stage synchronizer in its domain, so a pulse
shorter than one period of the domain's clock can be missed, and a reset must be
held low for at least two periods of its clock (2.2 ns for ``rst_n``, 20 ns for
``ring_rst_n``) to take effect. The block's behaviour during and after each
reset is given in the Kyneton-RTW specification, section 3. With ``scan_mode`` =
1 the synchronizers are bypassed and each reset acts directly from its pin.

The table port cannot cancel a read. ``rst_n`` must also reset the responder's
end of the table port, which drops the outstanding reads of this port. A
response that arrives for a walker that has no read outstanding is dropped by
the block, but a response to a read issued before the reset could otherwise
reach a walker that has started a new walk after it.

No other input is asynchronous. ``scan_en`` and ``scan_mode`` are held at 0 in
functional operation.

5 Power
=======

The block's supply pins are its M8 and M9 mesh of 1.6 um straps, on a 5.4 um
pitch for each of VDD and VSS. Signals use M1 to M7 only. The IR-drop limit of
2% of each rail is judged on the assumption that the top level feeds each rail
from bumps on a 50 um pitch, and that each bump feeds the block as its 16 um
pad footprint over the M9 straps it covers. With a single feed point for each
bump the limit is not met (sign-off of run 8 read 2.16% on VDD). Sign-off
of run 22's base read 1.45% on VDD and 1.21% on VSS at the slow corner
(0.63 V), with the workload's power (65.3 mW) and each SRAM counted at 3 mW
(Kyneton-RTW specification, section 15.2). The drop is counted from the
pads down, so the block takes 1.45% of the chip's 2% on VDD and 1.21% on
VSS, and leaves the top level 0.55% and 0.79% for any drop that it adds
above the block's M9 straps. Revision B moves no supply strap. Release
1.1's revision B changed the power by one resized buffer, 74 moved cells
and two slew buffers, and sign-off of its run 18 database read 1.44% and
1.20%, the drop of its own base.

6 Scan
======

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are clocked by ``clk``. In run 22's base
they hold 676 flops each (chains 0 to 9) or 675 (chains 10 to 14),
including the 46 spare flops, and in release 1.1's revision B, which has no
spares, 672 or 673. Chain 15 is clocked by ``ring_clk`` and holds 151
flops. Shifting takes ``scan_en`` = 1 and
``scan_mode`` = 1, with both clocks at 100 MHz, and the clock gates pass the
clock while ``scan_en`` is 1. The scan ports are added by the flow, and in the
RTL ``scan_out`` is tied to 0.

7 Hand-off views
================

7.1 Views
---------

The views of each revision are built from its routed database and are not
kept in the repository. Each revision has its own make target and folder, as
listed below. ``make handoff-revb`` reads the database that ``make revb``
builds from the base, and stops with a message where that database does not
exist. ``make signoff`` builds the views of both revisions.

==========  =====================  ======================  ======================================
Revision    Command                Folder                  Constraints
==========  =====================  ======================  ======================================
Base        ``make handoff``       ``build/handoff/base``  ``constraints/func.sdc``, ``shift.sdc``
B           ``make handoff-revb``  ``build/handoff/revb``  ``eco/func.sdc``, ``shift.sdc``
==========  =====================  ======================  ======================================

Each folder contains the files below.

==============================  ==================================================
File                            Content
==============================  ==================================================
``kyneton_rtw.gds``             final layout
``kyneton_rtw.lef``             LEF abstract: outline, signal pins, supply pins
                                on M8 and M9, and obstructions over the whole
                                outline on M1 to M9 and the threshold-voltage
                                implant layers
``kyneton_rtw_slow.lib``,       timing model of the SS, TT and FF corner, each
``_typ.lib``, ``_fast.lib``     written in a session of its own corner from the
                                functional SDC of that corner
``kyneton_rtw_slow.spef``,      parasitics extracted from the final layout, one
``_typ.spef``, ``_fast.spef``   file for each corner
``kyneton_rtw.v``               final Verilog netlist with scan chains and clock
                                tree, without fill and tap cells
``kyneton_rtw_func_slow.sdc``,  constraints of modes ``func`` and ``shift`` with
``_shift_slow.sdc``, and so on  the port budgets of the revision, one file for
                                each mode and corner (``slow``, ``typ``,
                                ``fast``)
``kyneton_rtw_pins.csv``        pin-order table (section 7.2)
==============================  ==================================================

The port budgets count from the mean clock arrival at the registers. The
project's constraint files take that arrival from the sign-off procedure
``at_mean_arrival``, which gives every input and output delay the register
clock pin nearest the mean arrival as its reference pin. The hand-off
constraint files stand alone. Each names its reference pins literally
(``-reference_pin [get_pins {...}]``), propagates the clocks, and reads in
OpenSTA with only the Liberty files and the SPEF of its corner and the
netlist ``kyneton_rtw.v``. Revision B's files have the base's file written
in. Each file is generated by ``flow/scripts/handoff_sdc.tcl`` in a session
of its own mode and corner, which reads the routed database, the SPEF of
that corner and the project's SDC as sign-off does and takes the pins that
the procedure chose. Because the pins can differ between modes and corners,
each file must be read with the Liberty files and the SPEF of its own
corner. Brackets in the flat instance names are escaped (``\[0\]``) and the
slashes are not.

In mode ``shift`` the stock Liberty's clock gate passes no clock edge while
its SE input is held at 1, so in a plain OpenROAD or OpenSTA session the
procedure sees only the ungated registers, and the shift files name the
register nearest their mean. Sign-off, with its own copy of the Liberty,
times every register in that mode and can choose another pin. A top level
that reads the stock Liberty sees only the ungated registers in that mode
as well.

``make check-handoff-sdc`` (``FLOW_VARIANT=revb`` for revision B) times
every mode and corner twice on the same database and SPEF: the project's
SDC in OpenROAD, as sign-off reads it, and the hand-off SDC in OpenSTA on the
hand-off netlist. The worst setup and hold slack of every port must agree
within 0.1 ps.

The timing models take the SRAMs from the same typical-only views with the
10% derate (section 2.2), so their arcs are estimates. They are written
without the driving cell of the inputs,
because the model would otherwise count the clock pin's driver into every
arc and show hold at the top level better than flat timing does. Each model
carries the clock tree's latency, with no source latency, and the reference
pins of its corner's functional SDC.

7.2 Pin-order table
-------------------

The pin-order table is written from the routed database of each revision
(``flow/scripts/handoff_pins.tcl``). It holds one row for each signal pin,
sorted by edge in the order north, east, south, west, and then by position
along the edge. The supply pins are the M8 and M9 straps over the whole
block, stand on no edge, and are not listed. The script writes no table
where a signal pin has no shape or several, or touches more or fewer than one
edge of the die. The columns are listed below.

===============  ===========================================================
Column           Content
===============  ===========================================================
``pin``          port name with its bit index
``direction``    ``input`` or ``output``
``edge``         ``north``, ``east``, ``south`` or ``west``
``position_um``  centre of the pin shape along its edge, in um from the
                 south-west corner of the die (x on the north and south
                 edges, y on the east and west edges)
``layer``        metal layer of the pin shape
===============  ===========================================================

On run 9's database the table lists 328 signal pins: 124 on the north edge,
69 on the east, 72 on the south and 63 on the west. Every row agreed in
position and layer with the pin in the LEF abstract of the same run.
On run 22's databases the tables of the base and of change C1 on it are
equal and list the same 328 pins on the same edges, and the hand-off
targets found every row in agreement with the LEF abstract of the same
database. Release 1.1's revision B (run 18) lists 193 on the east edge (the
124 table-port pins from 90.060 to 125.484 um), 72 on the south and 63 on
the west; its table was not compared with its LEF abstract.
