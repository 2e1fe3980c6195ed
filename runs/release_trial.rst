==================================================================
Run 17: the release build, stopped at the base's hold stage
==================================================================

Run 17 was to be release 1.1: one ``make signoff`` from a fresh clone of
commit 1c30c92 with an empty build folder, at the committed thread counts.
It built the base through detailed routing and failed in the base's hold
stage, on a clock wire that the stage's router changed. The stage was then
changed four times (commits f6b7f0f, 160c9e6, 50f17c5 and 70c4353) and
``make signoff`` was started again in the same clone after each, which
redid only the stages whose inputs had changed. No release was made.

1 Stages to detailed routing
============================

Stage times from the flow's log table, with the first 20 characters of each
database's SHA-1. A revision B trial was started beside the router at three
threads and stopped by the kernel's out-of-memory killer after about 40
minutes (its router at 25 GB beside the base's at 28 GB); the base's router
ran on.

=====================  =========  ====================
Stage                  Time (s)   ``.odb`` SHA-1
=====================  =========  ====================
``1_2_yosys``          123        f0c8573c923ea2114a8b
``3_3_place_gp``       227        f5b5d802c6a27881680b
``3_5_place_dp``       75         36975157a80f8be53039
``4_1_cts``            323        72d63d0ca60494be0cfc
``5_1_grt``            642        057fa76a784aa39dd5b5
``5_2_route``          4,742      925d298ffd8c37ade26f
``5_3_fillcell``       35         1162b0941de1bf268d28
=====================  =========  ====================

Detailed placement gave the same database as run 16 and the review's build,
and the clock tree another one, as expected for a build in another folder
(specification, section 19). Detailed routing took 1 h 19 min at 12
threads and ended with no violation.

2 Hold stage
============

The hold stage found 66 endpoints below its targets on the extraction and
added 68 ``BUFx2_ASAP7_75t_R``. Worst hold at FF, in ps, from the stage's
summary (after: with the changed nets estimated, before routing them):

==========================  =========  =========
Group                       Before FF  After FF
==========================  =========  =========
Request inputs              +4.3       +15.5
Table inputs                +4.7       +15.4
Scan inputs                 +1.2       +15.1
Resets                      +7.2       +21.9
Internal                    +7.6       +10.8
==========================  =========  =========

The router routed the 136 changed nets to no violation in four iterations
(38, 6, 10, 0), and the stage failed on its own checks:

- FLW-0961: the router had changed the wire of one clock net,
  ``delaynet_18_clk``: one via moved 72 nm, with a short jog on M2 and M3.
- FLW-0962: a rerouted walker net (``u_miss/g_walker[6].u_walker/_2118_``)
  lay 0.032 um from that clock wire on M3, against the rule's 0.036 um.

No cell had been placed within 1.5 um of the clock via. In the base, that
via stood 0.032 um from a via of ``u_miss/g_walker[5].u_walker/_0562_`` on
the same M3 track, nearer than the rule, which the base's router had passed
in its final check. The hold stage's router, which keeps the rules from M3
up, found that approach when it loaded the base and fixed it by moving the
clock wire.

Tries that followed, each from the same routed base:

=========  ==============================================  ==========================================
Commit     Change                                          Outcome
=========  ==============================================  ==========================================
f6b7f0f    clock and rule nets held as fixed special       the router stopped on their route guides
           wires while the router runs                     (DRT-0218)
160c9e6    the same, with their guides taken off           6,792 and 6,766 violations after the first
                                                           two iterations, then DRT-1231; stopped
50f17c5    the changed clock wire put back from a copy,    the router changed the same clock net
           the nets beside it routed again                 again after the first and the second
                                                           round; stopped before the third
70c4353    the repair stage loads the routed base once     see below
           more under the hold stage's rules
=========  ==============================================  ==========================================

As fixed special wires, the clock nets' M1 and M2 shapes became obstacles
at the pins beside them, which the router could not clear. Put back, the
clock via met the walker net's via again, and the router moved it again.
The cause is in the base, so the last change repairs the base: the repair
stage runs the router once more on the routed base with the hold stage's
rules, while the clock wires may still change.

3 Repair stage under the hold stage's rules
===========================================

With commit 70c4353 the repair stage loaded the routed base once more with
the rules' M1 and M2 spacing lowered (238 rule layers) and ran the router:
it found one violation in the whole block in its first iteration and none
after its second (27 min 48 s at 12 threads, 29 GB)::

    [INFO FLW-0933] Routed base loaded again with the M1 and M2 spacing of 238 rule layers lowered: 0 violations left.

The wire of ``delaynet_18_clk`` in the repaired base is, shape for shape,
the one that the hold stage's router had made in the first try: the same
via moved by 72 nm. The hold stage then started again from this base. It
added the same 68 buffers, and the router routed the 136 changed nets to
no violation in four iterations (34, 6, 10, 0), but changed the wire of
``delaynet_18_clk`` once more::

    [INFO FLW-0964] Round 1: 1 clock or rule nets that the router changed put back (delaynet_18_clk), 2 nets beside them and 0 nets nearer than a rule routed again.

In the repaired base the moved clock via stands on the next M3 track, at
x = 95.085 um, and 0.032 um below a via of
``u_miss/g_walker[6].u_walker/_2118_`` on that track: the router that moved
it made a new approach of the same kind, nearer than the rule, and its own
final check passed it again. So the router keeps the rule beside a via end
on M3 when it loads such a pair, but not when it makes one, and each pass
that moves the clock via leaves the next pass something to clear. The
second round was stopped.

4 The put-back wire held as a fixed special wire
================================================

A last trial, not kept in the flow: in each put-back round, the clock net
put back stood as a fixed special wire (its vias and metal, widened to the
rule on M3 to M7, its guides set aside) while the nets beside it were
routed again, and was made ordinary afterwards. The hold stage ran once
more on the repaired base. Its first routing ended as before (34, 6, 10, 0
violations) with ``delaynet_18_clk`` changed; in each of the three rounds
the router routed the two nets beside it to no violation (2, 0)::

    [INFO FLW-0963] 1 clock and rule nets held as fixed special wires while routing (47 boxes, 24 widened to their rule).

and yet after each round the net's wire differed from its copy again, and
the stage failed on it (FLW-0961). The final database's wire of
``delaynet_18_clk`` is, shape for shape, the one of the base before the
repair stage's pass (the via back at x = 95.013 um), not the repaired
base's that the copy held. The router thus moved the via back in its first
pass of the hold stage, and its later passes left that wire in place of
the copy put back; how the copy was lost there was not traced.

5 Changed clock wires measured, not put back
============================================

With commit ce01de6 the ECO stage no longer puts a changed clock wire back
or fails on it. It keeps each clock and rule net's shapes from before
routing and, after routing, measures against the rules on M3 to M7 every
net that it changed, every signal net within 1 um of a clock wire's
changed shapes, and the changed clock nets themselves (specification,
section 14.2). The hold stage ran once more on the repaired base, with
``make hold`` (40 min 44 s in all). It added the same 68 buffers, and the
router routed the 136 changed nets to no violation in four iterations
(34, 10, 0 after the guides' tiles; 31 min 55 s at 12 threads, 31.5 GB at
its peak)::

    [INFO FLW-0961] 1 clock or rule nets whose wires the router changed, measured with the 117 nets beside their changed shapes: delaynet_18_clk

From the stage's report (``5_5_hold.rpt``) and its measurement
(``5_5_hold_spacing.rpt``)::

    Nets rerouted                    136
    Rounds rerouting nearer nets     0
    Other nets whose wires changed   12
    Clock and rule nets              1062
    Clock nets with changed shapes   1
    Nets beside their changed shapes 117
    Nets measured against the rules  263
    Routing violations left          0
    Approaches nearer than a rule    0

    M3     5327    0           0     0.054    0.036    95.049 64.636    u_miss/g_walker\[6\].u_walker/_2118_ beside delaynet_18_clk
    M4     2139    0           0     0.055    0.048    90.732 34.884    net8813 beside clknet_0_ring_clk
    M5     646     0           0     0.072    0.048    89.580 34.902    net8813 beside clknet_0_ring_clk

The report's ``clock_changed`` line gave 13 shapes of ``delaynet_18_clk``
removed or added. Both walker nets of the earlier approaches (``_0562_`` of
walker 5 and ``_2118_`` of walker 6) are among the measured nets, and
neither lies nearer than the rule. The hold figures of the stage's
summary, estimated on the changed nets, were at FF before and after:
request inputs 4.2 -> 15.4, table inputs 4.6 -> 15.3, scan inputs
1.2 -> 15.1, resets 7.1 -> 21.8, internal 7.7 -> 10.8 ps.

6 Final stage, own checks and sign-off of the base
==================================================

The same build folder then ran ``make final``, ``make check-hold``, ``make
check-clock-spacing``, ``make handoff``, ``make check-handoff-sdc`` and
its fault, and ``signoff run signoff/kyneton_rtw.toml -j 8`` (without
``--record``), beside run 18's detailed routing. The own checks passed:
hold at FF +15.7 ps on the request inputs, +15.5 on the table inputs,
+15.3 on the scan inputs and +10.8 ps inside (mode ``func``), the 263
measured nets with no approach nearer than a rule, and the stand-alone
SDCs equal to the project's on all 328 ports in six views, failing with one
budget changed. Sign-off failed on one check, ``electrical``, on slew
alone::

    FAIL  electrical   7 of 13 items passed, 729 s
            fail slew/func/SS: 23 pins over; worst u_lookup/g_bank[0].u_bank/g_entry[13].entry_base[6]$_DFF_P_/SE 0.3397 ns (at most 0.32)
            fail slew/func/FF: 24 pins over; worst u_lookup/g_bank[0].u_bank/g_entry[13].entry_base[6]$_DFF_P_/SE 0.3476 ns (at most 0.32)

All 24 pins are scan enables in bank 0's entries on one net (``net8684``,
a BUFx10 placed by the placement's repair, 65 pins, 82 um of wire). Its
wire and load in run 16's base were nearly the same (82 um; 13.98 against
14.05 fF in sign-off's extraction) and its driver's output slew lower in
run 17 (102 against 108 ps), but the far pins read 0.340 against 0.308 ns:
the routes differ, and the global route's repair had estimated the net
under 256 ps (margin 20%). Every other check passed::

    SIGNOFF FAIL kyneton_rtw (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +15.8 ps and hold +10.8 ps (``setup_slack_ns=0.015779``,
``hold_slack_ns=0.010806``), 479,130 um of wire and 9,387.2 um2 of cells.

``repair_design`` on the hold stage's own extraction of this base
(OpenROAD's, which read 347.6 ps on the same pin), with the changed nets
estimated, gave:

=============  ==========================  ======================================
Slew margin    Buffers added (nets)        Input pins over 256 / 288 / 320 ps after
=============  ==========================  ======================================
none (before)  -                           141 / 34 / 24
10%            2 (2)                       73 / 0 / 0
20%            18 (12)                     31 / 0 / 0
=============  ==========================  ======================================

The hold stage now repairs slew with the 20% margin before hold (commit
a2d187f, specification, section 14.1).

7 Not run
=========

* Revision B, its sign-off and the hand-off views of both revisions, unless
  recorded below.
* ``signoff run ... --release``.
