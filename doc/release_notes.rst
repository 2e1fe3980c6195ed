=========================
Kyneton-RTW release notes
=========================

1 Release 1.1
=============

Release 1.1 is commit 218d0ad. Its sources are those of commit 0073032, and
the later commits up to 218d0ad add only the picture target for revision B
and run records. Both revisions were built by run 18 and signed off on its
databases. The figures of this section are run 18's unless a row names
another run.

1.1 Build
---------

Run 18 was one build from a fresh clone of commit ce01de6 with an empty
build folder, continued from the repair stage at commit 0073032. That commit
added the hold stage's slew repair and changed no input of an earlier stage.
The run was not one uninterrupted ``make signoff``. It was stopped after
detailed routing and continued at the later commit, and its detailed routing
shared the machine with other runs, so its stage times are not those of a
quiet machine. The run record "Run 18: release 1.1" gives each step.

1.2 Sign-off
------------

``signoff run ... --release`` ran at commit 218d0ad on both configurations,
on run 18's databases, side by side. The base ran with ``-j 8`` and
revision B with ``-j 6``, to keep within the machine's 15 cores. The
verdicts are listed below.

================================================  ==========================================
Configuration                                     Verdict with ``--release``
================================================  ==========================================
``signoff/kyneton_rtw.toml`` (base)               SIGNOFF PASS, 29 checks (record included)
``signoff/kyneton_rtw_revb.toml`` (revision B)    SIGNOFF PASS, 30 checks (record included)
================================================  ==========================================

``runs/signoff.csv`` holds run 18's sign-off figures. Those figures, from
sign-off and the project's own checks, are listed below. The verdicts in the
first row are those of run 18's own ``make signoff``, without the record
check.

==========================================  ==========  ===========  ===========
Run 18                                      Limit       Base         Revision B
==========================================  ==========  ===========  ===========
Sign-off verdict                                        PASS (28)    PASS (29)
Setup WNS, SS                               0 ps        +18.3 ps     +18.1 ps
Hold WNS, every corner and mode             0 ps        +10.4 ps     +10.3 ps
Hold at the ports, FF (own check)           +10 ps      +15.4 ps     +15.7 ps
Hold inside, FF (own check)                 +6 ps       +10.4 ps     +10.3 ps
Insertion delay and skew, SS (own check)    350, 80 ps  320.7, 62.8  321.0, 63.1
Clock-pin slew, TT                          60 ps       40.9 ps      40.9 ps
Worst signal slew                           320 ps      265 ps       256 ps
Static IR drop, VDD and VSS                 2%          1.44, 1.20%  1.44, 1.20%
Disturbed instances                         3%          n/a          0.116%
Wires nearer than a clock rule (M3 to M7)   0           0            0
==========================================  ==========  ===========  ===========

Every target of the base is listed below against run 18's figures.

==========================================  ===================  ==========================================  ========
Target                                      Limit                Measured (run 18, base)                     State
==========================================  ===================  ==========================================  ========
Hit throughput (workload run)               1000 per kcycle      1000 per kcycle (sign-off bench)            met
Hit latency, pin to pin                     at most 7 cycles     7 cycles (sign-off bench)                   met
Core clock period, slow corner              1,111 ps             setup WNS +18.3 ps (sign-off)               met
Hold, every corner and mode                 0 ps                 +10.4 ps at FF (sign-off)                   met
Core insertion delay, SS                    at most 350 ps       320.7 ps after routing (own check)          met
Core clock skew, SS                         at most 80 ps        62.8 ps after routing (own check)           met
Clock-pin slew, TT                          at most 60 ps        40.9 ps (sign-off)                          met
Outline                                     3:2 at 50%           189.972 x 126.630 um, 49.7% at freeze       met
Utilization after routing                   50% (own, +- 3%)     52.0% (own check)                           met
SLVT share                                  at most 32%          19.4% of logic cells (own check)            met
Static IR drop per rail                     2%                   VDD 1.44%, VSS 1.20% (sign-off)             met
Slew, capacitance, fanout                   Liberty and SDC      no pin over, slew at most 0.265 ns          met
Signals on M1 to M7                         M1 to M7             sign-off routing check passes               met
Port budgets and constraints                as specified         sign-off sdc and constrained checks pass    met
DRC and LVS                                 no error beyond a    sign-off drc and lvs pass                   met
                                            stock block's
Logic equivalence                           equal                sign-off equiv and rtl pass                 met
==========================================  ===================  ==========================================  ========

1.3 Changes since release 1.0
-----------------------------

The changes of release 1.1 and their reasons are listed below.

- Hold margin for the top level. Release 1.0 kept under 1 ps of hold at FF
  from a scan input, and the top level, which times the block flat, had
  nothing left. The specification (section 14.1) derives +10 ps for every
  port path and keeps +6 ps for internal paths. A hold stage after
  detailed routing (``make hold``) repairs the extracted database to +15
  and +10 ps and routes what it changed with the ECO stage's script. ``make
  check-hold`` holds the final database to +10 and +6 ps in both modes at
  SS and FF, and fails on the database before the stage.
- Slew after routing. The hold stage first repairs slew on the same
  extraction with a 20% margin, after run 17's base failed sign-off on 24
  scan-enable pins (0.348 ns against 0.32 ns) that global route had
  estimated under 256 ps.
- Stand-alone hand-off SDCs. Release 1.0's hand-off SDCs sourced
  ``at_mean_arrival`` from the sign-off installation. Each hand-off SDC now
  names its reference pins, one file for each mode and corner, and reads in
  plain OpenSTA with the hand-off netlist and SPEF. The timing models are
  written from them (integration notes, section 7.1). ``make
  check-handoff-sdc`` compares every port's slack with the project's SDC and
  fails on a file with one budget changed.
- Clock-wire spacing. The ECO stage of release 1.0 routed with the clock
  nets' rules off, so rerouted wires could lie nearer to a clock wire than
  its rule. It now keeps the rules from M3 up and lowers only their M1 and
  M2 spacing while routing. It measures every wire that it changed, and
  every wire beside a clock wire that its router moved, against the rules,
  reroutes those nearer, and fails on one left (specification,
  section 14.2). ``make check-clock-spacing`` repeats the measurement on a
  final database. The repair stage loads the routed base once more under
  those rules.
- Timing script. ``eco/measure.tcl``, on which revision B's trial criteria
  rest, read hold up to 7 ps below sign-off. It now reads the same hold as
  sign-off in every port group (specification, section 18.7).
- Repeat builds. The clock-tree stage's database differed between runs
  from address-space randomization, and OpenROAD now runs without it
  (``flow/scripts/openroad_fixed.sh``). A build in another folder still
  gives another clock-tree database (specification, section 19).
- ``make signoff`` runs revision B's trial and ECO beside the base's
  sign-off and writes each step's wall time.

2 Release 1.0
=============

Release 1.0 is commit a9c48c8. The base is run 13's and revision B is
run 15's, made by ECO on run 13's base.

2.1 Build
---------

The RTL was frozen at commit c3d0697 and changed once after that, in commit
1d8313d, to drop four table-port registers that nothing read (specification,
section 16.1). Run 13 was one ``make signoff`` from a fresh clone of commit
2ce8df6 with an empty build folder (run record "Run 13: make signoff with the
closure fixes"). Its sign-off step passed every check on the design and
failed only on the checkout's pending list, which still held run 9's
clock-slew row. With that list emptied (commit 231356b), the same sign-off
repeated on run 13's databases with ``--record`` gave SIGNOFF PASS, and its
figures were written to ``runs/signoff.csv``. That file has since been
rewritten by the sign-off of run 16 and then of run 18. Run 11, the run
before run 13, had failed on three causes that run 13 fixed (run record
"Run 11: make signoff from a clean checkout").

2.2 Sign-off
------------

``signoff run ... -j 8 --release`` ran at commit a9c48c8 on both
configurations, each on its routed database (run 13's base, run 15's
revision B), and gave the verdicts below.

================================================  ==========================================
Configuration                                     Verdict with ``--release``
================================================  ==========================================
``signoff/kyneton_rtw.toml`` (base)               SIGNOFF PASS kyneton_rtw: 29 passed
``signoff/kyneton_rtw_revb.toml`` (revision B)    SIGNOFF PASS kyneton_rtw-revb: 30 passed
================================================  ==========================================

The checks antenna (the kit has none), rebuilt (no view is committed),
levels and faults were not applicable in both, and frozen in the base alone.
The figures of release 1.0, from sign-off and the own checks, are listed
below.

==========================================  ==========  ===========  ===========
Release 1.0 (runs 13 and 15)                Limit       Base         Revision B
==========================================  ==========  ===========  ===========
Setup WNS, SS                               0 ps        +16.4 ps     +15.7 ps
Hold WNS, every corner and mode             0 ps        +0.9 ps      +0.7 ps
Insertion delay and skew, SS (own check)    350, 80 ps  319.7, 61.9  320.3, 62.5
Clock-pin slew, TT                          60 ps       40.1 ps      40.1 ps
Static IR drop, VDD and VSS                 2%          1.44, 1.20%  1.44, 1.20%
Disturbed instances                         3%          n/a          0.0785%
==========================================  ==========  ===========  ===========

3 State at release 1.1
======================

3.1 Closed
----------

The work below is closed at release 1.1.

- The specification, interface, integration notes and review tables,
  including the revision B plan (specification, section 18) and its
  review.
- Two Murphi models of the invalidation rule (``make model``), each under a
  minute, with a counterexample for each deliberately broken rule
  (``make model-faults``).
- The RTL at full size and the top-level testbench with twelve runs and a
  transaction-level reference model. ``signoff`` passes lock, design, bench,
  coverage and mutants on it. Of the five mutants that survived earlier, the
  bench run ``crossing`` kills two, and the other three are listed in the
  design review with the reason that no port-level run can reach them.
- The clock tree. Leaves of 24 registers within 40 um, ICGx3 gates and
  balancing to 55 ps met clock slew, insertion delay and skew after routing
  (run records "Run 10: clock leaves, gates and scan order" and "Run 11:
  make signoff from a clean checkout").
- Hold buffers. Scan chains are cut again by clock leaf after the tree, and
  hold repair inserted 2,924 buffers in run 13 against about 7,200 in run 9,
  which brought utilization after routing from 53.3% to 51.9%.
- Hold margins for the top level (specification, section 14.1): the hold
  stage after routing, its check with a fault, and a timing script
  (``eco/measure.tcl``) that agrees with sign-off.
- Stand-alone hand-off SDCs, one for each mode and corner, that name their
  reference pins and read in plain OpenSTA with the hand-off netlist and
  SPEF. The timing models are written from them. ``make check-handoff-sdc``
  found every port's slack equal to the project SDC's on run 18's base and
  revision B, and its fault (one budget changed) failed on the 54 table
  outputs alone (integration notes, section 7.1).
- The own checks, each with a deliberate fault that it catches: a pattern
  flushed through all 16 chains of the routed database, the four-state reset
  simulation in Icarus, the SLVT share, the clock-tree latency and skew, and
  the floorplan and scan targets.
- The hand-off views with a pin-order table of both revisions, built by
  ``make signoff`` in run 18 (``make handoff``, ``make handoff-revb``).
- Revision B by ECO (specification, section 18): the plan and its review,
  the edit script with the plan's fallback (one port buffer resized), the
  trial criteria check with its fault, the ECO stage with its clock-wire
  check and fault, and revision B's sign-off configuration with a
  ``[frozen]`` table and the disturbed-share goal.

3.2 Open
--------

The items below are open at release 1.1.

- The router moves clock wires in the windows that it repairs, and why it
  moves them is not known. Run 17's hold stage moved one via of
  ``delaynet_18_clk`` in each pass (run record "Run 17: the release build,
  stopped at the base's hold stage", sections 2 to 5). The ECO stage does
  not put such a wire back. It measures the moved wire and every net beside
  it against the rules and reroutes those nearer (specification,
  section 14.2). In run 18 neither the base's hold stage nor revision B's
  ECO stage moved a clock wire.
- The base's router leaves shapes of clock nets on M1 and M2 nearer than
  their rule, all at the nets' own pins (1,945 in run 16's base, run record
  "Run 16: hold repair after routing, and repeat builds", section 6). In
  run 17's base it also left one via end on M3 0.032 um from another net's
  via, which the repair stage's reload pass clears. The rule comes from the
  tree builder's default, which the flow keeps. The ECO stage judges
  approaches on M3 to M7 only, and run 18's base hold stage left 10
  approaches on M2 at the layer's own 0.018 um beside a gate's clock net.
- ``flow/scripts/eco_shapes.tcl`` is still sourced by the ECO stage, but
  the stage no longer calls it since commit ce01de6. The fault ``make
  eco-shapes-fault`` now tests the search that replaced it.
- A build in another folder gives another clock-tree database, and two
  global routes of the same tree differed in part of their files. Detailed
  routing has not been repeated (specification, section 19).
- Run 18 was not one uninterrupted ``make signoff`` (section 1.1).
- The logic count (58,217 cells) is above the plan's 46,000 to 50,000
  because the miss path is larger than planned.
- Continuous integration took 545 s at its last landing, against the
  20-minute aim.
