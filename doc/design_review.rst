==========================
Kyneton-RTW design review
==========================

1 First review
==============

The architecture of Kyneton-RTW was reviewed before design work began, from the
statement of work and the architecture alone. Each finding was shown with a
concrete failing case, worked through step by step, and the architecture was
then corrected. The findings of that review are listed below, with the fix taken
and the test or run that covers each. A finding stays open until its test or run
has passed.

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
     - Workload run, ``FIGURE hit_lookups_per_kcycle`` = 1000.
     - open
   * - 2
     - ``tbl_req_ready`` or ``resp_ready`` captured in a pin register. The
       output stage learns of the transfer a cycle late and sends the same
       table read or response twice.
     - high
     - The two ready inputs drive their output stage in the same cycle. Every
       other input is registered at its pin.
     - Run with random ``resp_ready`` and ``tbl_req_ready``. The scoreboard
       checks one response per tag, and the responder checks that each read
       arrives once.
     - open
   * - 3
     - A fill, replay or invalidation takes R2 while a request waits in R1. The
       request enters R2 two cycles late, its hit takes nine cycles, and the
       registered ``req_ready`` admits further requests behind it.
     - high
     - Operations are granted three cycles ahead and clear ``req_ready`` for
       the acceptance edges they would collide with, so R1 always advances.
     - Run mixing fills and invalidations with back-to-back hits. Every hit
       latency is asserted to be 7, and ``FIGURE hit_latency_cycles`` is at
       most 7.
     - open
   * - 4
     - Misses have no response slot. Either eight misses hold every slot
       through their walks and block hits, or a walk's response finds the queue
       full of reserved hits.
     - high
     - Slots are reserved at acceptance or grant. A miss frees its slot at R6,
       a fill answers its walk at R6, and R6 is the only writer of the queue.
     - Cold-start run streaming misses over many ranges with hits interleaved.
       Every tag is answered, and hits continue during walks.
     - open
   * - 5
     - A ring read. The header arrives at ring edge h, but the core's value
       reaches the output register only at h+4, so data words 0 to 2 leave
       unchanged and every read, of ``INV_STATUS`` too, is wrong.
     - high
     - Split reads. A read frame starts a fetch and returns the node's previous
       fetch with a valid flag. A busy crossing marks the frame not accepted.
     - Ring test that writes and reads back every register, including a read
       directly behind a write.
     - open
   * - 6
     - A walk that has read a level-1 pointer is poisoned, and completion is
       posted three cycles later. The old level-2 table is then used, and the
       walk returns a translation that no version of the table held. Older hits
       in the queue also leave after completion.
     - high
     - A poisoned walk discards its outstanding read and restarts from the
       root. Completion waits for every read outstanding at entry and every
       response reserved before entry.
     - Murphi message and pipeline models (no response after completion uses an
       older read). Run that rewrites the table and invalidates during walks,
       checking every later response against the new table.
     - open
   * - 7
     - ``TABLE_BASE`` is written while a walker fetches a root from the old
       base. The root arrives before the invalidation enters R2 and is
       installed after the flush.
     - high
     - The register write, root flush, walk-cache clear and poisoning take
       place at the edge where the invalidation enters R2. A flush wins over an
       install at the same edge.
     - Murphi pipeline model. Run writing ``TABLE_BASE`` and window registers
       during root reads.
     - open
   * - 8
     - ``rst_n`` is pulsed with a table read outstanding. After the reset, a
       new walk on the same walker number takes the old response as its own and
       fills a wrong range.
     - high
     - ``rst_n`` also resets the responder's end of the table port. The block
       drops a response addressed to an idle walker.
     - Core reset in mid-traffic with reads outstanding. Run that sends a
       response to an idle walker.
     - open
   * - 9
     - The ready outputs come from registers behind a two-stage reset
       synchronizer, so ``req_ready`` is still 1 at the first edge at which the
       logic is in reset, and a request is accepted and lost.
     - high
     - The ready and valid registers are cleared ahead of the logic, and the
       specification gives the exact edges. The three-stage synchronizer of
       case 19 replaces the clear from the first stage.
     - Each reset run asserts that no port transfers at an edge at which the
       logic behind it is in reset, and tests an access in the first cycle
       after each reset.
     - open
   * - 10
     - A core reset shorter than a ring cycle clears the core's acknowledge
       toggle but not the ring side's request toggle, and the held write (a
       window register) is performed again after the reset.
     - high
     - Reset handshake across the crossing. The side that was reset waits until
       the other side has cleared its toggle and dropped its held access.
     - Runs with short and long core resets and with a ring reset alone, each
       during ring accesses, with the registers read back afterwards.
     - open
   * - 11
     - The walk-cache SRAMs are 42 um tall, but the northern third of a 113 um
       core is 37.7 um, so they overlap the strip of bank 3.
     - high
     - North band of about 48 um and bank strips of about 16 um.
     - First floorplan run, with legal macro placement checked in CI, and the
       layout picture.
     - open
   * - 12
     - The nine SRAMs alone draw 1.4 W/mm2. With one feed point per bump, a
       comparable ASAP7 grid reads 2.7% against the 2% limit.
     - high
     - Pads fed as their footprints, M7 straps, 1.6 um M8 and M9 straps and
       finer straps over the SRAMs. The drop is estimated in the specification.
     - Drop estimate in the specification (1.5%). Sign-off drop check in the
       first full run.
     - open
   * - 13
     - The sizing rule picks ``ENTRIES`` = 28 (49,600 cells). The outline then
       gives 52.6% utilization, and the chains exceed 700 flops.
     - medium
     - Outline and chain lengths are derived again from the synthesized count
       at RTL freeze.
     - First synthesis count in the run records. Floorplan and scan check in
       CI.
     - open
   * - 14
     - R6 as first drawn put the SEC-DED decode and a 24-bit addition in
       series, about 1,060 ps at RVT before wiring.
     - medium
     - The syndrome moves into R5, and the offset is computed before R6.
     - Placed timing at the slow corner in the run record of the trial netlist.
     - open
   * - 15
     - One ICGx1 driving the 53 data flops of an entry (about 25 fF) gives a
       clock slew far above the 60 ps limit.
     - low
     - The clock tree is built below each gate.
     - Clock slew in the sign-off clock check after the first clock tree.
     - open

2 Second review
===============

The corrected architecture was reviewed again in the same way. The six cases
found are listed below. Each fix is part of the specification, and each case
waits for its test.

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
     - Murphi pipeline model. Run that grants invalidations while fills are
       waiting and checks that no stale translation is returned after
       completion.
     - fixed in the specification, test pending
   * - 17
     - An explicit invalidation leaves the cached root in place. The fabric
       manager builds a new tree, rewrites the root entry of window 3 in pooled
       memory and invalidates window 3 over its full range, but roots are
       flushed only on register writes, so walks continue in the old tree.
     - high
     - At the edge where any invalidation enters R2, the cached root of the
       named window, or every root for all windows, is flushed.
     - Run that replaces a window's tree by rewriting its root entry and
       invalidating the window, checking later responses against the new tree.
       Murphi message model.
     - fixed in the specification, test pending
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
     - Directed runs with length 0, a length above the region and requests
       beyond the length, checked against the reference model.
     - fixed in the specification, test pending
   * - 19
     - The port registers read the metastable first stage of the reset
       synchronizer, so a request can be lost. Even without metastability,
       stage 1 releases the ports one edge before the logic.
     - high
     - Three stages. The logic is reset from stage 3, the port registers are
       cleared while stage 2 or stage 3 is low, and only stage 2 reads stage 1.
     - Reset runs offering a request at every edge around assertion and
       release. Four-state simulation after reset.
     - fixed in the specification, test pending
   * - 20
     - Repeated invalidations restart every walk, so misses never finish and
       the request port blocks. A table read takes 400 ns, a three-level walk
       1,200 ns, and one invalidation arrives every 1,000 ns.
     - high
     - The next invalidation, one started by a register write included, is held
       with its status busy until every walk poisoned by the previous one has
       ended.
     - Run with a 400 ns table latency, three-level walks and an invalidation
       every 1,000 ns. Every miss is answered, and ``INV_STATUS.busy`` is
       checked.
     - fixed in the specification, test pending
   * - 21
     - A ring reset in mid-frame leaves this node and those downstream
       misaligned, because a frame has no start mark or gap. A data word taken
       as a header can perform a false write of ``TABLE_BASE``.
     - high
     - Each frame's words are sent on consecutive cycles with at least one idle
       cycle between frames. After a reset a node waits for an idle cycle
       before it takes a header, and a frame cut short is discarded.
     - Ring test with ring resets in mid-frame and data words shaped as
       headers, with the registers read back afterwards.
     - fixed in the specification, test pending
