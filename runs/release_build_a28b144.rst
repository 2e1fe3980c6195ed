==================================================================
Run 20: release build of commit a28b144, stopped at revision B
==================================================================

Run 20 was the first ``make signoff`` of release 1.2: a fresh clone of
commit a28b144 with an empty build folder, started at 00:34 UTC. It built
and signed off the base, and then stopped at revision B on a fault of the
make files (section 2). It is therefore not the release build. A second
fresh clone, of commit f1785a5 with that fault fixed, started at 03:25 UTC
and was stopped in its detailed routing at 04:07 when the faults at the
end of section 2 were found. Both are recorded here; run 21 is the release
build.

1 Base
======

Stage times and the first 20 characters of each database's SHA-1, from the
flow's log table. Detailed routing ran at 12 threads alone on the machine.

=========================  =========  ====================
Stage                      Time (s)   ``.odb`` SHA-1
=========================  =========  ====================
``1_2_yosys``              101        f0c8573c923ea2114a8b
``2_4_floorplan_pdn``      13         4c90ad0fca51f5493135
``3_3_place_gp``           276        e6ae12eb076fd5e29b10
``3_5_place_dp``           66         160b0308d5cd85bbc258
``4_1_cts``                313        96bf99667f2446dc5ae8
``5_1_grt``                799        4fca9df6b198610c4912
``5_2_route``              3,436      dfeaeaae3fa521ab8061
``5_3_fillcell``           1,723      d7b9cf33432192fb88fe
=========================  =========  ====================

Synthesis gave run 19's netlist. The floorplan differs from run 19's, whose
``spares.tcl`` did not yet connect the spares' supplies. The clock-tree
stage put ``krtw_clock`` on 256 nets, global routing had no overflow and
+50.7 ps of setup at SS, and detailed routing reached 0 violations after
27,689 in its first iteration, as in run 19. The repair stage's reload pass
stopped once on DRT-1231 (``net8524``), destroyed that net's wire and
routed again to 0 violations; its message now names the rules on nets
(``krtw_clock`` on 256 nets). The hold stage added 24 cells and rerouted 44
nets, with no clock wire changed.

Sign-off of the base (``signoff run signoff/kyneton_rtw.toml -j 8
--record``, 931 s) gave SIGNOFF PASS with 28 checks: setup +39.9 ps, hold
+10.5 ps, 9,483.5 um2 of cells, 476,208 um of wire, 65.3 mW. The scan flush
passed through all 16 chains (113 s). The own checks passed (861 s):
311.0 ps of insertion and 62.4 ps of skew at SS after routing (191.6 and
38.9 ps at FF), the hold margins in both modes at SS and FF, no wire
nearer than the clock rule on M3 to M7 (46 nets measured), SLVT 19.6% of
logic cells, utilization 52.4% after routing, the four-state reset
simulation, the hand-off SDCs, and each check's deliberate fault.

2 Faults
========

Revision B stopped after 1 s: its content stamp lies in the ``revb``
variant's stamp folder, which an empty build folder does not have, and the
checksum recipe made only the current variant's folder. Commit f1785a5
makes the recipe create the folder of the stamp that it writes.

``make signoff`` went on as written. Revision B's sign-off failed for want
of a database, and its scan flush and own checks, whose targets depend on
the variant's stages, started the whole flow again from synthesis under the
variant name ``revb``. Change C1 on the base ran its ECO stage beside them.
When the second clone's detailed routing started beside these, memory ran
out, and
the kernel stopped the C1 router (31 GB) 48 minutes in, in its second
iteration with 51 violations left. The rest of run 20 was then stopped by
hand.

Reading the recipe after this found three more faults, which the second
clone would have met as well:

- Each configuration's checks ran in a brace group that ends with ``exit``,
  which ends the shell that runs it. The base's branch therefore never ran
  the scan-flush fault, and the recipe ended after the last configuration's
  checks with their status alone, without waiting for the other branches
  or counting their failures. The checks now run in a subshell.
- The checks of a variant without a final stamp now fail at once, with a
  line in the step times, instead of building the variant.
- The C1 stage renewed the final stamp without the final stage's checksum
  and left the copied hold stamp older than the ECO's ``5_route.odb``, so
  the scan flush of a C1 variant would have run the hold stage and the
  final stage over the change. The stage now writes the checksum and renews
  the hold and final stamps in order, and fails if one is out of date.

``make check-signoff-flow`` (``tests/signoff_flow/check.sh``, in CI) runs the
sign-off recipe with each step replaced by a stand-in, in three cases:
every step passes, revision B fails, and C1 on the base fails. It passes on
the corrected recipe and fails on commit f1785a5's, where the scan-flush
fault never runs, a failed step leaves the exit status 0 and a failed
variant's checks run. The stamps of both C1 variants were tried with a
stand-in flow on run 20's base: the scan flush then starts no stage.

3 Repeat builds
===============

The two clones lay at different paths. Their databases are equal through
the clock tree (``4_1_cts`` 96bf99667f2446dc5ae8
in both), and their global-route logs are equal line for line apart from
the paths, with the same repairs, wire length and slack, but the
``5_1_grt`` databases differ (4fca9df6b198610c4912 and
66f563fafc35354bf5a2), and run 21's is a third (54983e06ca5eb83d32d7).
A dump of run 20's and run 21's global-route databases (each instance's
master, place, orientation and status, and each net's pins, rule and
route guides) is equal line for line, and the files differ in size by 52
bytes from byte 37,747,048 on; what those bytes hold was not found. Run
20's and run 21's detailed routing gave the same database
(``5_2_route`` dfeaeaae3fa521ab8061 in both), so from a fresh clone the
base repeats through detailed routing at its fixed thread counts.
