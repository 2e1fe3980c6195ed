==========================
Kyneton-RTW design review
==========================

1 First review
==============

The architecture of Kyneton-RTW was reviewed before design work began, from the
statement of work and the architecture alone. Each finding was shown with a
concrete failing case, worked through step by step, and the architecture was
then corrected.

The bench runs named in the tables are the eleven runs of the top-level
testbench (``workload``, ``cold``, ``backpressure``, ``fill_inval``,
``rewrite``, ``faults``, ``core_reset``, ``ring_reset``, ``registers``,
``inval_storm`` and ``walk_key``). All of them passed on the RTL at commit
88ee29f. The sign-off checks of the bench, of coverage (above 90% of lines and
of branches) and of mutants (within the limits, with five surviving mutants)
passed on the same RTL.

The findings of the first review are listed below, with the fix taken and the
test or run that covers each. A finding stays open until its test or run has
passed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - Back-to-back hits with ``resp_ready`` at 1. A response slot is held for
       nine cycles, from the acceptance that reserves it to the ``req_ready``
       register that sees it free, so eight slots give 889 hits per 1,000
       cycles (800 M/s).
     - high
     - Ten queue slots. ``resp_ready`` advances the queue head in the same
       cycle.
     - Bench run ``workload``, ``FIGURE hit_lookups_per_kcycle`` = 1000.
     - passed in the bench (commit 88ee29f)
   * - 2
     - ``tbl_req_ready`` or ``resp_ready`` captured in a pin register. The
       output stage learns of the transfer a cycle late and sends the same
       table read or response twice.
     - high
     - The two ready inputs drive their output stage in the same cycle. Every
       other input is registered at its pin.
     - Bench run ``backpressure``, with random ``resp_ready`` and
       ``tbl_req_ready``.
     - passed in the bench (commit 88ee29f)
   * - 3
     - A fill, replay or invalidation takes R2 while a request waits in R1. The
       request enters R2 two cycles late, its hit takes nine cycles, and the
       registered ``req_ready`` admits further requests behind it.
     - high
     - Operations are granted three cycles ahead and clear ``req_ready`` for
       the acceptance edges they would collide with, so R1 always advances.
     - Bench run ``fill_inval``, in which every hit latency is asserted to
       be 7. Bench run ``workload``, ``FIGURE hit_latency_cycles`` = 7.
     - passed in the bench (commit 88ee29f)
   * - 4
     - Misses have no response slot. Either eight misses hold every slot
       through their walks and block hits, or a walk's response finds the queue
       full of reserved hits.
     - high
     - Slots are reserved at acceptance or grant. A miss frees its slot at R6,
       a fill answers its walk at R6, and R6 is the only writer of the queue.
     - Bench run ``cold``.
     - passed in the bench (commit 88ee29f)
   * - 5
     - A ring read. The header arrives at ring edge h, but the core's value
       reaches the output register only at h+4, so data words 0 to 2 leave
       unchanged and every read, of ``INV_STATUS`` too, is wrong.
     - high
     - Split reads. A read frame starts a fetch and returns the node's previous
       fetch with a valid flag. A busy crossing marks the frame not accepted.
     - Bench run ``registers``.
     - passed in the bench (commit 88ee29f)
   * - 6
     - A walk that has read a level-1 pointer is poisoned, and completion is
       posted three cycles later. The old level-2 table is then used, and the
       walk returns a translation that no version of the table held. Older hits
       in the queue also leave after completion.
     - high
     - A poisoned walk waits for its outstanding read, discards it and
       restarts from the root. Completion waits for every read outstanding at
       entry and every response reserved before entry.
     - Bench run ``rewrite``. Murphi message and pipeline models (no
       response after completion uses an older read).
     - passed in the bench (commit 88ee29f)
   * - 7
     - ``TABLE_BASE`` is written while a walker fetches a root from the old
       base. The root arrives before the invalidation enters R2 and is
       installed after the flush.
     - high
     - The register write, root flush, walk-cache clear and poisoning take
       place at the edge where the invalidation enters R2. A flush wins over an
       install at the same edge.
     - Bench run ``rewrite``. Murphi pipeline model.
     - passed in the bench (commit 88ee29f)
   * - 8
     - ``rst_n`` is pulsed with a table read outstanding. After the reset, a
       new walk on the same walker number takes the old response as its own and
       fills a wrong range.
     - high
     - ``rst_n`` also resets the responder's end of the table port. The block
       drops a response addressed to an idle walker.
     - Bench run ``core_reset``, with table reads outstanding. A response
       to an idle walker is also sent in the bench.
     - passed in the bench (commit 88ee29f)
   * - 9
     - The ready outputs come from registers behind a two-stage reset
       synchronizer, so ``req_ready`` is still 1 at the first edge at which the
       logic is in reset, and a request is accepted and lost.
     - high
     - The ready and valid registers are cleared ahead of the logic, and the
       specification gives the exact edges. The three-stage synchronizer of
       case 19 replaces the clear from the first stage.
     - Bench runs ``core_reset`` and ``ring_reset``, with an access in the
       first cycle after each reset. The exact reset edges are asserted in
       every run.
     - passed in the bench (commit 88ee29f)
   * - 10
     - A core reset shorter than a ring cycle clears the core's acknowledge
       toggle but not the ring side's request toggle, and the held write (a
       window register) is performed again after the reset.
     - high
     - A four-phase handshake on levels across the crossing, so that a reset
       can only force a level to 0. Each side has a hold flop set by its own
       reset, and the side that was reset waits until the other side echoes
       the hold with its level low and its held access dropped.
     - Bench runs ``core_reset`` and ``ring_reset``, during ring accesses,
       with the registers read back afterwards.
     - passed in the bench (commit 88ee29f)
   * - 11
     - The walk-cache SRAMs are 42 um tall, but the northern third of a 113 um
       core is 37.7 um, so they overlap the strip of bank 3.
     - high
     - North band of about 48 um and bank strips of about 16 um.
     - First floorplan run, with legal macro placement checked in CI, and the
       layout picture.
     - passed at the trial placement (run 2, north band 58.6 um, floorplan
       check in CI)
   * - 12
     - The nine SRAMs alone draw 1.4 W/mm2. With one feed point per bump, a
       comparable ASAP7 grid reads 2.7% against the 2% limit.
     - high
     - Pads fed as their footprints, M7 straps, 1.6 um M8 and M9 straps and
       finer straps over the SRAMs. The drop is estimated in the specification.
     - Drop estimate in the specification (1.5%). Sign-off drop check in the
       first full run.
     - passed in run 9 (sign-off: VDD 1.53%, VSS 1.20%), after run 8 read
       2.16% on VDD at the payload SRAMs' pins and the grid over the SRAMs
       was widened
   * - 13
     - The sizing rule picks ``ENTRIES`` = 28 (49,600 cells). The outline then
       gives 52.6% utilization, and the chains exceed 700 flops.
     - medium
     - ``ENTRIES`` is set from the first synthesis. Outline and chain
       lengths are derived again from the synthesized count at RTL freeze.
     - First synthesis count at ``ENTRIES`` = 24 (commit 85513c4), which
       sets ``ENTRIES`` to 16 (Kyneton-RTW specification, section 16). The
       outline and the chain lengths (672 or 673 flops) follow from the
       frozen RTL's measured area (sections 13.1 and 16.1). Floorplan and
       scan check in CI.
     - closed
   * - 14
     - R6 as first drawn put the SEC-DED decode and a 24-bit addition in
       series, about 1,060 ps at RVT before wiring.
     - medium
     - The syndrome moves into R5, and the offset is computed before R6.
     - Placed timing at the slow corner in the run record of the trial netlist.
     - passed at the trial placement (run 2: 346 ps of slack into the payload
       SRAMs and 409 ps out of them)
   * - 15
     - One ICGx1 driving the 53 data flops of an entry (about 25 fF) gives a
       clock slew far above the 60 ps limit.
     - low
     - The clock tree is built below each gate.
     - Clock slew in the sign-off clock check after the first clock tree.
     - passed: the sign-off clock check, with clock-pin slew at the typical
       corner, passed on run 8's routed block

2 Second review
===============

The corrected architecture was reviewed again in the same way. The six cases
found are listed below. Each fix is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 16
     - A fill granted just behind an invalidation escapes poisoning. The
       invalidation is granted at edge 0 and enters R2 at edge 3. A walk
       holding an old leaf of the same range is granted its fill at edge 2, for
       slot 5. The invalidation clears the entries at edge 5, the fill writes
       the old translation at edge 7, and later lookups hit the stale entry
       indefinitely.
     - high
     - No fill is granted from the edge at which an invalidation is granted
       until it has entered R2.
     - Bench run ``fill_inval``. Murphi models, where breaking the fill
       block gives a counterexample (fault 1).
     - fixed, passed in the bench (commit 88ee29f)
   * - 17
     - An explicit invalidation leaves the cached root in place. The fabric
       manager builds a new tree, rewrites the root entry of window 3 in pooled
       memory and invalidates window 3 over its full range, but roots are
       flushed only on register writes, so walks continue in the old tree.
     - high
     - At the edge where any invalidation enters R2, the cached root of the
       named window, or every root for all windows, is flushed.
     - Bench run ``rewrite``. Murphi models, where omitting the flush gives a
       counterexample (fault 2).
     - fixed, passed in the bench (commit 88ee29f)
   * - 18
     - A request beyond a leaf's length is translated into memory outside the
       allocation. A level-1 leaf covers an aligned region of 16 units with
       length 10. A request for unit 12 misses, the walk fills units 0 to 9,
       and the fill answers unit 12 with device base + 12 and fault 0. With
       length 20 the fill covers units of the next leaf's region.
     - high
     - Before the fill is granted, the length must be nonzero and within the
       leaf's region, and the request must lie inside it. Otherwise the walk
       ends with fault 3 and nothing is filled.
     - Bench runs ``faults`` and ``cold``, checked against the reference
       model.
     - fixed, passed in the bench (commit 88ee29f)
   * - 19
     - The port registers read the metastable first stage of the reset
       synchronizer, so a request can be lost. Even without metastability,
       stage 1 releases the ports one edge before the logic.
     - high
     - Three stages. The logic is reset from stage 3, the port registers are
       cleared while stage 2 or stage 3 is low, and only stage 2 reads stage 1.
     - Bench runs ``core_reset`` and ``ring_reset``, with the exact reset
       edges asserted.
     - fixed, passed in the bench (commit 88ee29f)
   * - 20
     - Repeated invalidations restart every walk, so misses never finish and
       the request port blocks. A table read takes 400 ns, a three-level walk
       1,200 ns, and one invalidation arrives every 1,000 ns.
     - high
     - The next invalidation, one started by a register write included, is held
       with its status busy until every walk poisoned by the previous one has
       ended.
     - Bench run ``inval_storm``. Murphi models, where dropping the hold gives
       a counterexample (fault 3).
     - fixed, passed in the bench (commit 88ee29f)
   * - 21
     - A ring reset in mid-frame leaves this node and those downstream
       misaligned, because a frame has no start mark or gap. A data word taken
       as a header can perform a false write of ``TABLE_BASE``.
     - high
     - Each frame's words are sent on consecutive cycles with at least one idle
       cycle between frames. After a reset, and after a frame, a node drops
       every word until it has seen an idle cycle and takes a header only
       after it, and a frame cut short is discarded.
     - Bench run ``ring_reset``, with ring resets in mid-frame and a frame in
       the first cycle after a ring reset.
     - fixed, passed in the bench (commit 9be0119)

3 Defect found by the testbench
===============================

The top-level testbench found one further fault in the architecture, in the
key of the walk cache. It is listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 22
     - The walk cache is keyed on the consumed index bits, right-aligned. Two
       subtrees of one window use different index widths and give equal keys,
       so a level-2 probe returns the other subtree's pointer and the request
       is translated to another device.
     - high
     - The key holds the consumed index bits in place, with the bits not yet
       consumed cleared.
     - Bench run ``walk_key``.
     - fixed, passed in the bench (commit 88ee29f)

4 Surviving mutants
===================

The mutant check of section 1 left five mutants that no bench run caught. Each
was worked through from the ports. Two can be reached there, and the bench run
``crossing`` was added for them. Its core clock is slowed for one part, since
the Kyneton-RTW specification (section 3.1) relates the two clocks in no way.
The other three cannot be told from the design at the ports in a bench run. The
five are listed below with the numbers of the mutant draw, which the later check
drew again unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 25 50 20

   * - No.
     - Mutant
     - Reached from the ports
     - Outcome
   * - 2
     - ``acknowledge_sync`` taken as 0 where the ring side of the crossing
       raises ``request`` (``krtw_crossing_ring``)
     - Yes. The ring side raises ``request`` for a new access while the
       acknowledge of the last one is still high. At a core clock of 1.111 ns
       the core lowers ``acknowledge`` within a ring cycle, and the access is
       only performed earlier. With a core clock several ring cycles long, a
       read frame accepted directly behind an access completes against the old
       acknowledge, and the next read returns the value fetched before it.
     - Caught by run ``crossing`` (core clock 57.7 ns, a fetch of
       ``INV_LIMIT`` returned the old ``INV_BASE``)
   * - 107
     - ``staged || inval_start`` inverted in the flag that holds a
       ``TABLE_BASE`` or ``WINDOW[w]`` write for its invalidation
       (``krtw_regs``)
     - Yes. The flag then alternates from the start of the invalidation, and
       the write is applied only if the invalidation enters R2 an even number
       of cycles after its start. A fill granted at the edge of the start takes
       the slot and delays the invalidation by one edge, so the write is not
       applied and starts a second invalidation.
     - Caught by run ``crossing`` (leaf of a held walk let go at nine times
       around that edge, ``INV_STATUS`` counted one invalidation more than
       were started)
   * - 14
     - Reset of the table-port arbiter's pointer lost (``krtw_miss_arbiter``
       in ``krtw_table_port``)
     - No, equivalent at the ports. After a reset every walker is idle and the
       root and walk caches are empty, so the first table read is a root read.
       A walker reaches it through the root-cache port, which grants one walker
       at each edge, and finds the table request register empty. The first
       read after a reset is therefore loaded alone, its grant sets the pointer
       past the winner in both versions, and the two agree from then on.
     - Survives. The proof would have to follow the walkers and the root-cache
       port, and does not finish.
   * - 16
     - Syndrome bit 4 inverted in the comparison that corrects data bit 24
       (code 30) of the payload word (``krtw_secded_pkg``, in
       ``krtw_resolve``)
     - No, equivalent at the ports. A hit reads the word that its fill wrote,
       which is the encoded payload unchanged, with data bit 0 inverted
       (``ERR_INJECT`` bit 0) or with data bits 0 and 1 inverted (bit 1). The
       syndrome is 0, 3 with odd parity or 6 with even parity. The mutant
       corrects bit 24 on syndrome 14 in place of 30, and neither occurs.
     - Survives. The proof cuts out the payload SRAM, whose read data are then
       free.
   * - 97
     - Bit 27 of ``CORR_COUNT`` stuck at 0 (``krtw_regs``)
     - No, not in a short run. The bit first rises at the 2^27th
       (134,217,728th) counted correction. Each is one hit, at most one per
       cycle, so at least 149 ms of core time. The run ``workload`` took
       0.069 s of processor time for 5,829 cycles, so the count would take
       about 1,590 s against the 40 s allowed for all runs.
     - Survives, within the limit for control logic

The mutant check of commit c08d18f, with the twelve runs, caught 28 of the 30
mutants drawn over all modules (one more proved equivalent and one set aside)
and 19 of the 20 in control logic. Mutants 14, 16 and 97 are its survivors.

5 Revision B plan review
========================

The revision B plan (Kyneton-RTW specification, section 18) was reviewed
against the statement of work and the specification, in the same way as the
architecture. The eight cases found are listed below with the fix taken. The
figures of the failing cases are those of run 9, on which the plan was
drawn up. The base is being rebuilt with the clock leaves, gate sizes and
scan order of sections 12 and 14, so each fix is judged again on the final
base (section 18.7), and a finding whose covering run has not happened stays
open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 23
     - A flop moved to another clock leaf. Section 14 kept 10 ps of skew
       for such a move, but run 9's routed tree measured 74.0 ps, 6 ps
       under the 80 ps limit. The rule checked neither leaf size, clock
       slew nor hold, and a shift of the flop's clock arrival by about
       6 ps fails hold on a request input with 5.1 ps at FF.
     - medium
     - Moved-flop rule: a leaf of at most 24 registers within 40 um, routed
       skew at most 80 ps, an arrival shift below the flop's smallest hold
       slack at SS and FF, then hold, setup, clock slew, insertion delay
       and skew measured again. The 70 ps aim stays the base's. Where the
       base misses it, revision B moves no flop.
     - Own check ``make check-clock-tree FLOW_VARIANT=revb``, sign-off
       ``slack`` and ``clocks`` on revision B (run 15): no flop moved,
       insertion delay 320.3 ps and skew 62.5 ps at SS, both checks passed.
     - closed, run 15
   * - 24
     - The same move fails the plan's own frozen check. Reconnecting the
       flop's clock pin changes the sinks of two leaf nets, and its scan
       neighbours stay on the old leaf, so both its scan steps cross leaves
       that differ by up to 74 ps with no hold buffer allowed.
     - medium
     - ``[frozen]`` clock_tree keeps every clock buffer, gate and the clock
       pin, and a moved flop is excepted by name with its reason. The flop
       keeps its scan position, and hold buffers on its two scan steps
       count in the 3%. A re-stitch would change scan connections that
       frozen logic holds, where added buffers are allowed.
     - Sign-off ``frozen`` and ``slack`` on revision B, ``make scan-flush
       FLOW_VARIANT=revb`` (run 15): no flop moved, frozen found no change
       to the clock tree or the logic, and all 16 chains flushed.
     - closed, run 15
   * - 25
     - Fill is not counted. Each moved cell lands on sites that fill
       occupies, a global refill could change tens of thousands of fill
       cells against a cap of 2,217, and the plan gave two denominators
       (73,928 instances, 70,592 placed cells) and two shares (0.20%,
       0.21%).
     - medium
     - Fill (decaps included) and taps are left out of the count and of the
       denominator, as in sign-off's placed cells. One share, counted after
       the fill step. The ECO stage refills the whole core, so fill stays
       out of the count, and the trial reports how much of it changed.
     - ``make revb-trial`` on run 9: 148 of 70,592 placed cells (0.21%) after
       the refill, which kept 90,890 of the base's 91,679 fill cells. Sign-off
       ``frozen`` and goal ``disturbed_pct`` on that trial database: 148 moved,
       0.21%. The same goal on revision B (run 15): 51 cells moved and one
       resized of 66,230 placed cells, 0.0785%, passed.
     - closed, run 15
   * - 26
     - Every ECO figure (-39.0 and 52.4 ps on the table port, 148 cells,
       336.4 and 74.0 ps on the clock) is run 9's, but the base changed
       after run 9 (leaves of 24 registers within 40 um, scan re-cut by
       leaf). The fallback of sizing and added buffers had no order and no
       limit.
     - medium
     - Run 9's figures are marked as trial figures. ``make revb`` runs the
       trial and the port timing on the final base and its extraction
       first. Pass criteria and an ordered fallback of at most 250 cells
       are stated (section 18.7).
     - ``make revb-trial`` and ``make revb-measure`` on the final base: run
       14 missed the +40 ps setup criterion (+33.2 ps at
       ``tbl_resp_valid``); fallback step 1 (its port buffer to BUFx3) gave
       +53.9 ps in run 15, and ``make revb-criteria`` passed, after failing
       on run 14's figures.
     - closed, run 15
   * - 27
     - ``req_ready`` and ``resp_ready`` keep 445 ps and 500 ps without a
       stated reason. If the top level applied 600 ps to the whole response
       port, ``resp_ready`` would fall from 105.1 ps to 5.1 ps of setup
       slack at SS.
     - medium
     - The revision B request fixes the new budgets for the request inputs
       and the response outputs only, so the ready signals keep the base's.
       The slack of ``resp_ready`` at 600 ps is given to the top level in
       the integration notes.
     - Own check ``make check-revb-budgets`` and its deliberate fault.
     - passed on run 9's database, and the deliberate fault failed the
       check on the five request inputs
   * - 28
     - Buffer spreading on a branching net. ``tbl_req_ready`` loads about 53
       flops and ``tbl_resp_valid`` 29 endpoints, so "the first gate or
       register" names no single target.
     - low
     - The chain stops at the first net with more than one sink, or at a
       sink that is not a buffer or inverter. Its target is the centroid of
       that net's sinks (for an output, the first driver that is not a
       single-load buffer).
     - ``make revb-trial`` on run 9: 148 cells moved on 83 nets, and
       ``tbl_resp_valid`` went from -39.0 to +52.4 ps of setup slack at SS.
     - fixed, passed on run 9's trial
   * - 29
     - Floorplan figures. On a die of 189.972 x 126.630 um the northern third
       of the east edge is 42.2 um, the southern two thirds 84.4 um and the
       eastern half of the north edge 95.0 um. The pins stand 0.288 um apart
       over 35.4 um, on M4 alone. ``tbl_resp_valid``'s gate lies 60.2 um from
       its old pin and 70.3 um from its new one, so the registers are not
       within 40 um of both pin places.
     - low
     - Figures corrected in sections 13.3 and 13.4. Section 2 and the
       integration notes state that revision B's table port is not
       registered at its pins, with the distances.
     - ``make revb-trial`` on run 9 (distances), own floorplan check
       ``make check-floorplan-final FLOW_VARIANT=revb``, passed in run 15.
     - fixed, passed in run 15
   * - 30
     - The measurement is not sign-off's. ``make revb-measure`` read 5.1 ps of
       hold at a request input where sign-off read 7.2 ps, hold was shown at
       FF alone, and the inside-block time of section 2 left out 5% OCV and
       the register's offset from the mean arrival.
     - low
     - ``make revb-measure`` takes sign-off's extraction, one corner a
       session, and shows hold at SS and FF. The section 2 table subtracts
       OCV and the offset.
     - ``make revb-measure`` on run 9: hold of the request inputs 27.0 ps at SS
       and 5.1 ps at FF. Sign-off's own run on the same database found no hold
       below 7.2 ps at FF, and the difference is not yet traced.
     - open

6 Change C1 plan review
=======================

The plan of change C1 (Kyneton-RTW specification, section 20) was reviewed
against the statement of work and the specification by a reviewer who had
no part in it. The reviewer recomputed the eight outcomes of section 20.1
from the code's position table, and checked the gate-level patch of section
20.3 against the function over all 8,192 combinations of its inputs with no
difference. The six cases found are listed below with the fix taken. A
finding whose covering run has not passed stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 31
     - C1 on the signed-off databases of release 1.1. They hold no spare
       cell, so the patch stops on the first cluster query (FLW-0987), and a
       base with spares is placed again from its floorplan, so it needs its
       own sign-off and a new revision B.
     - high
     - Section 20 states that C1 is made on release 1.2, whose base is
       rebuilt with spares and signed off and whose revision B is made again
       by its ECO on that base.
     - ``make signoff`` of release 1.2 (base, revision B, C1 on each).
     - open
   * - 32
     - A new path. In the base the fill word's bit 40 depends on the parity
       alone. After C1, R3's kind register reaches the SRAMs' write data bit
       40 through an AND2 and an XOR2, and the clears through the AND2 and
       an OR2, and the XOR2 drives all of bit 40's old loads. No slack of
       these paths was stated, and the clusters hold no delay cell for a hold
       miss at FF.
     - medium
     - Section 20.4 names the new path and the spare cells that serve as
       hold delay. The ECO report gives setup and hold at every load of a
       changed net, before and after, at SS and FF.
     - ``make c1`` timing report (``c1_timing.rpt``), own hold-margin check
       and sign-off of both C1 configurations.
     - open
   * - 33
     - Wire cost of a cluster. At SS an x1 LVT gate loses about 5 ps/fF and
       wire is 0.17 fF/um, so a 14 um detour out and back costs about 25 ps,
       not a few picoseconds.
     - low
     - Figure restated in section 20.2.
     - Section 20.2.
     - fixed
   * - 34
     - Gaps in the grid. Eight grid points fall on the north SRAMs, so a
       cell in their pin channels can be about 50 um from the nearest
       cluster.
     - low
     - Section 20.2 states the exception. The channels hold only the SRAM
       inputs' hold buffers.
     - Section 20.2, spare report of ``make c1`` (spares left by region).
     - accepted
   * - 35
     - No spare flop on ``ring_clk``. Moving a flop's clock pin to the ring
       clock would change the tree's sinks, which the frozen items forbid.
     - low
     - Section 20.2 states the limitation. A later change in the ring domain
       takes a placed ECO.
     - Section 20.2.
     - accepted
   * - 36
     - Chain lengths. Section 12 still gave 672 or 673 flops on each chain of
       ``clk``, where 46 spare flops make 675 or 676.
     - low
     - Section 12 corrected (6.76 us a chain at 100 MHz).
     - ``make check-floorplan`` in CI (chain balance and coverage), passed
       on the base of release 1.2 (675 to 676 flops, 10,285 stitched).
     - fixed

The mutant check of the patched RTL (configuration ``kyneton_rtw-c1``, whose
bench runs the base's runs without ``walk_key`` and the run ``c1_all``) caught
28 of 30 mutants in the general draw and 19 of 20 in the control draw. No
mutant of that draw fell on the lines that change C1 adds. The three
survivors were worked through from the ports, and none can be reached there
within a bench run.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Mutant
     - Reached from the ports
     - Outcome
   * - ``corr_count[27]`` held at 0 (``krtw_regs.sv``)
     - Only after about 134 million corrected hits, some 1,000 s of
       simulation against the bench's 10 s a run.
     - survives
   * - Syndrome bit 4 inverted in the compare for position code 30
       (``krtw_secded_pkg.sv``)
     - Only by an error whose syndrome is 30 or 14. ``ERR_INJECT`` gives
       syndromes 0, 3 and 6, and the payload SRAM cannot be written from
       the ports.
     - survives
   * - Reset of the table port's round-robin pointer lost
       (``krtw_miss_arbiter.sv``)
     - Only as the order of walker reads after a core reset, which the
       interface leaves free.
     - survives
