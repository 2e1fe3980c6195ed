==================================================================
Run 21: release build of commit 4ce0d17, revision B's trial fails
==================================================================

Run 21 is ``make signoff`` from a fresh clone of commit 4ce0d17 with an
empty build folder, started at 04:15 UTC on 23 December. This record gives
what it had done by 07:30 UTC; the run was still going (change C1 on the
base) and is not finished.

1 Base
======

Every database of the base equals run 20's from synthesis through the
final stage (``4_1_cts`` 96bf99667f2446dc5ae8, ``5_2_route``
dfeaeaae3fa521ab8061, ``5_3_fillcell`` d7b9cf33432192fb88fe, ``6_1_fill``
97269f1e2e0fbb3a3c5e), except the global-route file (run 20's record,
section 3). Detailed routing took 3,399 s. The repair stage's reload pass
again stopped once on DRT-1231 (``net8524``) and then routed to 0
violations. The base's sign-off gave SIGNOFF PASS with 28 checks (826 s),
its scan flush passed (140 s), its own checks passed (729 s), and the
scan-flush fault, which ``make signoff`` now runs, failed on its broken
chain alone as it must (135 s).

2 Revision B's trial
====================

Revision B stopped at its trial criteria (specification, section 18.7), as
the plan asks, before any ECO on the base. On the trial, the table inputs
had -4.4 ps of setup at SS in mode func, against the bound of +40 ps; every
other criterion passed (table outputs +206.8 ps of setup, table inputs'
hold +24.3 ps at FF). The base itself keeps +63.2 ps on the table inputs
under revision B's constraints, and the moved pins alone give -4.1 ps, so
the trial's edits recover nothing on this group.

The worst path starts at ``tbl_req_ready``. Its net from the moved pin on
the east edge to the port buffer ``input230`` takes 84.1 ps at SS on the
trial against 31.8 ps in the base, and the buffer 44.8 ps against 31.1 ps;
the rest of the path is unchanged. The trial moved 34 port cells on 17
table-port nets and left 103 chains in place, where revision B on run 16's
and run 18's bases moved 73 and 74 cells. On the trial database, the new
pin lies at (189.9, 101.6) um, and the port buffer ``input230`` at (106.0,
66.0) um, 1 um from its target, the OR2 ``u_miss/u_table_port/_1306_``.
The route through the chain is therefore no more than 5 um longer than the
straight route, and the edit keeps the chain in place (specification,
section 18.3, edit 2), which leaves about 120 um of wire, measured along x
and y, from the pin to the buffer. The plan's fallback for a net that misses
a criterion (same section: upsize the port buffer, then add one buffer at
the middle of the straight route) was not tried in this run.

Revision B's hand-off failed for want of a database, and its sign-off,
scan flush and own checks were not run (``not run  checks of revb``).
Change C1 on revision B cannot run either. Run 21 therefore cannot give
the four sign-offs of release 1.2.

3 One trial of the fallback
===========================

After run 21's trial, the plan's fallback step 2 was tried once on its base
database, in a scratch copy of ``eco/revb_edit.tcl`` that was not committed:
one ``BUFx4_ASAP7_75t_SL`` placed at the middle of the straight route from
``tbl_req_ready``'s new pin to the chain's target, driving the port
buffer's input. The trial then added that cell (36 cells disturbed,
0.054%), and ``eco/measure.tcl`` read the table inputs at -1.7 ps of setup
at SS in mode func (the other modes and corners were not measured). On the
same path the pin's wire took 38.9 ps, the new buffer 49.9 ps and
``input230`` 39.0 ps: 127.8 ps from the pin to the OR2, against 128.9 ps
without the buffer and 62.9 ps in the base. Step 1 (upsizing
``input230``) was not tried; the delay that it would act on lies mostly in
the wire ahead of that buffer. Neither step reaches the +40 ps criterion,
so revision B on this base needs a change of the plan (specification,
section 18), such as moving the table port's first logic towards the east
edge or repeaters along the route; none was tried.
