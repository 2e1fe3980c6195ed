=========================
Kyneton-RTW specification
=========================

1 Overview
==========

Kyneton-RTW translates host line addresses into device addresses for one host
port of a CXL 2.0 memory-pooling switch. The switch has 16 host ports, each x8
at 32 GT/s, and holds one copy of the block for each port. The block,
``kyneton_rtw``, is one flat ASAP7 macro clocked at 900 MHz (1,111 ps), with
about 50,000 cells and nine SRAMs.

A request carries a 46-bit line address, a 4-bit window ID, a 10-bit tag and a
read or write flag. It probes four range-cache banks in parallel, and each
entry of a bank maps an inclusive range of one window to a device and a device
base. A hit returns the device address seven cycles after the request is
accepted, and a new lookup can be accepted in each cycle, which gives 900 M
lookups per second. This is above the request rate of a loaded x8 port. A miss
is parked in the pending buffer and resolved by one of eight table walkers,
which read a radix table of up to three levels in pooled memory over the table
port and fill the leaf they find into the range cache. The fabric manager
programs the block and invalidates ranges over a 16-bit register ring that runs
on a separate 100 MHz clock.

The block is implemented flat. It is already one partition of the switch, and
its critical paths would otherwise cross partition boundaries. These are the
broadcast of the request address to all comparators of the four banks and the
collapse of the match vectors into a payload SRAM read. Logical hierarchy is
kept through synthesis so that the floorplan can group each bank.

Range bounds are kept in units of 256 MB. The unit address of a request is
``ua = req_addr[45:22]`` (24 bits), and ``req_addr[21:0]`` is the line offset
inside the unit.

2 Interfaces
============

The ports fall into six groups, named by their prefix. The groups are
listed below. A budget is the external input or output delay, counted from the
mean clock arrival at the registers.

=================  ==============================  ===============  ============  =============
Group              Ports                           Edge (base)      Clock         Budget
=================  ==============================  ===============  ============  =============
Request            ``req_*`` (``req_ready`` out)   west             ``clk``       445 ps
Response           ``resp_*`` (``resp_ready`` in)  east, southern   ``clk``       500 ps
                                                   two thirds
Table port         ``tbl_*``                       north, eastern   ``clk``       555 ps
                                                   half
Ring               ``ring_in_*``, ``ring_out_*``   south            ``ring_clk``  4 ns
Clocks and resets  ``clk``, ``rst_n``,             south            none          asynchronous
                   ``ring_clk``, ``ring_rst_n``
Scan               ``scan_*``                      south            both          4 ns in shift
=================  ==============================  ===============  ============  =============

Every output is driven from a register. Every input is captured in a register at
its pin, except ``resp_ready`` and ``tbl_req_ready``. Each of these two ready
inputs advances the output stage it controls (the response queue head and the
table request register) in the same cycle, because a valid/ready transfer
completes on the edge where both are high. ``req_valid`` is captured at its pin,
and also reaches the response-slot count and the ``req_ready`` register in the
same cycle, so that a request accepted at an edge is counted in the next
``req_ready`` (section 4.2). No path runs from an input pin to an
output pin. All ports are specified with a ``BUFx2_ASAP7_75t_R`` driver and a 5
fF load. The ports, registers and ordering rules are specified in full in the
Kyneton-RTW interface specification.

Revision B's table port is not registered at its pins. Its pins move to the
northern third of the east edge (section 18), and its registers stay in the
north-east corner. On run 9's trial the table-port pins lay 44.9 to 126.7 um
(median 76.7 um) from the first logic beyond their buffers, against 13.5 to
108.7 um (median 32.5 um) at the base's pin places, measured along x and y.

Because the request and response registers sit at their pins, the time left
inside the block for a port path is the period less the budget, the setup
uncertainty and a clock term. For an input, the clock term is the late
arrival at the reference register of the budget (the mean arrival) less the
early arrival at the capturing register. For an output, it is the late
arrival at the launching register less the arrival at the reference. It holds
the 5% OCV derate and the port register's offset from the mean arrival. The
table below gives it from the worst setup path of each group on run 9 at SS,
with sign-off's extraction (``make revb-measure``).

=====================  ==========  =========  ===========  ==========  ==============
Path                   Revision    Budget     Uncertainty  Clock term  Inside block
=====================  ==========  =========  ===========  ==========  ==============
Request input          base        445 ps     33 ps        40.9 ps     592.1 ps
Response output        base        500 ps     33 ps        5.3 ps      572.7 ps
Table-port input       base        555 ps     33 ps        41.1 ps     481.9 ps
Table-port output      base        555 ps     33 ps        -6.0 ps     529.0 ps
Request input          B           555 ps     33 ps        40.9 ps     482.1 ps
Response output        B           600 ps     33 ps        5.3 ps      472.7 ps
=====================  ==========  =========  ===========  ==========  ==============

At the limits of section 14 (350 ps of insertion delay, derated by 5% on each
of the two clock paths), the derates alone can take up to 35 ps, which would
leave a revision B response output 443 ps before its register's offset from
the mean arrival. A pin-to-register path through a port buffer takes well
under that, so revision B needs no logic change.

3 Clocks, modes and resets
==========================

3.1 Clocks and modes
--------------------

The block has two clocks with no relation between them. Their periods in the two
modes are given below.

============  ===========  ==========  ===========================================
Clock         ``func``     ``shift``   Domain
============  ===========  ==========  ===========================================
``clk``       1.111 ns     10 ns       everything but the ring node
``ring_clk``  10 ns        10 ns       ring node and the ring side of the crossing
============  ===========  ==========  ===========================================

The setup uncertainty is 33 ps and the hold uncertainty 10 ps in both modes. In
mode ``func``, ``scan_en`` and ``scan_mode`` are 0. In mode ``shift`` both are
1. The two domains meet only in the register crossing of the ring node and in
the synchronizers that carry each domain's reset state to the other.

3.2 Reset synchronizers
-----------------------

ASAP7 has no scan flop with an asynchronous reset, so every flop has a
synchronous reset or none. Only control state is reset (valid bits, state
machines, pointers, credits). Entry fields and data paths are not. ``rst_n`` and
``ring_rst_n`` are asynchronous and active low. Each is taken through a
three-stage synchronizer in its domain (``s1 <= rst_n``, ``s2 <= s1``,
``s3 <= s2``), and only stage 2 reads stage 1, so a metastable first stage
reaches neither the logic nor a port register. The domain's logic is in reset at
every edge at which it samples stage 3 low. The port registers (``req_ready``,
``resp_valid``, ``tbl_req_valid`` and ``tbl_resp_ready`` in the core,
``ring_out_valid`` in the ring node) are forced to 0 at every edge at which they
sample stage 2 or stage 3 low. With ``scan_mode`` = 1 the synchronizer is
bypassed, and the logic and the port registers follow the pin directly.

Let k be the first edge at which stage 1 samples the reset pin low, and j the
first edge at which it samples it high again. The table below gives the edges at
which the ready and valid outputs fall and rise, and the edges at which the
logic is in reset. An output value "after edge n" is the value that the far side
samples at edge n+1.

=========================================  ===========================================
Event                                      Edge
=========================================  ===========================================
Last edge at which a transfer can occur    k+2 (ready and valid are still 1 after k+1)
Ready and valid outputs forced to 0        after edges k+2 to j+2
Logic in reset                             edges k+3 to j+2
Logic runs normally again                  from edge j+3
``req_ready``, ``tbl_resp_ready`` rise     after edge j+3
First possible transfer                    edge j+4
=========================================  ===========================================

The logic therefore processes a transfer at edge k+2 normally, and loses it at
edge k+3 with the rest of its state. No port can take part in a
transfer at an edge at which the logic behind it is in reset, and the first
transfer after a reset meets logic that has already run for one edge. The logic
is reset at as many edges as stage 1 sampled the pin low. ``resp_valid`` and
``tbl_req_valid`` rise only when there is something to send, at the earliest
after edge j+3. The ring domain follows the same table on ``ring_clk``
edges, with ``ring_out_valid`` as its port register. Ring input words sampled at
edges k+2 to j+2 are dropped.

3.3 Core reset alone
--------------------

A reset on ``rst_n`` alone clears the range-cache valid bits, the walk-cache and
root-cache valid bits, the pending-buffer pointers, the walkers, the response
queue, the pipeline valid bits and credits, the invalidation control, the
configuration registers (``TABLE_BASE`` = 0, all windows disabled, counters 0,
error injection 0) and the core side of the crossing. Requests in flight are
dropped without a response. Table reads in flight are abandoned, and the
responder of the table port must drop them too (section 7.5). The ring node
keeps forwarding frames. A frame addressed to this block leaves marked as not
accepted from the time the ring side sees the core reset until the crossing's
reset handshake has completed (section 3.5).

3.4 Ring reset alone
--------------------

A reset on ``ring_rst_n`` alone clears the ring node and the ring side of the
crossing. ``ring_out_valid`` is 0 and ring input is dropped over the edges given
in section 3.2, so a frame passing through the node is cut short and the nodes
downstream discard it. After the reset the node accepts a header only after it
has seen an idle ring cycle, and drops every word that arrives before it
(section 10.1). The core keeps translating. An access held by the
core side of the crossing and not yet performed is dropped through the reset
handshake. An access that the core had already performed stays performed, and
the fabric manager reads back the registers it last wrote before it relies on
them.

A ``TABLE_BASE`` or ``WINDOW[w]`` write starts its invalidation while the write
is still held in the crossing without an acknowledge. The register is written
from the crossing's held data at the entry edge of that invalidation (section
9.2). If a ring reset abandons the write before the entry edge, the register is
not written, but the invalidation, which has already started, still runs and
completes. A write that is still waiting for an earlier
invalidation to end (section 9.6) has started nothing and is dropped.

3.5 Register crossing and reset handshake
-----------------------------------------

A register access crosses between the domains by a four-phase handshake on two
levels. The ring side holds the write flag, the address and the data stable and
raises ``request``. The core performs the access, holds any read data and
raises ``acknowledge``. The ring side takes the result and lowers ``request``,
and the core then lowers ``acknowledge``. Both levels are 0 between accesses.

Each side also has a hold flop, which is set by its own reset. While the hold
flop of either side is set or seen, both halves of the crossing are kept
cleared, and frames addressed to this block are refused. The other side echoes
the hold back once it has lowered its level and dropped any held access,
and the side that was reset clears its hold flop when it sees the echo.
``request``, ``acknowledge`` and the hold and echo of each side cross through
two-flop synchronizers, six in all.

Levels that return to 0 are used instead of toggles because a reset can then
only force a signal to its idle value. A toggle cleared by a reset could look
like a new request or a new acknowledge to the other side. With the hold and
its echo, a handshake cannot complete against a side that has been reset, and an
access is performed at most once. A core reset shorter than one ring cycle is
handled in the same way.

4 Lookup pipeline
=================

4.1 Ranks
---------

The pipeline has seven register ranks. A request accepted at edge 0 is sampled
at the response pins at edge 7. The ranks and the work done before each rank's
edge are listed below.

======  ======  ====================  ====================================================
Rank    Edge    Place                 Work before the edge
======  ======  ====================  ====================================================
R1      0       west pins             request captured (``req_valid`` and ``req_ready``)
R2      1       west end of each      operation select (a lookup from R1 or a granted
                bank                  operation), operand copy for each bank
R3      2       entries               window compare, ``base <= a`` and ``b <= limit``,
                                      match flop for each entry
R4      3       east end of each      match vector to index, matched base, payload SRAM
                bank                  address and write registered into the macro. Fills
                                      and invalidations write entry flops at this edge.
R5      4       SRAM column           SRAM read, bank select, SEC-DED syndrome, hit or
                                      miss, offset ``ua - base``
R6      5       response datapath     SEC-DED correction, permission check, device address
                                      ``device base + offset``. Misses are written to the
                                      pending buffer.
R7      6       east pins             response queue entry, whose head drives the pins
======  ======  ====================  ====================================================

The SRAM read in R5 takes an estimated 218 ps, from the macro's typical-only
view, or 240 ps with the 10% derate that applies to a typical-only instance.
This leaves about 840 ps of the 1,078 ps cycle for bank select, syndrome and
offset. The syndrome and the subtraction sit in R5 so that R6 holds only the
correction, the permission check and one 24-bit addition.

4.2 Operations and grants
-------------------------

Five kinds of operation share the pipeline: a lookup of a new request, a replay
of a parked miss, a fill from a walker, a response-only operation for a walk
that ends in a fault, and an invalidation. Operations other than lookups take
priority over new requests. Such an operation is granted at edge g, passes three
grant stages and enters R2 at edge g+3. At most one operation is granted at each
edge, with the priority invalidation, fill, response-only, replay. A fill or an
invalidation also claims slot g+4, which is left empty so that no lookup
compares against entries that the operation is still rewriting at R4.

An operation is granted at edge g only when all of its conditions in the table
below hold.

===============================================  ======  ======  =============  ============
Condition                                        Replay  Fill    Response-only  Invalidation
===============================================  ======  ======  =============  ============
No earlier grant claims slot g+3                 yes     yes     yes            yes
A response-queue slot is free (reserved at g)    yes     yes     yes            no
No invalidation is granted and not yet in R2     yes     yes     yes            no
The leaf passed the length check (section 7.4)   no      yes     no             no
===============================================  ======  ======  =============  ============

A request is accepted only when three conditions hold. A response-queue slot
must be free for it, and one more slot must stay free for a replay, fill or
response-only operation that is presented to the grant at the same edge, because
its grant needs one free slot. Otherwise a lookup and an operation could both
take the last free slot at one edge and overflow the queue. The pending buffer
must have room for all lookups in flight, that is, the pending count plus the
lookups in R1 to R6 plus one must be at most 128. The acceptance slot must not
be claimed by a granted operation. The ``req_ready`` register is computed from
these conditions one edge ahead, counting a request accepted at that edge, and it is also forced to 0 by the reset
synchronizer (section 3.2).

The grant timing of a fill granted at edge g is shown below. The other kinds
differ only in that they claim no empty slot, so that acceptance at edge g+3 is
not blocked for them.

======  =========================  ==========================================
Edge    Fill                       Request port
======  =========================  ==========================================
g       granted, response slot     ``req_ready`` register cleared at g+1
        reserved                   (no acceptance at g+2)
g+1     grant stage 2              ``req_ready`` register cleared at g+2
                                   (no acceptance at g+3)
g+2     grant stage 3              acceptance possible again at g+4
g+3     enters R2                  no request in R2
g+4     empty slot in R2           no request in R2
g+5     writes entry flops and     request accepted at g+4 enters R2
        SRAM word (R4)
======  =========================  ==========================================

A request in R1 therefore always moves to R2 on the next edge. The pipeline
does not stall, no stall signal fans out across it, and each hit takes seven
cycles.

4.3 Response queue
------------------

Responses leave through a queue of ten entries, and R6 is its only writer. Every
operation that can produce a response reserves a slot: a lookup when it is
accepted, and a replay, fill or response-only operation when it is granted. A
lookup or replay that misses frees its slot at R6. A fill produces its walk's
response at R6, as a hit does. A response frees its slot when it is transferred.
Responses therefore leave in the order in which their operations entered R2.

A slot taken by a hit at acceptance edge 0 is freed by the transfer at edge 7,
and the ``req_ready`` register sees it free at edge 8, in time for an acceptance
at edge 9. One lookup thus holds a slot over nine acceptance edges. Nine slots
sustain one lookup per cycle, and the tenth is the slot kept free for a grant
(section 4.2). With one slot fewer the rate would fall to 889 lookups per 1,000
cycles.

4.4 Latency and throughput
--------------------------

A hit accepted at edge 0 is transferred at edge 7 when the queue is empty and
``resp_ready`` is 1. The hit latency is thus seven cycles (7.8 ns). With
back-to-back hits and ``resp_ready`` held at 1, one request is accepted at each
edge. Each replay or response-only operation takes one acceptance slot from the
request port, and each fill or invalidation takes two. The testbench reports the
rate as ``FIGURE hit_lookups_per_kcycle`` (1,000 is required) and the longest
hit latency as ``FIGURE hit_latency_cycles`` (at most 7 is required).

5 Range cache
=============

5.1 Entries
-----------

Each bank holds ``ENTRIES`` = 16 entries, chosen in the accepted range of 16 to
28 by the rule of section 16. An entry holds a valid bit, ``window[3:0]``,
``base[23:0]`` and ``limit[23:0]`` in flops. Base and limit are inclusive unit
addresses. The entry index is the address of its payload word in the bank's
32x46 SRAM.

Each entry has two magnitude comparators, ``base <= a`` and ``b <= limit``. A
lookup broadcasts its unit address as both ``a`` and ``b``. A fill or an
invalidation broadcasts its limit as ``a`` and its base as ``b``, which
gives range overlap (``entry.base <= op.limit`` and ``op.base <= entry.limit``)
with the same comparators. The window is compared for lookups and fills. An
invalidation of all windows ignores it.

5.2 Fill placement
------------------

Fills choose a bank round robin, with one pointer for the four banks. In all
four banks, the entries of the fill's window that overlap the filled range are
cleared. In the chosen bank the victim is the overlapping entry with the lowest
index, else the free entry with the lowest index, else the entry named by the
bank's round-robin pointer, which then advances. Both pointers are 0 after a
core reset. The victim's flops and its
payload word are written at R4. Because a fill first removes every overlapping
entry of its window, no two valid entries of one window overlap, and a lookup
hits at most one entry. The fill answers its request at R6 from the payload
it carries, with the same permission check and address computation as a hit.

5.3 Payload word
----------------

The payload word of an entry is held in the bank's 32x46 SRAM at the entry's
index. Its fields are listed below.

=======  =============================================
Bits     Field
=======  =============================================
7:0      device ID
31:8     device base, in units
32       read permission
33       write permission
40:34    check bits ``c[6:0]``
45:41    written 0, not checked
=======  =============================================

The device address of a hit is
``resp_addr = {device_base + (ua - entry.base), req_addr[21:0]}``, with the
upper field computed modulo 2^24. A read needs bit 32 and a write
(``req_write`` = 1) needs bit 33, or the response carries fault 4.

5.4 SEC-DED code
----------------

The code is an extended Hamming code over the 34 data bits ``d[33:0]`` (payload
bits 33:0) with seven check bits. Each data bit ``d[i]`` is given a 6-bit
position code ``p(i)``, the i-th integer in increasing order from 3 upward that
is not a power of two. The positions are listed below.

======================  ====================
Data bits               Positions ``p(i)``
======================  ====================
``d[0]`` to ``d[3]``    3, 5, 6, 7
``d[4]`` to ``d[10]``   9 to 15
``d[11]`` to ``d[25]``  17 to 31
``d[26]`` to ``d[33]``  33 to 40
======================  ====================

Check bit ``c[j]`` (j = 0 to 5) is the XOR of every ``d[i]`` whose ``p(i)`` has
bit j set. ``c[6]`` is the XOR of all data bits and of ``c[0]`` to ``c[5]``.

On a read the syndrome ``s[5:0]`` is the recomputed ``c[5:0]`` XOR the stored
``c[5:0]``, and the parity error ``pe`` is the XOR of all 41 stored bits. The
word is decoded as listed below.

==================================  ======  ==========================================
Syndrome                            ``pe``  Result
==================================  ======  ==========================================
0                                   0       clean
``p(i)`` for some i                 1       correctable, ``d[i]`` is flipped
0 or a power of two                 1       correctable, a check bit is in error and
                                            the data are correct
any nonzero value                   0       uncorrectable
41 to 63                            1       uncorrectable
==================================  ======  ==========================================

A correctable error is corrected, counted in ``CORR_COUNT``, and the response is
normal. An uncorrectable error returns fault 6, is counted in ``UNCORR_COUNT``,
and clears the entry's valid bit. The valid bit is cleared at edge a+6 for a
hit accepted at edge a, so lookups and replays that enter R2 up to edge a+5
still hit the entry, return fault 6 and are counted. This is safe because
removing a cache entry only causes a miss. An
uncorrectable error takes precedence over the permission check. Only hits are
checked and counted. Fills answer from the payload they carry.

Errors are injected through ``ERR_INJECT``. Bit 0 flips data bit 0 of the next
fill's SRAM word, and bit 1 flips data bits 0 and 1. The bits are cleared by
that fill's SRAM write. The fill's response is computed from the true payload,
and the next lookup that hits the entry sees the error.

6 Fault codes
=============

``resp_fault`` carries one of the codes below. With a nonzero code,
``resp_addr`` and ``resp_device`` are 0.

=====  ==================================================================
Code   Meaning
=====  ==================================================================
0      none
1      window disabled
2      address beyond the tree size
3      no translation (invalid entry, bad root, bad leaf length, request
       outside the leaf, tree too deep)
4      permission (read without R, write without W)
5      table read error (``tbl_resp_error`` on any read of the walk)
6      payload uncorrectable (double-bit error on a hit)
=====  ==================================================================

7 Misses and table walks
========================

7.1 Pending buffer and replay
-----------------------------

A lookup that misses is written at R6 into the pending buffer, a 128x64
two-port register file used as a FIFO of 61-bit requests (``write``, ``tag``,
``window``, ``addr``). When a walker is free it takes the oldest miss and
replays it through the pipeline first, because an earlier fill may already
cover it. A replay that hits is answered there. A replay that misses starts the
walk, with the walker still holding the request, and is not written to the
pending buffer again. A walk ends in a fill, which answers its request, or in a
fault, which is answered by a response-only operation.

7.2 Root entry
--------------

A walk follows the reference document "MMU: Implement reading of the process
table" (Microwatt), in its process-table read (states ``PROC_TBL_READ`` and
``PROC_TBL_WAIT``), adapted to units. ``TABLE_BASE`` holds the byte address of
the root table, and each window register holds an enable bit and a 16-bit root
index. The walk of a request in window w proceeds as follows.

1. If window w is disabled, the walk ends with fault 1.
2. The root entry is taken from the root cache, or read at
   ``TABLE_BASE + 8 * root_index`` (``tbl_req_addr = TABLE_BASE[51:3] + root_index``,
   the sum taken modulo 2^49). A read error ends the walk with fault 5. A root
   with bit 63 = 0, bits 55:52 nonzero or m = 0 ends the walk with fault 3.
3. If any unit-address bit at or above the tree size s is set (``ua >> s`` /= 0),
   the walk ends with fault 2.
4. Levels 1 to 3 are walked as in section 7.3.

The root entry holds the fields below, placed as in the reference.

==============  ====================================================================
Bits            Field
==============  ====================================================================
63              valid (0 gives fault 3)
62:61, 7:5      tree size ``s = {root[62:61], root[7:5]}``, in unit-address bits
                (0 to 31, values above 24 taken as 24)
55:52           must be 0 (else fault 3)
51:8            top-level table base, byte address bits 51:8 (256-byte aligned)
4:0             top-level index width ``m`` (0 gives fault 3, as the reference's
                RPDS = 0 disables the walk; ``m > s`` is checked at level 1,
                section 7.3, after step 3)
==============  ====================================================================

A root that passes step 2 is installed in the root cache unless the walker has
been poisoned (section 9.3), and any other is read again by the next walk. The reference carries the table base in bits 55:8. Here the base
is limited to bits 51:8, because the table port addresses 52-bit byte addresses,
and bits 55:52 must be 0.

7.3 Level indexing and table entries
------------------------------------

The walk keeps a count r of the unit-address bits not yet consumed, starting at
``r = s``. The first level uses the root's table base and width ``m``, and each
later level uses the base and width of the non-leaf entry above it. At a level
with table base B and index width w, the steps below are taken.

1. If w = 0 or w > r, the walk ends with fault 3.
2. The index is ``ua[r-1 : r-w]``, and r becomes r - w.
3. The walk cache is probed with the key (window, level, prefix), where the
   prefix is ``ua`` with its low r bits cleared (section 8). A hit supplies the
   non-leaf entry without a table read.
4. Otherwise the entry is read at byte address ``B + 8 * index``
   (``tbl_req_addr = B[51:3] + index``, the sum taken modulo 2^49). A read error ends the walk with
   fault 5.

Table entries are 64 bits wide, and bit 63 is the most significant bit of the
word on ``tbl_resp_data``. A non-leaf entry holds the fields below.

=======  ==========================================================
Bits     Field
=======  ==========================================================
63       valid (0 gives fault 3)
62       leaf, 0
51:8     next-level table base, byte address bits 51:8
4:0      next-level index width
=======  ==========================================================

A leaf holds the fields below.

=======  ==========================================================
Bits     Field
=======  ==========================================================
63       valid (0 gives fault 3)
62       leaf, 1
61       write permission
60       read permission
55:32    device base, in units
31:8     length, in units
7:0      device ID
=======  ==========================================================

Bits not listed are ignored. A non-leaf entry read from the table is written
into the walk cache with its key, unless the walker has been poisoned. A
non-leaf entry at level 3 ends the walk with fault 3. A leaf can stand at level
1, 2 or 3.

7.4 Leaf length rule
--------------------

A leaf found with r bits remaining stands for the aligned region that starts at
``ua`` with its low r bits cleared and spans 2^r units (r = 0 gives a region of
one unit). Its length must be nonzero and at most 2^r, and the requested unit
must lie inside it (``ua - region_start < length``). Otherwise the walk ends
with fault 3 and nothing is filled. A leaf that passes fills the range from
``region_start`` to ``region_start + length - 1`` in window w, with the leaf's
device ID, device base and permissions, and answers its request with device
address ``device_base + (ua - region_start)``.

For example, a level-1 leaf over a region of 16 units with length 10 answers a
request for unit 3 of the region and fills units 0 to 9. A request for unit 12
of the same region receives fault 3, and so does any request under a leaf of
length 20 in that region, because such a fill would cover units of the next
region.

7.5 Table port
--------------

The table port has one request register (``tbl_req_valid``, ``tbl_req_addr``,
``tbl_req_id``), loaded from the walkers round robin when it is empty or when it
transfers at the same edge. ``tbl_req_id`` names the walker, and the responder
may return responses in any order. Each walker has at most one read outstanding,
and each read is issued once. ``tbl_resp_ready`` is 1 whenever the core is out
of reset. A response is captured in a pin register. A response whose ID names a
walker that is not waiting for a read is dropped.

The table port cannot cancel a read. The block's ``rst_n`` must therefore also
reset the responder's end of the table port, which drops this port's outstanding
reads. Without this rule, a walker that starts a new walk after a reset could
take the response to a read issued before it as its own.

8 Walk cache and root cache
===========================

The walk cache keeps non-leaf entries in two ways of 256 sets. Each way has a
256x64 data SRAM, holding the entry, and a 256x32 tag SRAM. The valid bits (512)
are flops, so that the whole cache is cleared in one cycle. The key is the
window, the level and a 24-bit prefix, which is ``ua`` with the r bits not yet
consumed cleared. The index bits consumed up to and including the level thus
stay in their place in the unit address. The tag is ``{level[1:0],
window[3:0], prefix[23:0]}`` in bits 29:0, with bits 31:30 zero, and the set
index is ``prefix[7:0] ^ prefix[15:8] ^ prefix[23:16] ^ {window, level,
2'b00}``. A probe hits when a way is valid and its tag equals the key. An insert
takes the first invalid way of the set, else the way named by one global
round-robin bit. A clear sets all valid bits to 0 in one edge and wins over an
insert at the same edge. The walkers share one probe and insert port.

The consumed bits are kept in place rather than right-aligned because index
widths may differ between the subtrees of one window. Right-aligned keys of two
such subtrees can be equal, and the testbench run ``walk_key`` showed a level-2
probe hitting the entry of another subtree with that form of the key.

The root cache holds one entry for each of the 16 windows in flops (valid, tree
size, top-level width, top-level base). It is flushed for one window or for all
as described in section 9.2. A flush wins over a root install at the same
edge.

Both caches hold only entries read from the table, so a clear or a flush costs
only table reads. A walker that has been poisoned inserts nothing and installs
nothing, so neither cache can hold an entry read before the last invalidation.

9 Invalidation
==============

9.1 Operation
-------------

An invalidation names one window or all windows and an inclusive range of unit
addresses. It enters the pipeline as one operation, granted like a fill. Let e
be the edge at which it enters R2. At R4 (edge e+2) it clears the overlapping
entries in all four banks.

9.2 Entry edge
--------------

The actions below take place together at edge e.

* The walk-cache valid bits are cleared.
* Every busy walker is poisoned (section 9.3).
* The cached root of the named window is flushed, or all cached roots when the
  invalidation names all windows.
* An invalidation started by a ``TABLE_BASE`` or ``WINDOW[w]`` write writes
  that register from the data held in the crossing and acknowledges the access
  (section 3.4 gives the outcome when a ring reset abandons it).

A ``TABLE_BASE`` write starts an invalidation of all windows over the full
range, and a ``WINDOW[w]`` write starts an invalidation of window w over the
full range. Because the register changes at the edge of the flush and of the
poisoning, a root read from the old base or the old root index cannot be
installed after the flush. This follows the reference document "MMU: Implement
reading of the process table" (Microwatt), whose description states that a move
to the process table base or to the process ID clears the cached table entries
and the translation caches. Flushing the named window's root on an explicit
invalidation as well allows the fabric manager to replace a window's tree by
rewriting its root entry in pooled memory and invalidating the window.

9.3 Poisoning
-------------

A walker that is walking at edge e is poisoned. It discards the result of any
walk-cache probe that it has outstanding, issues nothing from data obtained
before edge e, drops a fill or response-only request that has not been granted,
and writes no range-cache, walk-cache or root entry from such data. It then
restarts its walk from the window check while still holding its request. A
walker with a table read outstanding at edge e, a read loaded into the table
request register at e included, first waits for that read's response and drops
it, and only then restarts. Table responses are matched by walker ID alone, and
a walker that restarted at once could take the old response as the answer to its
new read.

A walker that is taking a miss from the pending buffer, or has a replay in
flight, at edge e is marked poisoned as well. It holds the next invalidation
(section 9.6) until it is idle, but it is not restarted. Its replay completes
normally if it hits, because its response slot was reserved before e. If the
replay misses, the walk starts from the window check after e.

A walker becomes idle at the grant of its fill or response-only operation,
because the operation carries all its data. A walker is therefore busy in every
state between taking a miss and that grant.

9.4 Fill block
--------------

No fill is granted from the edge at which an invalidation is granted until the
edge at which it enters R2, inclusive. The block is applied to replays and
response-only operations as well, although ordering needs it only for fills
(section 17). Without the block, a fill granted two edges after an
invalidation would enter R2 behind it, write its entry at R4 after the
invalidation's clear, and restore a translation from the old table that later
lookups would hit. Fills granted before the invalidation go ahead of it in
order, and the invalidation clears them at its R4 if they overlap. A fill
request that is waiting at edge e belongs to a poisoned walker and is dropped.

9.5 Completion
--------------

An invalidation completes at the first edge at which the three conditions below
hold.

* Its operation has passed R4.
* Every table read outstanding at edge e (issued, waiting in the table request
  register, or loaded into it at edge e) has returned.
* Every response reserved before edge e (lookups accepted before e, operations
  granted before e, and entries already in the queue) has left the response port
  or has been freed by a miss.

No translation from the old table can leave the block after completion.
Completion sets ``INV_STATUS.done`` and adds one to the count of completed
invalidations.

9.6 Holding of the next invalidation
------------------------------------

A new invalidation (``INV_START``, ``TABLE_BASE`` or ``WINDOW[w]`` write) is
performed only when the previous one has completed and all walks that it
poisoned have ended. Until then the register write that would start it is not
performed. The crossing access stays held in the core without an acknowledge,
and ring frames addressed to this block leave marked as not accepted.
``INV_STATUS.busy`` stays 1 from the start until both conditions hold. A fabric
manager that polls ``INV_STATUS`` before each write that starts an invalidation
does not meet the hold.

The hold keeps misses moving under repeated invalidations. With a table read of
400 ns, a three-level walk takes 1,200 ns, and an invalidation every 1,000 ns
would otherwise restart each walk before it ends, so that no miss finishes and
the pending buffer fills until the request port blocks. With the hold, every
walk restarted by one invalidation ends before the next is performed.

10 Configuration ring
=====================

10.1 Frames
-----------

The ring node passes 16-bit words from ``ring_in`` to ``ring_out`` with one
cycle of delay. A frame is five words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` = 1 (a header and data bits 15:0, 31:16, 47:32 and 63:48),
followed by at least one idle cycle. The header fields are listed below.

=======  ==============================================================
Bits     Field
=======  ==============================================================
15:12    hop count
11       write (1) or read (0)
10       not accepted, set by the target
9        read data valid, set by the target of a read frame
8        0
7:0      register address
=======  ==============================================================

Each node forwards the header with the hop count decremented. The node that
receives it with hop count 1 is the target. A header that arrives with hop count
0 is forwarded with hop count 15 and not taken. A node accepts a header only
after it has seen an idle cycle since its reset ended and since the last frame
ended. A frame cut short (``ring_in_valid`` falling before the last data word)
is discarded without an access. A word that arrives while the node has not seen
the idle cycle is neither taken as a header nor forwarded (``ring_out_valid`` is
0 after its edge). The node cannot tell a header from a data word there, so a
data word cannot cause a false write, and no frame leaves with a hop count that
this node did not decrement. Such a frame is lost like a frame cut by a reset,
and the fabric manager sends it again.

10.2 Accesses and split reads
-----------------------------

Registers are 64 bits wide and live in the core domain. An access crosses to the
core and back by the handshake of section 3.5. The round trip takes about four
ring cycles, longer than the data words of a frame take to pass, so reads are
split. A write frame carries its data in the data words, and the write is handed
to the crossing after the last of them. A read frame starts a fetch of the
addressed register and carries out, in its data words, the value of this node's
previous fetch, with header bit 9 set when that fetch has completed and not yet
been returned. A read of a register therefore takes two read frames. A frame
that finds the crossing busy, the core in reset or a held invalidation leaves
with header bit 10 set and nothing done, and must be sent again.

10.3 Register map
-----------------

The registers are summarized below. Their fields are given in the Kyneton-RTW
interface specification, section 6.

==============  ===================  =======  ==================================================
Address         Register             Access   Use
==============  ===================  =======  ==================================================
0x00            ``TABLE_BASE``       RW       root table address. A write starts an invalidation
                                              of all windows
0x01 to 0x03    ``INV_WINDOW``,      RW       window, base and limit of the next invalidation
                ``INV_BASE``,
                ``INV_LIMIT``
0x04            ``INV_START``        WO       a write starts the invalidation
0x05            ``INV_STATUS``       RO       busy, done and count of completed invalidations
0x06            ``ERR_INJECT``       RW       payload error injection
0x08 to 0x0A    error counters       RO       correctable, uncorrectable, table read errors
0x10 to 0x1F    ``WINDOW[0..15]``    RW       enable and root index. A write starts an
                                              invalidation of that window
==============  ===================  =======  ==================================================

11 Memories
===========

Nine SRAMs are used, all ASAP7 fakeram views with typical-only timing. Each sits
behind a wrapper module. They are listed below.

=====================  ======================  =====  =============  ======
Use                    Macro                   Count  Size (um)      Ports
=====================  ======================  =====  =============  ======
Payload, one per bank  ``fakeram_32x46``       4      6.08 x 11.20   1RW
Pending buffer         ``fakeregfile_128x64``  1      8.36 x 33.60   1R1W
Walk-cache data        ``fakeram_256x64``      2      16.72 x 42.00  1RW
Walk-cache tags        ``fakeram7_256x32``     2      8.36 x 42.00   1RW
=====================  ======================  =====  =============  ======

Their signal and supply pins are all on one edge, on M4. The shipped models of
the register file and of some fakerams do not match their LEF, so the project
keeps its simulation models of all four macros. Each input pin of a macro
needs about 50 ps of hold margin at each corner, which takes about five delay
buffers in front of the pin.

12 Scan and clock gating
========================

Every flop is scanned. Synthesis maps to ``DFFHQNx1`` to ``DFFHQNx3``
(``DFFHQx4`` has no scan equivalent), and a flow script replaces them with
``SDFHx1`` family cells and stitches 16 chains by placement. Chains 0 to 14 are
on ``clk`` and are balanced to within one flop. Chain 15 is on ``ring_clk`` and
holds the ring domain. No chain ends on the first stage of a synchronizer. The
frozen RTL has 10,239 flops (section 16.1), 10,088 of them on ``clk``, and the
base adds 46 spare flops on ``clk`` (section 20.2), so chains 0 to 14 hold 675
or 676 flops each and shift in 6.76 us at 100 MHz, and chain 15 holds the 151
ring-domain flops.

Once the clock tree is built, the chains are cut again from one walk through
the clock leaves of their domain. The leaves are taken in vertical strips of
about 30 um, up and down, and the flops of each leaf in strips of their own.
A scan step inside one leaf has no skew to overcome, and on run 9's tree
every such step had at least 10 ps of hold slack at FF before repair. Chains
stitched by location join flops of different leaves at almost every step, and
hold repair put a buffer on about 7,200 scan inputs in runs 8 and 9. On run
9's tree, with placement parasitics, 5,265 scan inputs were below the 15 ps
hold margin in the order by location and 1,976 in the order by leaf. The walk
adds scan wire, about 42 mm against 17 mm, which the router takes on M2 and
M3 between neighbouring flops.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind a wrapper, with ``SE`` tied
to ``scan_en``, so gated registers shift too. There is one gate for the data
flops of each range-cache entry (the valid bit stays on the free clock), one for
the wide data registers of each walker, and one for each large configuration
register (``TABLE_BASE`` and each ``WINDOW``). The clock tree is built below
each gate, because one ICGx1 driving the 53 data flops of an entry (about 25 fF)
would give a clock slew far above the 60 ps limit. A gate whose registers lie
far apart after placement is cloned by the flow (section 14), and its clones
share its clock, enable and test enable.

13 Floorplan
============

13.1 Outline
------------

The die is a 3:2 rectangle at 50% utilization, derived from the synthesized
area of the frozen RTL (section 16) and fixed with it. The floorplan script
counts each flop at the size of its scan twin, so the cells need 8,955.4 um2
and the nine SRAMs 2,660.0 um2, which asks for a core of 23,231 um2. At 3:2
this is 124.45 um tall, which is rounded to 461 rows of 0.27 um (124.47 um).
The die adds four rows on every side and is 126.63 um tall, and its width of
189.972 um is 1.5 times that, rounded to the 0.054 um site.

==========================  ====================  =======================
Figure                      Die                   Core
==========================  ====================  =======================
Size (um)                   189.972 x 126.630     187.812 x 124.470
Area (um2)                  24,056                23,377
Aspect ratio                1.5002                1.5089
Cells and SRAMs over core   n/a                   49.7% (tap cells 0.4%)
==========================  ====================  =======================

13.2 Placement
--------------

The data flow west to east through the southern part of the core, and the miss
path occupies a band along the north edge. The band is about 48 um tall, the 42
um of the walk-cache SRAMs and about 6 um below them for routing, which leaves
65 um for four bank strips of about 16 um each. The regions are placed as listed
below.

=========================  ======================================================
Region                     Placement
=========================  ======================================================
Bank strips 0 to 3         horizontal strips about 16 um tall, stacked south of
                           the north band with bank 0 to the south, each running
                           from the request registers at the west edge to its
                           payload SRAM
Payload SRAMs              a column at the east end of the strips, one SRAM
                           (11.2 um tall) in each strip, pins facing west
Response datapath, queue   east of the SRAM column, with the queue at the east
                           pins
Walk-cache SRAMs           side by side along the north edge, west of the
                           centre, flush with the core edge
Pending buffer             beside the walk-cache SRAMs, flush with the north edge
Walkers, root cache,       north-east corner
table-port registers
Ring node, crossing        south-east, next to the ring pins
=========================  ======================================================

A channel of about 6 um is left in front of each SRAM pin edge for the hold
buffers of its inputs, and its first micrometre is kept free of cells. The
SRAM pins are 24 nm squares on M4, each a whole number of M4 pitches from the
first. Each SRAM is moved east by less than one M5 pitch (0.048 um), so that
its pins lie midway between two M5 tracks, and south by less than one M4
pitch (0.048 um), so that an M4 track runs through the centre of every pin.
Each pin is then reached along its own M4 track. With an M5 track across the
pins, the router reached every pin of the densest edge (the pending buffer's
208 pins at 0.144 um) by a via onto that one track and left some with no
path, and pins off the M4 tracks gave persistent spacing and short
violations where the wires met the macro's obstruction. The four walk-cache SRAMs (50.2 um of macro width) and
the pending buffer (8.4 um), each with its channel, take about 89 um of the band
from the west edge. The miss-path logic (about 15,000 cells, 2,250 um2) fills
the remaining 81 um of the band, which puts the band at about 57% utilization
and the bank strips at about 45%.

The response datapath and queue (about 6,000 cells, 900 um2 at 50%
utilization over the 65 um of the strips) need about 28 um of width, so the
payload SRAM column stands about 28 um from the east edge, with its 6 um channel
on its west side. The figures of this paragraph and the one above follow the
cell estimates of section 16. The floorplan script derives the band and the
column from the synthesized area instead: for the frozen RTL the north band is
58.32 um tall for 4,336 um2 of miss-path cells, each bank strip 16.54 um and
the response datapath 18.10 um wide.

13.3 Pins
---------

Request pins are on the west edge. Response pins take only the southern two
thirds of the east edge (84.4 um), next to the queue. Table-port pins take the
eastern half of the north edge (95.0 um), next to the table-port registers. Ring,
clock, reset and scan pins are on the south edge, with ``clk`` at its middle and
the ring pins near the ring node. The pin order is given in the Kyneton-RTW
integration notes.

13.4 Revision B provisions
--------------------------

The ECO that makes revision B is planned in section 18. Revision B moves the
table-port pins to the northern third of the east edge (42.2 um) and tightens
the request input budget to 555 ps and the response output budget to 600 ps.
The response pins already leave the northern third free, and the 124
table-port pins fit there on every sixth M4 track, 0.288 um apart over
35.4 um. The table-port registers stay in the north-east corner, so revision
B's table port is not registered at its pins (section 2). The request and
response registers sit at their pins, so the tighter budgets leave at least
472.7 ps inside the block (section 2) and need no logic change.

14 Clock tree
=============

The clock tree of ``clk`` must keep insertion delay at or below 350 ps and skew
at or below 80 ps, to balance with the neighbouring port blocks. ``clk`` enters
at the middle of the south edge, so the farthest sink, in the north-west corner,
is about 85 + 113 = 198 um away along the routes. ``ring_clk`` enters beside the
ring node and drives only the ring domain. The tree is built below each clock
gate.

The tree of ``clk`` is built in five steps:

1. Before the tree is built, each clock gate whose registers span more than
   80 um (width plus height of their bounding box) is cloned. Its registers
   are split among the clones by location (k-means), so that each clone drives
   one compact group. A walker's gate clocks 235 registers over about
   140 x 60 um and gets two clones. The SRAM clock pins are taken off the net.
2. Every clock gate and clone is made an ICGx3 (LVT). The RTL's ICGx1 (RVT)
   took 30 to 50 ps to drive the first buffer of its subtree, and the gated
   registers then arrived last. The tree builder builds the tree from BUFx12
   (LVT) with leaf clusters of up to 24 registers within 40 um, with clock
   wires estimated at M5's values. Leaves of 30 registers within 60 um gave
   62.5 ps of clock slew at TT on the far pins of one leaf in run 9, above
   the 60 ps limit.
3. The buffers that the clock port drives are moved to the core edge beside
   the port. The builder places them at the middle of their sinks, about
   50 um north, and the port's driver then takes about 100 ps to their
   outputs.
4. The builder pads branches with delay buffers to balance the gates' subtrees
   against the ungated tree, from its own estimate of their delay. The flow
   removes such a buffer from the path to the latest register while the
   latest arrival falls and the skew stays within 55 ps or does not grow.
5. Each SRAM gets its own BUFx24, hung on the ungated tree's leaf net nearest
   its clock pins or on the net above that leaf, either beside the net's
   driver or in the channel in front of the pins, whichever the timer finds
   nearest the median register arrival. Step 4 is then repeated with the SRAM
   pins included.

Insertion delay and skew are measured by the project's own script at the slow
corner, from the clock edge at the port through the SDC's BUFx2 driver to every
register and SRAM clock pin, with the SDC's 5% late derate.

The flow aims below the limits by the margins below. Each is derived from a
measured figure, and the run that gave it is named.

================  ==========  ================================================
Quantity          Flow aim    Reason
================  ==========  ================================================
Skew              55 ps       set at the tree (placement estimate). Skew grew
                              by 8.6 ps from that estimate to the routed tree
                              in run 9 and by 1.6 ps in run 11 (58.6 to 60.2
                              ps), and revision B hangs moved flops on
                              existing leaves, which takes up to one leaf's
                              spread of arrivals. The routed tree must stay at
                              or below 70 ps, 10 ps under the limit.
Insertion delay   350 ps      no margin of its own. Runs 9 and 11 lost 6.4
                              and 7.8 ps from the tree's estimate to the
                              routed tree.
Clock slew        60 ps       leaves of at most 24 registers within 40 um
                              (step 2). Run 11 read 57.0 ps at TT on the
                              far pins of a leaf of 24 registers over 33 x
                              20 um, 3 ps under the limit.
Hold              +15 ps      repair target at the tree and at global
                              routing, on estimates. Run 9 signed off at
                              +7.2 ps, run 11 at +4.1 ps (into a walk-cache
                              SRAM's data pin) and run 13 at +0.9 ps (from
                              ``scan_in[2]`` to its chain's first scan
                              input), so extraction took 8 to 14 ps. Hold is
                              therefore repaired once more after routing, on
                              the extraction, to the margins of section 14.1.
Setup             +40 ps      repair target at global routing. Run 9 went
                              from +38.9 ps there to +7.4 ps at sign-off, and
                              run 11 from +39.0 to +22.6 ps.
================  ==========  ================================================

14.1 Hold margins
-----------------

The hold slack that the block keeps is for the top level, which times the
block flat with its own clock tree. Port paths and internal paths need
margins of their own, and both are met on extracted parasitics at the slow
and the fast corner and in both modes.

The port budgets count from the mean clock arrival at the block's registers,
and the top level balances its tree to that mean (integration notes,
section 3). The block's sign-off times each port register at its own arrival
against the register that ``at_mean_arrival`` picks, so the spread of the
block's own leaves around the mean is already in its figures. What the
block cannot see is how far the top's registers lie from the mean at FF. The
figures below make up the port margin.

====================================  =======  ============================================
Item                                  At FF    Source
====================================  =======  ============================================
Top level balanced at SS, seen at FF  7.9 ps   The block's earliest and latest leaves scale
                                               by 0.602 and 0.629 from SS to FF (own clock
                                               check, run 16), so two branches that meet at
                                               SS part by up to 2.8% of the 286.1 ps mean,
                                               7.9 ps, at FF.
Reference register against the mean   0.0 ps   The register that ``at_mean_arrival`` picks
                                               lies 0.004 ps (SS) and 0.001 ps (FF) from
                                               the mean, run 16.
Sign-off's extraction against the     0.0 ps   ``make check-hold`` read the same worst hold
flow's                                         as sign-off, to 0.1 ps, in every port group
                                               and for internal paths, run 16.
====================================  =======  ============================================

The items add up to 7.9 ps, and the port margin is +10 ps at FF, with the
same figure at SS. Every path from an input port and to an output port must
keep it, in both modes and both revisions.

Internal paths do not cross the top's tree, but the top times them flat,
with the block's netlist and parasitics among its own. Sign-off's closing
notes for ASAP7 (section "asap7, at 20,000 cells and more") report hold
inside a block 4 to 6 ps worse in such flat timing than in the block alone,
on a top of 160,000 cells. The block has no top to measure this on, so the
upper figure stands: internal paths keep +6 ps, at both corners and in both
modes. For ports the top's flat timing replaces the budgets by its own
paths, and the port margin above is a margin on the budgets.

The tree and global routing repair on estimates, which extraction then cuts
by 6 to 14 ps: run 16 came out of detailed routing with 1.1 ps at FF on the
scan inputs and 4.1 ps on the request inputs. The hold stage (``make hold``,
``flow/hold.mk``) therefore repairs the routed and filled database once more,
on its own extraction. It times the functional SDC with ``scan_en`` left free
and with the reset pins' hold checks kept, so that mode ``shift`` is covered,
and with every port's minimum delay lowered by 5 ps, so that
``repair_timing -hold -hold_margin 10`` repairs port paths to +15 ps and
internal paths to +10 ps. The margins above the required figures are for the
nets that the repair changes, which it times with placement estimates. The
stage then routes the changed nets with the ECO stage's script
(``flow/scripts/eco_route.tcl``). ``make check-hold`` holds the final
database to the required margins, and fails on the same database with the
scan inputs' minimum input delay set 20 ps below their budget
(``make check-hold-fault``).

The stage first repairs slew on the same extraction (``repair_design`` with
a slew margin of 20%, ``HOLD_SLEW_MARGIN``, the margin of the global route's
repair), since the routed wires of a net with many pins can be much slower
than the global route's estimate. On run 17's base, with no such repair,
24 scan-enable pins of bank 0's entries read up to 0.348 ns at FF in
sign-off against the Liberty limit of 0.32 ns; their net (a BUFx10 driving
65 pins over 82 um of wire) had been repaired at global route to an
estimate under 256 ps, and the same pin read 0.308 ns on run 16's base. On
that extraction the repair added 18 buffers on 12 nets and left no input
pin above 288 ps, with the changed nets estimated. Its counts and the worst
input slew before and after are in the stage's summary.

14.2 Clock-wire rules
---------------------

The tree builder gives the nets of its tree non-default rules of its own
(``CTS_NDR_*``) that double the spacing on every layer. The router does not
hold that spacing on M1 and M2 at the clock nets' own pins, beside the
rails and the cells' own pins, and a router that loads such wires again
flags them. Once the tree is built, the clock-tree stage
(``flow/scripts/cts_repair.tcl``) therefore puts the project's own rule,
``krtw_clock``, on every net that the builder gave a rule (256 nets in the
build of release 1.2). It keeps each layer's width and has the spacing
below, so that detailed routing and every later ECO route under one rule.

==========  ============  ============
Layers      Own spacing   Rule spacing
==========  ============  ============
M1, M2      0.018 um      0.018 um
M3          0.018 um      0.036 um
M4, M5      0.024 um      0.048 um
M6, M7      0.032 um      0.064 um
==========  ============  ============

M1 and M2 at their own spacing are judged by sign-off's routing and DRC
checks.

The base's router can also pass an approach on M3 that a later router
clears by moving a clock wire. The repair stage after detailed routing
(``flow/scripts/route_repair.tcl``) therefore loads the routed base once
more under the rule and repairs what its router finds, clock wires
included, before a later stage holds them. Its step that lowers a rule's
M1 and M2 spacing while it runs changes nothing under ``krtw_clock``.

The ECO stage (``flow/scripts/eco_route.tcl``), which the hold stage and
revision B both use, keeps the shapes of every clock and rule net from
before routing. The router routes a clock net that it rips up under the
net's rule, so a moved clock wire is not a fault in itself. After routing
the stage measures the nets below against the rule wires on M3 to M7:

* every net that the stage routed or whose wire the router changed,
* every signal net with a shape within 1 um of a clock or rule wire's
  changed shapes,
* those changed clock and rule nets.

A net without a rule that lies nearer than a rule loses its wire and is
routed again, for up to three rounds, and the stage fails on any approach
nearer than a rule that is left (FLW-0962). Its report lists the changed
clock and rule wires (``clock_changed``) and every net measured
(``measured``). ``make check-clock-spacing`` measures the same nets on a
final database, and ``make check-clock-spacing-fault`` shows it failing on
a wire placed at the layer's own spacing beside a clock wire. A changed
clock wire reaches the tree's delays, which ``make check-clock-tree`` and
sign-off measure on the final database.

The runs that led to these rules are recorded in the run records "Run 15:
revision B by ECO on run 13's base" (sections 3 and 4), "Run 16: hold repair
after routing, and repeat builds" (sections 4 and 6) and "Run 17: the
release build, stopped at the base's hold stage" (sections 2 to 5).

15 Power grid
=============

15.1 Grid
---------

Signals use M1 to M7, and M8 and M9 carry only power. The grid is built from the
layers below, with VDD and VSS straps alternating on each layer. Over the SRAMs,
M5, M6 and M7 are laid at a finer pitch, because the payload SRAMs draw 3 mW
each from 68 um2. The effective sheet resistance of a strap layer for one rail
is the layer's sheet resistance times the pitch over the width. Sheet
resistances are the kit's extraction values rounded up, with M8 and M9 taken at
0.4 ohm per square.

=======  ==========  ============  =====================  ==========  ============
Layer    Direction   Width (um)    Pitch per rail (um)    ohm/sq      Effective
                                                                      ohm/sq
=======  ==========  ============  =====================  ==========  ============
M1, M2   horizontal  0.018         0.54 (rails)           0.56, 0.53  15 ohm/um
                                                                      (rail pair)
M5       vertical    0.12          5.4 (1.08 over SRAMs)  0.46        20.7 (4.1)
M6       horizontal  0.288 (0.8)   5.4 (2.7 over SRAMs)   0.38        7.1 (1.3)
M7       vertical    0.544 (0.8)   10.8 (2.7 over SRAMs)  0.40        7.9 (1.4)
M8       horizontal  1.6           5.4                    0.40        1.4
M9       vertical    1.6           5.4                    0.40        1.4
=======  ==========  ============  =====================  ==========  ============

The M8 and M9 straps form the block's supply pins. A 16 um pad of one rail
covers two or three of that rail's M9 straps over their full 16 um.

15.2 IR-drop estimate
---------------------

The static drop must stay at or below 2% of each rail, 12.6 mV at 0.63 V (SS).
This section estimates it before the grid is built. The figure is an estimate,
and it is replaced by the sign-off drop analysis of the built grid.

The nine SRAMs are counted at 3 mW each (27 mW) and the logic at 10 mW, its
lower bound. The 37 mW draw 58.7 mA from each rail, 1.93 W/mm2 over the 19,210
um2 core (the SRAMs alone 1.41 W/mm2). Each rail is fed from bumps on a 50 um
pitch, so one bump serves 2,500 um2. The worst bump cell is one that holds three
payload SRAMs (9 mW) with logic at the average density of 0.60 W/mm2 around
them, which gives 10.4 mW or 16.5 mA for each rail. An average cell carries 7.6
mA.

The drop is the sum of two terms. The first is the spreading drop in the M8 and
M9 mesh from the bump to the edge of its cell. The cell is taken as a disc of
radius b = 28.2 um with uniform load and fed over an inner radius a, which gives
``dV = R I / (2 pi) * (ln(b/a) - (1 - a^2/b^2) / 2)`` with R = 2.0 ohm per
square. A 16 um pad that feeds two straps over 16 x 8 um acts as a = 6 um. A
single feed point in a mesh of 8 um pitch acts as a = 0.2 x 8 = 1.6 um. The
second term is the drop through M7, M6, M5 and their vias to the densest load,
the payload SRAM (70 uA/um2), fed from M8 straps 8 um apart. Via resistances are
the kit's (8.2 ohm per V6 or V7 cut, 11.8 ohm per V4 or V5 cut), with 56 cuts at
each M7-M8 crossing, 6 at each M6-M7 crossing, 4 at each M5-M6 crossing and 1 at
each M4-M5 crossing. The terms are listed below, the local ones for the 4.8 mA
that one payload SRAM draws from each rail.

==================================================  ============  ==============
Term                                                Pad feed      One feed point
==================================================  ============  ==============
M8 and M9 spreading, worst cell (16.5 mA)           5.6 mV        12.4 mV
M7 and M5 from M8 to the SRAM                       0.75 mV       0.75 mV
V7 (2 crossings)                                    0.35 mV       0.35 mV
V6 (8 crossings)                                    0.81 mV       0.81 mV
V5 (20 crossings)                                   0.70 mV       0.70 mV
V4 to the SRAM's M4 pins (70 crossings)             0.80 mV       0.80 mV
M6 and M5 segments between crossings                0.53 mV       0.53 mV
Total                                               9.6 mV        16.4 mV
Share of 0.63 V                                     1.5%          2.6%
==================================================  ============  ==============

In logic away from the SRAMs, at three times the average logic density, the path
from M8 to the M1 rails adds only 0.9 mV, most of it in the single-cut stacks
from M5 down to M2. Each further 10 mW of logic adds about 0.75 mV to the
spreading term. The estimate agrees with a comparable ASAP7 grid that read 2.7%
with one feed point per bump and 1.3% with pad footprints at 1.6 W/mm2, which,
scaled to 1.93 W/mm2, give 3.3% and 1.6%. The limit is therefore met with pad
feeding, with about 3 mV of margin, and not with one feed point per bump. The
finer straps over the SRAMs are needed as well. At the 5.4 um pitch, only one M5
strap of each rail would cross a payload SRAM, and the V4 and V5 cuts alone
would drop about 11 mV.

The estimate was low. Sign-off of run 8, with the workload's power and each
SRAM counted at 3 mW, read 2.16% on VDD and 1.61% on VSS, the worst at the
payload SRAMs' pins, of which about 6 mV lay between the M7 straps and the
pins. Run 8's grid over the SRAMs had M5 at a 2.16 um pitch and M6 and M7
0.544 um wide at 2.7 and 5.4 um. The grid of the table above, from run 9 on,
widens it.

16 Size
=======

Before the RTL was written, the synthesized cells, without buffers and ties,
were estimated as listed below for ``ENTRIES`` = 24.

==================================================  ======  ======
Unit                                                Flops   Cells
==================================================  ======  ======
Range-cache banks (4 x 24 entries, match flops,     5,200   22,000
comparators, encoders)
Pipeline, payload select, SEC-DED, translate,       1,200   6,000
response queue
Pending buffer control, 8 walkers, root cache,      3,300   15,000
walk-cache control
Invalidation, configuration registers, ring node,   600     3,000
crossing
Total                                               10,300  46,000
==================================================  ======  ======

One more entry in each bank was estimated at about 900 cells and 216 flops (54
flops for each of four entries: valid, window, base, limit and match).
``ENTRIES`` is set to the value in 16 to 28 whose cell count comes nearest to
50,000. With the estimates that value was 28, at about 49,600 cells.

The first synthesis, at ``ENTRIES`` = 24 (commit 85513c4), gave the counts
below.

==========================  ================
Count                       ``ENTRIES`` = 24
==========================  ================
Cells                       71,463
Cells without buffers       about 65,500
Flops                       11,658
==========================  ================

Eight fewer entries in each bank remove 1,728 entry flops and, at the estimated
900 cells for one entry in each bank, about 7,200 cells. This leaves about
58,300 cells without buffers and about 9,900 flops at ``ENTRIES`` = 16, which is
still above 50,000. Every value in the accepted range therefore lies above
50,000, and ``ENTRIES`` is 16, the nearest. The figures at 16 are estimates
until the next synthesis. The outline, the floorplan figures of section 13 and
the chain lengths are derived again at RTL freeze from the measured area. SLVT
cells must stay at or below 32% of all cells.

16.1 RTL freeze
---------------

The RTL was frozen at the content of commit c3d0697 and has changed once
since, in commit 1d8313d, for a reason from a report. The floorplan's
dead-logic removal took out four flops of the table port
(``response_data[56]`` to ``[59]``) in every run up to run 9, because every
entry format ignores bits 59:56 (interface specification, section 4.2), so
those registers served nothing. The table port no longer registers them. The
RTL gives the counts below (synthesis and floorplan of run 11, coverage from
sign-off's coverage check on the same RTL).

==========================  ================
Count                       ``ENTRIES`` = 16
==========================  ================
Cells after synthesis       63,200
Flops after synthesis       10,239
Flops after the floorplan   10,239
Cell area, scan flops       8,950 um2
SRAM area                   2,660.0 um2
Line coverage               864 of 869
Branch coverage             427 of 436
==========================  ================

Every flop is scanned. The outline of section 13.1, computed from the
frozen RTL's 8,955.4 um2, comes out the same to the row and the site with
8,950 um2, and the chain lengths of section 12 follow from the flop count.
A later change to the RTL needs a reason from a report, a review or a
failing test, and is recorded with that reason.

17 Model checking
=================

The invalidation rule forms a loop between the walkers and the fill path that
added pipeline stages cannot remove, and it is checked in two Murphi models. In
the message model each rule is one message or one local step between the lookup
pipeline, the walkers, the table port and the invalidation control, and rules
fire in any order. A message that reaches a unit in a state that does not expect
it is an error. The pipeline model has one rule, the clock edge, and holds the
grant stages, R1 to R6, the response queue, the range-cache flops and payload
word, the walk-cache and root-cache ports, the table request register and the
response pin register, with only the stalls and bypasses of this specification.

Both models use one window, one range, a table of three levels and two walkers,
which is the smallest case in which two walks collide with each other and with
an invalidation. Each has two response slots, one range-cache entry, one
walk-cache entry, one cached root and two pending-buffer entries. The table
contents are reduced to a version number, which each invalidation advances at
its entry edge. The runs of ``make model`` at commit c2cdd0f, with four threads
each and the liveness check included, are listed below.

========  ========  =============  ============  =========  ===========  ======  ========
Model     Requests  Invalidations  Kinds of      States     Rules fired  Time    Result
                                   invalidation
========  ========  =============  ============  =========  ===========  ======  ========
Messages  2         3              3             428,208    1,162,951    7 s     no error
Pipeline  2         2              2             202,621    370,601      32 s    no error
========  ========  =============  ============  =========  ===========  ======  ========

A single run of the pipeline model with three requests took 776 s without
error, which is over the five-minute limit, and the model stays at two
requests. The properties checked are
listed below.

==========  ====================================================================
Class       Property
==========  ====================================================================
Ownership   A request is held by one walker at most and answered once. A table
            response reaches only a walker that waits for it, and a walker has
            at most one read outstanding. No more response slots are reserved
            than exist.
Data        All reads of one walk, and the cached entries it uses, have one
            version.
Order       No response after completion uses a read from before the
            invalidation. No range-cache entry, cached root or walk-cache entry
            older than the last completed invalidation survives.
Deadlock    From every reachable state, a state in which every request has been
            answered is reachable. A walk is restarted at most once.
==========  ====================================================================

Each model can be built with one rule broken, and ``make model-faults`` fails
unless each such build ends in a counterexample. The rules broken are listed
below.

=====  ==================================================================  ==============
Fault  Rule broken                                                         Models
=====  ==================================================================  ==============
1      no fill granted between an invalidation's grant and its entry       both
2      root flush on an explicit invalidation                              both
3      hold of the next invalidation for poisoned walks                    both
4      a poisoned walker waits for its outstanding read                    both
5      completion waits for responses reserved before entry                both
6      walk-cache clear at entry                                           both
7      a flush wins over a root or walk-cache write at the entry edge      pipeline
8      empty slot after an invalidation                                    pipeline
9      ``req_ready`` keeps a slot for a waiting walker operation           pipeline
=====  ==================================================================  ==============

Two rules, as first worded, admitted an implementation that fails, and the
models forced them into the sharper form given in this specification. A
poisoned walker with a read outstanding waits for that response, drops it and
only then restarts, because table responses are matched by walker ID alone
(section 9.3). ``req_ready`` is set only if a response slot stays free for an
operation presented to the grant (section 4.2). The models also fixed three
further points. A flush or clear wins over a walk-cache or root write at the
same edge (section 8). A read loaded into the table request register at the
entry edge counts as outstanding at entry (section 9.5). A walker that is taking
a miss or has a replay in flight at the entry edge is marked poisoned and holds
the next invalidation (section 9.3).

Holding all walker operations from the invalidation's grant through its entry
is wider than ordering needs, since a run that held only fills also passed.
Waiting for the reads outstanding at entry is implied by the rule for poisoned
walkers, and runs without that completion condition passed as well. Both are
kept.

The models leave out the range compare, the overlap of a fill with other
entries, the victim choice and the per-window root flush, which one window and
one range do not exercise. A window write behaves as a ``TABLE_BASE`` write, and
the pipeline model omits it. The walk has a fixed depth, and the window,
tree-size, leaf-length and permission faults are folded into the read error.
SEC-DED errors, the configuration ring, the crossing, resets and the
pending-buffer room check are not modelled. Sustained traffic and latency are
not checked.

18 Revision B
=============

18.1 Changes
------------

Revision B is an ECO on the routed base. It changes the items below and
nothing else. The pins that the table does not name stay where they are.

=================================  ===========================  ===========================
Item                               Base                         Revision B
=================================  ===========================  ===========================
Request inputs (``req_valid``,     445 ps                       555 ps
``req_addr``, ``req_window``,
``req_tag``, ``req_write``)
``req_ready``                      445 ps                       445 ps
Response outputs (``resp_valid``,  500 ps                       600 ps
``resp_tag``, ``resp_addr``,
``resp_device``, ``resp_fault``)
``resp_ready``                     500 ps                       500 ps
Table-port pins (124)              eastern half of the north    northern third of the east
                                   edge, M5                     edge, M4
=================================  ===========================  ===========================

The revision B request sets the new budgets for the request inputs and the
response outputs alone, so ``req_ready`` keeps 445 ps and ``resp_ready``
keeps 500 ps. The own budget check holds both at the base's values. The two
ready signals take the same longer top-level route as their port groups.
At 600 ps, ``resp_ready`` would keep 5.1 ps of setup slack at SS on run 9's
database (section 18.2), less than the flow's +40 ps setup margin, so a
larger budget for it needs a change to the block. The integration notes
give the figure to the top level.

The constraints of revision B (``eco/func.sdc``, ``eco/shift.sdc``) read the
base's and replace only the two ``-max`` budgets, so the rest cannot drift.
Mode ``shift`` is unchanged, since every port has 4 ns there in both
revisions. The RTL, the base's scripts and its netlist are not changed, so
the ECO netlist is equivalent to the base netlist.

18.2 Timing of the base under revision B
----------------------------------------

Run 9's routed database (``6_final.odb`` of the flow of commit 0ca505f) was
timed by ``make revb-measure`` with sign-off's own extraction of it, one
corner a session, with the derates, uncertainty and port environment of the
SDC. For the moved table-port pins, the 124 port nets were timed with
placement estimates and every other net with the extraction. These are
trial figures of run 9, and section 18.7 gives the ones that are measured
again on the final base. The worst setup slack of each port group at SS is
listed below, in ps.

==================  =======  ==========  ============
Ports               Base     B budgets   B, pins
                                         moved
==================  =======  ==========  ============
Request inputs      233.4    123.4       123.4
``req_ready``       384.4    384.4       384.4
Response outputs    372.9    272.9       272.9
``resp_ready``      105.1    105.1       105.1
Table-port inputs   58.5     58.5        -39.0
Table-port outputs  180.7    180.7       101.7
==================  =======  ==========  ============

The worst hold slack is listed below, in ps. The budgets change only the
``-max`` delays, so hold is the same under both sets of budgets.

==================  =======  =======  ============  ============
Ports               Base,    Base,    B, pins       B, pins
                    SS       FF       moved, SS     moved, FF
==================  =======  =======  ============  ============
Request inputs      27.0     5.1      27.0          5.1
``req_ready``       193.9    108.4    193.9         108.4
Response outputs    108.7    57.5     108.7         57.5
``resp_ready``      81.3     29.3     81.3          29.3
Table-port inputs   33.1     8.0      62.0          23.3
Table-port outputs  117.4    62.6     146.3         84.0
==================  =======  =======  ============  ============

The tighter budgets break no path. The request and response registers sit
at their pins, and 123.4 ps and 272.9 ps of setup slack remain. The move of
the table-port pins breaks one input, ``tbl_resp_valid``, by 39.0 ps at SS.
Its 29 endpoints are the enables of the response data register. The pin moves
from (98.2, 126.6) um to (189.9, 99.6) um, but its net still runs to the hold
buffer and the port buffer beside the old pin, at x = 111 and 124 um on the
north edge, and from there down to the gate at (125.5, 93.7) um. The outside
``BUFx2`` then drives about 150 um of wire, with 150 ps of slew at the pin.
No slew or capacitance limit is broken. In mode ``shift`` every port path
keeps more than 5 ns of setup slack, and hold is as in the base.

18.3 Edits
----------

The edit script (``eco/revb_edit.tcl``, with the pins in
``eco/revb_pins.tcl``) finds every object by query and makes two edits:

1. The 124 table-port pins are taken in the base's sequence, read along the
   north edge from the north-east corner, and placed in that sequence down the
   east edge from the core's top row. They stand on M4 tracks every 0.288 um
   (six tracks), from 125.484 um down to 90.060 um, inside the northern third
   (84.42 um and up), with the shape of the base's M4 pins (0.084 x 0.024 um).
2. For each table-port net, the chain of buffers and inverters next to the
   pin (the port buffer and the hold buffers beside it) is found. An input's
   chain stops at the first net with more than one sink, or at a sink that
   is not a buffer or inverter, and its target is the centroid of that net's
   sinks. An output's chain stops at the first driver that is not a
   single-load buffer or inverter, and that driver is its target. Where the
   route through the chain as placed is more than 5 um longer than the
   straight route from the new pin to the target, the chain's cells are
   spread evenly over the straight route. Their order along the path is kept.

The ECO stage then legalizes the moved cells with every other cell locked,
reroutes the nets whose pins moved, and fills. No clock buffer, clock gate,
macro or flop is touched, and no cell is added or removed, so the flop count
and the hit latency of 7 cycles are those of the base.

Where the trial on the final base misses a criterion of section 18.7 on a
table-port net, the steps below are added for that net in this order, and
each is taken only while the net still fails:

1. Its port buffer is upsized, one drive strength at a time, up to
   ``BUFx8``.
2. One buffer is added at the middle of the net's straight route from the
   pin to the target.
3. For a hold miss, one hold buffer is added in front of the net's sinks.

These steps may add or resize at most 250 cells in all, which keeps the
disturbed share below 1% with the moves. A net that still fails at that
cap stands in the pending list with its figure, and a flop is moved only
under section 18.5. The trial on run 9 met the criteria without them. On
the final base it did not, and the edit script takes step 1 for one net
(section 18.7).

The trial below ran the ECO stage on run 9's database up to, and not
including, detailed routing (``make revb-trial``): pins placed, cells moved
and legalized with the others locked, global routing updated and fill placed
again. It was then timed as in section 18.2, with the changed nets
estimated. The figures are worst slacks in ps.

==================  ============  ==========  ==========
Ports               Setup, SS     Hold, SS    Hold, FF
==================  ============  ==========  ==========
Table-port inputs   52.4          51.8        21.1
Table-port outputs  232.4         146.3       75.4
Whole block         7.4           18.8        5.1
==================  ============  ==========  ==========

The setup figure of the whole block is the base's own worst path, away from
the ports, and the hold figure at FF is a request input (``req_addr[34]``).
The hold buffer and the port buffer of ``tbl_resp_valid`` now stand at
x = 168.3 and 146.9 um, on the way from its pin to the gate, and the input
gained 91.4 ps.

The table-port pins lay 13.5 to 108.7 um (median 32.5 um) from their
targets in the base, and lie 44.9 to 126.7 um (median 76.7 um) from them
in revision B, measured along x and y on the trial.

18.4 Disturbed instances
------------------------

At most 3% of the instances may be added or moved. The share is counted in
one way, by the trial, by the ECO stage's report and by sign-off's goal
``disturbed_pct``:

* The count holds every cell that is added, moved, resized or removed
  between the base's routed database and revision B's, taken after the
  ECO's fill step.
* The denominator is the base's placed cells, which leave out the macros.
* Fill cells (decaps included) and tap cells are left out of both. They hold
  no logic and no signal pin, and sign-off's figure of placed cells, which
  is the goal's denominator, leaves them out too.

The ECO stage removes the base's fill before the edits and fills the whole
core again after routing, so fill cannot be counted by its sites alone. A
refill of only the sites that moved cells leave or take would need a change
to that stage. On the trial, the refill kept 90,890 of the base's 91,679
fill cells by name, master and place, and the core held 91,631 fill cells
afterwards. The count of run 9's trial is listed below, against its 70,592
placed cells (73,928 instances without fill, less 3,327 taps and the nine
SRAMs).

============================================  =====  ======
Instances                                     Count  Share
============================================  =====  ======
Moved (port and hold buffers, inverters on    148    0.21%
83 table-port nets)
Resized                                       0      0
Added                                         0      0
Removed                                       0      0
Total disturbed                               148    0.21%
============================================  =====  ======

The 37 other connected table-port nets had their cells within 5 um of the
straight route, and 4 table-port inputs (``tbl_resp_data[59:56]``) are not
read. Legalization moved no cell by more than 0.8 um. The stage found 272
nets with changed pins, and 268 of them lost their wires for rerouting.

On the trial database after the refill, ``signoff run --only
frozen,placement,goals`` found 148 cells moved and none added, resized or
removed, a share (``disturbed_pct``) of 0.21% of 70,592 placed cells, and
every frozen item unchanged, so the refilled sites did not count there
either. Its ``sdc``, ``exceptions`` and ``constrained`` checks passed on an
earlier trial database with the same edits and revision B's constraints,
which read the base's exceptions through the sourced file.

The ECO stage's report (``5_4_eco.rpt``) is to give the same count. As the
stage stands, it counts before its fill step and divides by every instance
but fill, taps and macros included (73,928 in run 9), which gives 0.20% for
the same 148 cells.

18.5 Clock tree and moved flops
-------------------------------

The clock tree is frozen with every clock buffer, clock gate and the clock
pin, and the plan moves no flop. A flop is moved only where the fallback of
section 18.3 cannot close a port path on the final base, and only under
every rule below:

1. It joins an existing leaf net of its own clock gate or branch. Its clock
   pin is reconnected to the buffer of that leaf, and no clock buffer is
   added, moved or resized.
2. The leaf then holds at most 24 registers, all within 40 um of each other
   (section 14, step 2).
3. The routed skew stays at or below 80 ps at SS.
4. At SS and at FF, the flop's clock arrival moves by less than the smallest
   hold slack of its own paths. A later arrival is taken from the paths into
   the flop, and an earlier one from the paths out of it.
5. The flop keeps its place in its scan chain. Its two scan steps then cross
   leaves, and every hold buffer that they need is counted in the 3%. The
   flop is not re-stitched into its new leaf, because that changes scan
   connections, which sign-off's frozen logic check holds, while it allows
   added buffers.

After any move, hold at SS and FF, setup at SS, clock slew at TT, and
insertion delay (at most 350 ps) and skew (at most 80 ps) at SS are measured
again, by sign-off's ``slack`` and ``clocks`` checks and by the own
clock-tree check. Each moved flop is named under ``[frozen]`` with its
reason (section 18.6).

The specification's 70 ps aim for the routed skew (section 14) stays the
base's aim. Where the final base's routed skew is above 70 ps, revision B
moves no flop, and the port paths must close with the fallback of
section 18.3 alone. Run 9's routed skew was 74.0 ps, so on run 9 no flop
could have been moved. The trial changed no clock net, so its insertion delay
and skew are the base's (336.4 ps and 74.0 ps).

18.6 Frozen items
-----------------

The items below are held against the base's routed database by the sign-off
configuration of revision B (``[frozen]``) and by the project's own checks.

=================================  ====================================================
Item                               Held by
=================================  ====================================================
Clock tree (buffers, gates,        sign-off ``frozen`` clock_tree, own clock-tree
clock pin, and the sinks of every  check, own floorplan check (clock pin)
flop not moved under 18.5)
Macro placement                    own floorplan check against the base
Flop count                         own floorplan check against the base
Logic (equivalent netlist)         sign-off ``frozen`` logic, ``equiv``
Ports, other pins and their order  sign-off ``frozen`` ports, pins and pin_order, with
                                   the table port excepted
Outline                            sign-off ``frozen`` outline
Hit latency (7 cycles)             sign-off bench on the unchanged RTL
Disturbed share (3%)               sign-off goal ``disturbed_pct``
=================================  ====================================================

A flop moved under section 18.5 changes the sinks of two leaf nets. It is
added to the ``[frozen]`` exceptions by the name that the clock_tree check
prints, with its old and new leaf buffer in the reason, so that any other
sink change still fails. No flop is listed while none is moved, since an
exception that matches no change fails the check as well.

The own checks run on revision B with ``make own-checks FLOW_VARIANT=revb``:
the floorplan and scan targets with the table port on the east edge, the
clock tree, the SLVT share, the four-state reset simulation, and a check of
revision B's budgets in its SDC files. ``make scan-flush FLOW_VARIANT=revb``
flushes every chain of the ECO database.

18.7 Final base
---------------

Every figure of sections 18.2 to 18.5 is a trial figure of run 9. The final
base differs from run 9 in its clock leaves, clock gates and scan order
(sections 12 and 14), and so in its hold buffers and placement, and its port
slacks, disturbed count and clock figures are measured again. ``make revb``
runs ``make revb-trial`` and ``make revb-measure`` on the final base's
routed database first, with sign-off's extraction of it
(``REVB_SPEF_SLOW``, ``REVB_SPEF_FAST``) or else the flow's SPEF. The ECO
stage runs only after ``make revb-criteria`` finds that the trial's
table-port groups meet the criteria below in both modes.

===================================  ========================================
Criterion                            Bound
===================================  ========================================
Table-port setup at SS, at global    at least +40 ps, the flow's setup margin
routing
Table-port hold at SS and at FF      at least +15 ps, the flow's hold repair
                                     target
Disturbed share, after fill          below 3%
Routed skew, for a flop move         at most 70 ps in the base
===================================  ========================================

A miss is closed by the fallback of section 18.3, and a flop is moved only
under section 18.5. The moves alone left ``tbl_resp_valid`` short of the
setup criterion on run 13's base, so the edit script takes step 1 of the
fallback for that net and resizes its port buffer from BUFx2 to BUFx3. On
run 18's base, the base of release 1.1, the trial met every criterion with
74 of 66,316 placed cells disturbed (0.112%), and the routed skew was
62.8 ps (run record "Run 18: release 1.1", sections 3 and 4). The trials
before it are recorded in the run records "Run 14: revision B on run 13's
base" and "Run 15: revision B by ECO on run 13's base". On the bases with
spare cells the trial missed the table inputs' setup criterion, at
``tbl_req_ready``: -4.4 ps at SS on run 21's base and -57.9 ps on run 22's,
the base of the present RTL (run records "Run 21: release build of commit
4ce0d17, revision B's trial fails" and "Run 22: the layout of the ring-node
and walker mends"). Revision B on the present base needs a change of this
plan, which has not been made.

The trial is timed by ``eco/measure.tcl``, one corner a session. The script
reads the parasitics before the SDC, because ``at_mean_arrival`` takes its
reference register from the mean clock arrival with the wires, and reads
them again after the SDC, so that the port loads are timed. In mode
``shift`` it lifts the case analysis on ``scan_en``, because the stock
Liberty's clock gate passes no clock edge with its SE input held at 1.
Every flop is then timed on its data and on its scan input. On run 16's
base the script read the same worst hold slack as sign-off, to 0.1 ps, for
every port group at FF in both modes, and the same worst setup slack at SS
in mode ``func`` for the five groups whose worst path sign-off's report
names (run record "Run 16: hold repair after routing, and repeat builds",
section 5).

The ECO stage routes revision B under the clock-wire rules of section 14.2.

19 Repeatability
================

A build of one commit must give the same databases each time, so that a
release run's figures can be made again. The flow's log table gives the
SHA-1 of each stage's database, and builds are compared by it. OpenROAD
runs through ``flow/scripts/openroad_fixed.sh``, which turns off
address-space randomization for every stage of the flow. The order of the
database's objects follows their addresses, and every later stage visits
the database in that order, so with randomization on, the clock tree's
timing repair stored its buffers in another order in each run. The stages
repeat as listed below.

=========================================  ====================================
Stage                                      Repeats
=========================================  ====================================
Synthesis to detailed placement            in any folder (``3_5_place_dp``
(``1_synth`` to ``3_5_place_dp``)          36975157a80f8be53039)
Clock tree (``4_1_cts``)                   in the same folder only
Global routing (``5_1_grt``)               no, two runs of one tree differed
Detailed routing (``5_2_route``)           not run twice
=========================================  ====================================

A folder whose paths have other lengths gives another clock-tree database,
and two global routes of one tree differed in 17 kB of their 73 MB
databases, with the same instances, nets, order, guides, guide flags, pin
access points and modules. Each build is therefore a sample. The run record
"Run 16: hold repair after routing, and repeat builds", section 1, gives the
comparisons.

The spread between samples is sized from three builds. Against run 13,
the release 1.0 review's build signed off with 54 um more wire, setup
3.4 ps lower and hold 0.2 ps lower, and run 16 with 94 um more wire and setup 2.6 ps lower, after a hold stage that run 13 did
not have. The hold stage repairs each build on its own extraction, so the
spread reaches port hold only through the nets that the stage changes and
times on estimates. The final port figures of run 16's base came out 0.3
to 0.4 ps below the stage's own estimates, and 3.7 ps below on the reset
pins. The 5 ps between the stage's port target (+15 ps) and the required
+10 ps, and the 4 ps between its internal target (+10 ps) and the required
+6 ps, cover both. The clock-rule check of section 14.2 is geometric and is
met exactly or not at all, so it needs no margin.

20 Change C1: check-bit error injection
=======================================

20.1 Function
-------------

Change C1 is made on the routed databases of release 1.2, whose base
carries the spare cells of section 20.2 and was rebuilt and signed off with
them, and whose revision B was made again by its ECO on that base (section
18). The databases of release 1.1 have no spare cells and cannot take the
change in metal.

Change C1 adds bit 2 to ``ERR_INJECT``, so that the correctable check-bit
error of section 5.4 (syndrome 0 with ``pe`` = 1) can be produced. Bit 2
flips check bit ``c[6]``, which is bit 40 of the payload word, in the SRAM
word of the next fill. Bits 0 and 1 keep their function unchanged.

Bit 2 is handled exactly as bits 0 and 1. It is 0 after a core reset, takes
bit 2 of each ``ERR_INJECT`` write, and reads back as bit 2 of
``ERR_INJECT``. Bits 3 to 63 still read 0 and ignore writes. A fill's SRAM
write clears all three bits when any of them is set. A write of
``ERR_INJECT`` at the edge of that SRAM write takes precedence over the
clear, and the value written then arms the next fill.

The flip mask of the fill's SRAM word is the OR of the masks of the set bits.
Bit 0 or bit 1 flips ``d[0]`` (word bit 0), bit 1 flips ``d[1]`` (word bit 1),
and bit 2 flips ``c[6]`` (word bit 40). The fill's own response is computed
from the true payload. Every later hit on the entry reads the flipped word and
is decoded as in section 5.4, until the entry is removed or written again.

The outcome of such a hit for each value of bits 2:0 is listed below. The
syndrome is that of the position table of section 5.4. A normal response is
that of a clean entry: fault 0 with the translated address and device ID, or
fault 4 if the request lacks the permission. A fault 6 response carries 0 in
``resp_addr`` and ``resp_device``.

========  ============================  ========  ======  ==================  ===========================  ================  =======
Bits 2:0  Flipped bits                  Syndrome  ``pe``  Decoded as          Response                     Counted in        Entry
========  ============================  ========  ======  ==================  ===========================  ================  =======
000       none                          0         0       clean               normal                       none              valid
001       ``d[0]``                      3         1       ``d[0]`` in error   normal                       ``CORR_COUNT``    valid
010       ``d[0]``, ``d[1]``            6         0       uncorrectable       fault 6                      ``UNCORR_COUNT``  cleared
011       ``d[0]``, ``d[1]``            6         0       uncorrectable       fault 6                      ``UNCORR_COUNT``  cleared
100       ``c[6]``                      0         1       check bit in error  normal                       ``CORR_COUNT``    valid
101       ``d[0]``, ``c[6]``            3         0       uncorrectable       fault 6                      ``UNCORR_COUNT``  cleared
110       ``d[0]``, ``d[1]``, ``c[6]``  6         1       ``d[2]`` in error   device ID bits 2:0 inverted  ``CORR_COUNT``    valid
111       ``d[0]``, ``d[1]``, ``c[6]``  6         1       ``d[2]`` in error   device ID bits 2:0 inverted  ``CORR_COUNT``    valid
========  ============================  ========  ======  ==================  ===========================  ================  =======

Values 110 and 111 make a triple error that the code takes for a single
error. Its syndrome is p(0) XOR p(1) = 3 XOR 5 = 6, which is p(2), and its
parity is odd. The decoder therefore inverts ``d[2]`` as well as leaving the
stored ``d[0]`` and ``d[1]`` inverted, so ``resp_device`` is the true device
ID XOR 0x07. The device base and the permission bits are correct, so
``resp_addr`` is correct and the permission check is that of a clean entry
(fault 0 when permitted). The hit is counted in ``CORR_COUNT`` and the entry
stays valid, so every later hit on it returns the same wrong device ID and
counts again until the entry is removed or written again. Value 101 is a
double error (syndrome 3 with even parity) and is detected as uncorrectable.

20.2 Spare cells
----------------

Change C1 is made in metal on the routed databases of both revisions, so
the base carries spare cells from its floorplan on. They are placed by
``flow/scripts/spares.tcl`` after the power grid and before global
placement, and are fixed there, so that the placer works around them. The
script finds the rows, the macros and the placement blockages (the SRAMs'
pin channels) by query and puts one cluster on each point of a grid of
20 um pitch over the core that is clear of a macro with a 1 um halo, of a
blockage, and that has room in two adjacent rows within 10 um. The pitch
keeps every cell outside the SRAM band within about 14 um in x and y of a
cluster. An x1 LVT gate at SS loses about 0.9 ps for each micrometre of wire
that it drives (0.17 fF/um at about 5 ps/fF), so a detour of 14 um to a
cluster and back costs about 25 ps. The grid serves every region of
section 13.2, since a later change can fall anywhere. The exceptions are
the pin channels of the north SRAMs, whose nearest clusters stand up to
about 50 um away, and the ring domain, since every spare flop is on
``clk``: a change there would take a flop of ``clk`` through the register
crossing, or be made as a placed ECO.

Each cluster holds the cells below, all LVT, which are the functions that
a small change of control logic needs. The flop is the design's own scan
flop, so that the chain stitcher and the leaf walk take it like any other.

=======================  =====  ================================================
Cell                     Count  Reason
=======================  =====  ================================================
``SDFHx1_ASAP7_75t_L``   1      a register bit, on the clock root and in a chain
``INVx2_ASAP7_75t_L``    2      polarity, since the flops give only QN
``NAND2x1_ASAP7_75t_L``  2      AND and OR terms in either polarity
``NOR2x1_ASAP7_75t_L``   2
``AND2x2_ASAP7_75t_L``   1      a term that drives a longer wire
``OR2x2_ASAP7_75t_L``    1
``AOI21x1_ASAP7_75t_L``  1      a register's next state (load, hold, reset)
``OAI21x1_ASAP7_75t_L``  1
``AO22x1_ASAP7_75t_L``   1      a two-way select
``XOR2x1_ASAP7_75t_L``   1      a flip of a data or check bit
``BUFx4_ASAP7_75t_L``    1      slew repair on a changed net
``TIELOx1_ASAP7_75t_L``  1      ties every input of the cluster
=======================  =====  ================================================

The build of release 1.2 placed 46 clusters (32 west of the payload SRAM
column, 10 in the band of the north SRAMs and 4 east of the column), 690
cells with their tie cells, 77.8 um2 or 0.33% of the core. Every gate input
and each flop's D input is on its cluster's tie net, gate outputs are open,
and the gates, the tie cells and the tie nets are marked do-not-touch, so
that no repair sizes, buffers or removes them. Each spare flop's clock pin
is on the clock root net before the tree is built, so the tree builder
hangs it on a leaf that no clock gate stops (all 46 on such leaves in that
build), and using it changes no clock net. The flops are stitched into the
chains of ``clk`` (15 chains of 675 or 676 flops).

Sign-off's structure check found nothing on the spare cells of that build,
since an open output is neither a constant output nor an unread input to
it, and the equivalence check passed with the spare flops in the final
netlist. The spares are therefore not listed under
``[[allow]]``, where a name that matches no finding fails.

20.3 Gate-level patch
---------------------

Synthesis gives each of ``inject_single`` and ``inject_double`` the next
state ``AOI21(NAND2(access_data[i], write), OR3(QN, inject_used, write),
reset)``, where ``write`` is ``NOR2(address is not 0x06, NAND2(access_valid,
access_write))``. ``inject_used`` is ``OA21(inject_double, inject_single,
fill)``, and the same net also forms the flip of ``d[0]``. The patch
(``eco/c1/c1_edit.tcl``) finds these cells from the registers and nets by
their netlist names, checks each function on the way, and stops where one
differs. It takes the nearest cluster to ``inject_single`` for the register
and the nearest to the gate of the fill word's bit 40 for the fill side.

=====================  =====================================================
Spare cell             Function
=====================  =====================================================
flop                   bit 2 (Q inverted on QN), D from the AOI21 below
INV                    ``check = NOT QN``
NAND2                  ``data_term = NAND(access_data[2], write)``
NOR2                   ``hold_low = NOR(used_new, write)``
NAND2                  ``hold_term = NAND(hold_low, check)``
AOI21                  ``D = AOI21(data_term, hold_term, reset)``
NOR2                   ``read_term = NOR(address is not 0x06, QN)``
OR2                    ``read_value[2] = OR(read_value[2], read_term)``
AND2 (fill side)       ``fill_check = AND(fill, check)``
OR2 (fill side)        ``used_new = OR(inject_used, fill_check)``
XOR2 (fill side)       ``fill_word[40] = XOR(parity, fill_check)``
=====================  =====================================================

``used_new`` goes only to the clear inputs of the two existing registers
and of bit 2, so that the flip of ``d[0]`` keeps ``inject_used``.
``read_value[2]`` is 0 at address 0x06 in the base. Every load of the old
``read_value[2]`` and of the old fill word's bit 40 (SRAM input and buffers)
moves to the new net.

20.4 Timing
-----------

The patch adds one gate to three existing paths: the read-back bit into the
register crossing's capture, the fill word's check bit into the payload
SRAMs' write data, and the clear of the two injection registers. It also
makes a new path from R3's kind register (``fill``) through the AND2 and
the XOR2 to the SRAMs' write data bit 40, which in the base depends on the
parity alone, and through the AND2 and the OR2 to the clears. The new
register's own paths pass through two or three gates. All are paths of
``clk``, with no exception. The ECO report lists setup and hold at every
load of a changed net at SS and FF, before and after the change, with the
wire of each rerouted net by layer on both sides, and the own hold-margin
check of section 14.1 is the gate for them. A miss is
repaired only with spare cells (a spare buffer for slew, another spare
gate nearer to the load, a spare buffer or inverter pair as hold delay,
since the clusters hold no delay cell), never with a new cell.

20.5 Frozen items
-----------------

The change keeps every cell of the revision that it changes, with its
master and place, the fill included, and the clock tree with every clock
buffer, gate and sink, the ports, the pin shapes, the pin order and the
outline. Its sign-off configurations (``kyneton_rtw-c1`` on the base and
``kyneton_rtw-revb-c1`` on revision B) hold these in a ``[frozen]`` table
against the revision's routed database and hold the added, moved, resized
and removed cells at 0. The ECO stage runs in its metal-only mode: it
removes no fill, places nothing and adds no antenna diode, and fails on any
cell that differs afterwards. The LEF abstract and the pin-order table of
each changed revision equal those of the revision that it changes.
