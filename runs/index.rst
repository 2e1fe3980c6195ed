=======================
Kyneton-RTW run records
=======================

1 Runs
======

Each run that decided something is listed below, with its record. Slack is at
the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold,
in ps. Area is the standard-cell area in um2.

====  ==========================  ============  =========  =======  ========  ========  =====  =======  ==========================
Run   Record                      Stage         Commit     WNS      TNS       Hold      Ovfl   DRC      Area
====  ==========================  ============  =========  =======  ========  ========  =====  =======  ==========================
1     `first_synthesis`_          synthesis     85513c4    n/a      n/a       n/a       n/a    n/a      11,927 (incl. SRAMs)
2     `trial_placement`_          placement     8128ff7    +2.5     0         -10.2     0      n/a      8,885
3     `clock_tree_and_route`_     global route  8128ff7    -15.9    -969.3    +15.0     0      failed   not recorded
4     `pin_access`_               global route  5375624    -28.5    -2859.2   +15.0     0      failed   9,851
5     `full_pass`_                global route  21de203    -1.1     -2.7      +13.5     0      2,818    9,679
6     `pins_on_tracks`_           global route  cd908a4    +0.4     0         +15.0     0      3,004    9,672
7     `clock_root`_               global route  1f78b02    +0.4     0         +15.0     0      n/a      9,672
8     `first_gds`_                GDS           4f7171f    -32.9    -738.7    +7.1      0      0        9,682
9     `grid_and_margins`_         GDS           0ca505f    +7.4     0         +7.2      0      0        9,692
10    `clock_and_scan_trials`_    global route  448e188    +31.9    0         +15.0     0      n/a      not recorded
11    `clean_signoff`_            GDS           448e188    +22.6    0         -6.8      0      22       9,391
12    `routed_eco`_               ECO, route    12db396    +16.0    0         +10.0     n/a    n/a      not recorded
13    `closure_signoff`_          GDS           2ce8df6    +16.4    0         +0.9      0      0        9,382
14    `revb_trial`_               ECO, route    a87e8e7    n/a      n/a       n/a       n/a    n/a      not recorded
15    `revb_eco`_                 ECO, GDS      61e5ba5    +15.7    0         +0.7      n/a    0        9,382
16    `hold_stage`_               GDS           7067705    +13.8    0         +5.7      0      0        9,387
17    `release_trial`_            hold stage    1c30c92    n/a      n/a       n/a       0      0        not recorded
18    `release_1_1`_              GDS           0073032    +18.3    0         +10.4     0      0        9,391
19    `release_1_2_base`_         GDS           88dcc64    +39.9    0         +10.5     0      0        9,484
20    `release_build_a28b144`_    GDS           a28b144    +39.9    0         +10.5     0      0        9,484
21    `release_build_4ce0d17`_    GDS           4ce0d17    +39.9    0         +10.5     0      0        9,484
22    `rtl_mends`_                GDS           459bc5c    +25.3    0         +11.5     0      0        9,431
====  ==========================  ============  =========  =======  ========  ========  =====  =======  ==========================

Slack at placement is with ideal clocks and placement parasitics, and the hold
figure there is before hold repair. Run 3's figures are after global routing,
with global-route parasitics; its detailed routing failed, so it has no DRC
count. Run 3 used the flow of commit 8ca1c8f on the RTL of commit 8128ff7. Overflow is
that of global routing run on the placed database. Run 4 used the flow of
commit 5375624 on the RTL of commit c3d0697, and its slack figures include
the ``scan_en`` paths that neither sign-off mode times. Run 5 used the flow of
commit 21de203 on the frozen RTL, and its DRC figure is the detailed router's
count after its seventh iteration, when the run was stopped. Run 6 used the
flow of commit cd908a4, and its DRC figure is the count after the third
iteration of a detailed route that was still running. Run 7 repeated run 6
through global routing with the same figures, and its detailed routing was
stopped during pin access once its clock tree had been read. Run 8's slack,
hold and area are sign-off's, from extracted parasitics, and its DRC figure
is the detailed router's count after its last iteration. KLayout's DRC deck
and LVS passed on its GDS. Run 9's figures are also sign-off's. Run 10 is a
set of clock-tree trials on run 9's placement; its figures are those of
trial B at global routing, with global-route parasitics. Run 11 was one
``make signoff`` from a clean checkout. Its figures are sign-off's, its hold
figure is that of shift mode at FF (functional mode +4.1 ps), and its DRC
figure is the sign-off deck's count of errors beyond a stock block's (the
router left none). Run 12 is an ECO on
run 9's final database, whose detailed routing was stopped in its first
iteration. Its slack figures are estimates, from run 9's extracted
parasitics with the 22 changed nets taken from global routing. Run 13 was
one ``make signoff`` from a clean checkout with the fixes of run 11's
misses; its figures are sign-off's. Run 14 is revision B on run 13's base,
whose detailed routing did not finish; its port figures are in its record.
Run 15 is revision B on run 13's base with the plan's fallback. Its first
ECO stopped twice on DRT-1231 and was stopped by hand; the second, with
the clock nets' rules taken off for the router (commit 235d19d, check of
commit 61e5ba5), routed to zero violations, and its figures are sign-off's
on that database (SIGNOFF PASS).
Run 16 built commit b5ac6cd's base through detailed routing and took it
through the hold stage and final stage of commit 7067705; its figures are
sign-off's, and its hold figure is an internal path (every port path keeps
at least +15.1 ps at FF).
Run 17 built commit 1c30c92 from a fresh clone through detailed routing,
whose DRC figure is the router's count; its base hold stage failed on a
clock wire that its router changed, and the stage was changed and tried
again on the same routed base (its record).
Run 18 built commit ce01de6 from a fresh clone through detailed routing
and commit 0073032 from the repair stage on (no earlier stage's input
differs between them); its figures are the base's, from sign-off.
Run 19 built the base of release 1.2, with spare cells and the project's
clock rule, in the working checkout while its scripts were being fixed
(its record); its figures are sign-off's on the final base, whose hold and
final stages ran with the ECO stage's supply fix, and its area includes
the 77.8 um2 of spare cells.
Run 20 was the first ``make signoff`` of release 1.2 from a fresh clone; it
signed off the base and stopped at revision B on a fault of the make files,
and its figures are the base's, from sign-off.
Run 21, the release build of commit 4ce0d17, repeated run 20's base
databases and its sign-off figures, and revision B stopped at its trial
criteria (its record).
Run 22 laid out the sources of commit 459bc5c, with the ring-node and
walker mends, and its figures are the base's, from sign-off at commit
a2519f3; change C1 on it signed off, and revision B stopped at its trial
criteria (its record).

.. _first_synthesis: first_synthesis.rst
.. _trial_placement: trial_placement.rst
.. _clock_tree_and_route: clock_tree_and_route.rst
.. _pin_access: pin_access.rst
.. _full_pass: full_pass.rst
.. _pins_on_tracks: pins_on_tracks.rst
.. _clock_root: clock_root.rst
.. _first_gds: first_gds.rst
.. _grid_and_margins: grid_and_margins.rst
.. _clock_and_scan_trials: clock_and_scan_trials.rst
.. _clean_signoff: clean_signoff.rst
.. _routed_eco: routed_eco.rst
.. _closure_signoff: closure_signoff.rst
.. _revb_trial: revb_trial.rst
.. _revb_eco: revb_eco.rst
.. _hold_stage: hold_stage.rst
.. _release_trial: release_trial.rst
.. _release_1_1: release_1_1.rst
.. _release_1_2_base: release_1_2_base.rst
.. _release_build_a28b144: release_build_a28b144.rst
.. _release_build_4ce0d17: release_build_4ce0d17.rst
.. _rtl_mends: rtl_mends.rst
