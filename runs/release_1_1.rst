==================================================================
Run 18: release 1.1
==================================================================

Run 18 built both revisions for release 1.1: a fresh clone of commit
ce01de6 with an empty build folder, at the committed thread counts.
``make global-route`` ran first, so that the clone's detailed routing would
not start beside the hold stage that was then being tried on run 17's base
(each router needs 25 to 32 GB of the machine's 47). ``make signoff``
followed. While the clone's detailed routing ran, run 17's base failed
sign-off on slew (run record "Run 17: the release build, stopped at the
base's hold stage", section 6), and the hold stage was given a slew repair
(commit a2d187f). Once detailed routing had
finished, ``make signoff`` was stopped by hand in the repair stage, the
clone was brought to commit 0073032, and ``make signoff`` was started
again. Between ce01de6 and 0073032 no input of a stage before the hold
stage changed, and make redid none of them. That run failed at the end of
the repair stage, after its database was written, when the flow's log
could not be moved (``mv: cannot stat 5_3_fillcell.tmp.log``): a process
of the stopped run had most likely moved it (not traced). A third ``make signoff``, with no process
of the earlier ones left, ran the repair stage whole and went on to the end.

1 Stages of the base
====================

Stage times and the first 20 characters of each database's SHA-1, from the
flow's log table (``build/stage_times_base.txt``) and the hold stage's own
timer. Detailed routing shared the machine with the trials on run 17's
base (its hold stage, final stage, hand-off and a sign-off run, at lower
priority), which lengthened it: run 17's took 4,742 s.

=========================  =========  ====================
Stage                      Time (s)   ``.odb`` SHA-1
=========================  =========  ====================
``1_2_yosys``              111        f0c8573c923ea2114a8b
``2_4_floorplan_pdn``      15         38e7a09a6fa2582daf85
``3_3_place_gp``           289        f5b5d802c6a27881680b
``3_5_place_dp``           73         36975157a80f8be53039
``4_1_cts``                421        3cc0a54ec8327c0bee63
``5_1_grt``                946        8e41f36c29ac1e0944f9
``5_2_route``              5,875      0b82b4ffc3f848177910
``5_3_fillcell``           1,060      caf1aa5b1c5c0bfa9d00
hold stage (``5_5_hold``)  2,522      1d211f952dae15813202
=========================  =========  ====================

Synthesis, floorplan and placement gave the same databases as run 17
(``3_5_place_dp`` as in runs 16 and 17), and the clock tree another, as for
every build in another folder (specification, section 19). The repair
stage's reload pass found no violation (``FLW-0933 ... 0 violations left``).

2 Hold stage
============

The stage first repaired slew on its extraction with a 20% margin: 16
buffers on 11 nets, worst input slew 322.7 ps before (the scan enable of
bank 0's entries, as in run 17) and 287.4 ps after, with the changed nets
estimated. It then added 70 hold buffers, 86 cells in all (0.12% of the
block). Worst hold at FF in ps, from the stage's summary (after: the
changed nets estimated, before routing) and from ``make check-hold`` on the
final database (extracted, against the specification's SDC):

==========================  =========  ==============  ==============
Group                       Before     After, summary  Final, check
==========================  =========  ==============  ==============
Request inputs              +4.2       +15.4           +15.7
Table inputs                +4.1       +15.2           +15.4
Scan inputs                 +1.1       +15.5           +15.6
Resets (mode shift)         +7.1       +21.4           +21.8
Test controls (shift)       +25.9      +25.9           +26.1
Internal                    +8.3       +10.4           +10.4
==========================  =========  ==============  ==============

Every port group kept at least +10 ps and internal paths at least +6 ps at
SS and FF in both modes (``HOLD MARGINS PASS``). The router routed the 167
changed nets (81 of them with their wires destroyed by the slew buffers) in
four iterations (484, 24 and 0 violations after the guides' tiles), changed
no clock wire, and left no approach nearer than a rule on M3 to M7 among
the 185 nets measured; the nearest were 0.037 um on M3 (rule 0.036 um) and
0.050 um on M5 (rule 0.048 um). On M2, which the stage does not judge, 10
approaches of one net (``u_lookup/net11881``) lay at the layer's own
0.018 um beside a gate's clock net.

3 Base sign-off and own checks
==============================

``signoff run signoff/kyneton_rtw.toml -j 8 --record`` (1,097 s)::

    SIGNOFF PASS kyneton_rtw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +18.3 ps at SS, hold +10.4 ps, 479,114 um of wire,
9,391.1 um2 of cells, utilization 52.0%, 65.2 mW, static drop 1.44% on VDD
and 1.20% on VSS, clock-pin slew 40.9 ps, worst signal slew 0.265 ns (limit
0.32 ns). The scan flush passed through all 16 chains (159 s) and failed
on its fault alone (chain 3). The own checks: clock tree after routing
320.7 ps of insertion and 62.8 ps of skew at SS (201.7 and 46.6 ps at FF),
SLVT 19.4% of logic cells, the four-state reset simulation, the hold
margins above, the clock spacing of the 185 measured nets, and the
stand-alone hand-off SDCs equal to the project's on every port of the six
views.

4 Revision B
============

Revision B's trial passed its criteria (74 of 66,316 placed cells disturbed,
0.112%). Its ECO stage moved 74 cells and resized one (0.11%), rerouted
194 nets to no violation, moved no clock wire and left no approach nearer
than a rule among 202 measured nets. Its hold stage added 2 slew buffers
on one net and found no hold violation. Step times from
``build/signoff_times.txt``: revb 6,217 s, handoff-revb 605 s, sign-off
978 s, scan flush 139 s, own checks 966 s. ``make signoff`` ended with
exit status 0::

    SIGNOFF PASS kyneton_rtw-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The scan flush passed through 16 chains and the own checks passed.
Sign-off figures of revision B: setup +18.1 ps at SS, hold +10.3 ps,
485,064 um of wire, 9,391.4 um2 of cells, 0.116% of instances disturbed
(sign-off's count), static drop 1.44% on VDD and 1.20% on VSS, clock-pin
slew 40.9 ps, worst signal slew 0.256 ns. Own checks: hold at FF +15.7 ps
at the ports and +10.3 ps inside, clock tree 321.0 ps of insertion and
63.1 ps of skew at SS (201.8 and 46.8 ps at FF), and 206 nets measured
against the clock rules with none nearer (nearest 0.050 um on M4 against
0.048 um).

5 Release runs and pictures
===========================

At commit 218d0ad, whose ``runs/signoff.csv`` is the one that run 18's
``--record`` wrote, ``signoff run ... --release`` ran on run 18's
databases, the two configurations side by side (base ``-j 8``, revision B
``-j 6``); run 18's own sign-off folders were copied aside first, since a
run empties its folder. Both ended with exit status 0::

    SIGNOFF PASS kyneton_rtw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kyneton_rtw-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both repeated run 18's figures (setup +18.3 and +18.1 ps, hold +10.4 and
+10.3 ps). The pictures ``runs/layout.png`` and ``runs/layout_revb.png``
were drawn from run 18's final databases by ``flow/scripts/picture.tcl``
and pngquant, the commands of ``make flow-picture``, run by hand so that
make would not judge the stages again.
