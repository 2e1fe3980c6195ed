=====================================
Kyneton-RTW interface specification
=====================================

1 Transfers
===========

The request, response and table ports of Kyneton-RTW use valid/ready handshakes
on ``clk``. A transfer takes place at a rising edge of ``clk`` at which valid
and ready are both 1. A valid output, once 1, holds its payload stable until the
transfer, unless a reset clears it. The ring ports carry one 16-bit word in each
``ring_clk`` cycle in which ``ring_in_valid`` or ``ring_out_valid`` is 1, with
no ready signal.

Addresses in ranges are unit addresses, where a unit is 256 MB. The unit address
of a request is ``ua = req_addr[45:22]``.

2 Ports
=======

The ports of ``kyneton_rtw`` are listed below. A budget is the external input or
output delay against the mean clock arrival at the registers, with a driver of
``BUFx2_ASAP7_75t_R`` and a load of 5 fF on each port.

=====================  ====  =====  ============  ==========  ==========================================
Port                   Dir   Width  Clock         Budget      Function
=====================  ====  =====  ============  ==========  ==========================================
``clk``                in    1                                core clock, 1.111 ns
``rst_n``              in    1      asynchronous              core reset, active low
``ring_clk``           in    1                                ring clock, 10 ns
``ring_rst_n``         in    1      asynchronous              ring reset, active low
``req_valid``          in    1      ``clk``       445 ps      request valid
``req_ready``          out   1      ``clk``       445 ps      request ready, from a register
``req_addr``           in    46     ``clk``       445 ps      host line address
``req_window``         in    4      ``clk``       445 ps      window ID
``req_tag``            in    10     ``clk``       445 ps      tag, returned with the response
``req_write``          in    1      ``clk``       445 ps      1 for a write access, 0 for a read
``resp_valid``         out   1      ``clk``       500 ps      response valid, from the queue head
``resp_ready``         in    1      ``clk``       500 ps      response ready, advances the queue head
``resp_tag``           out   10     ``clk``       500 ps      tag of the request
``resp_addr``          out   46     ``clk``       500 ps      device line address
``resp_device``        out   8      ``clk``       500 ps      device ID
``resp_fault``         out   3      ``clk``       500 ps      fault code
``tbl_req_valid``      out   1      ``clk``       555 ps      table read valid
``tbl_req_ready``      in    1      ``clk``       555 ps      table read ready, advances the request
                                                              register
``tbl_req_addr``       out   49     ``clk``       555 ps      entry address, byte address bits 51:3
``tbl_req_id``         out   3      ``clk``       555 ps      walker number 0 to 7
``tbl_resp_valid``     in    1      ``clk``       555 ps      table response valid
``tbl_resp_ready``     out   1      ``clk``       555 ps      table response ready, from a register
``tbl_resp_data``      in    64     ``clk``       555 ps      table entry, bit 63 most significant
``tbl_resp_id``        in    3      ``clk``       555 ps      walker number of the read answered
``tbl_resp_error``     in    1      ``clk``       555 ps      read error, data then ignored
``ring_in_valid``      in    1      ``ring_clk``  4 ns        ring word valid
``ring_in_data``       in    16     ``ring_clk``  4 ns        ring word
``ring_out_valid``     out   1      ``ring_clk``  4 ns        forwarded ring word valid
``ring_out_data``      out   16     ``ring_clk``  4 ns        forwarded ring word
``scan_en``            in    1                    4 ns shift  scan enable, 0 in mode ``func``
``scan_mode``          in    1                    4 ns shift  scan mode, 0 in mode ``func``
``scan_in``            in    16     both          4 ns shift  chain inputs (bit 15 on ``ring_clk``)
``scan_out``           out   16     both          4 ns shift  chain outputs (bit 15 on ``ring_clk``)
=====================  ====  =====  ============  ==========  ==========================================

The budgets above are those of the base. Revision B changes the budgets
listed below, and every other port keeps the base's. The ready signals keep
their base budgets in both revisions.

=====================================================  ==========  ==========
Ports                                                  Base        Revision B
=====================================================  ==========  ==========
``req_valid``, ``req_addr``, ``req_window``,           445 ps      555 ps
``req_tag``, ``req_write``
``req_ready``                                          445 ps      445 ps
``resp_valid``, ``resp_tag``, ``resp_addr``,           500 ps      600 ps
``resp_device``, ``resp_fault``
``resp_ready``                                         500 ps      500 ps
=====================================================  ==========  ==========

The pins of both revisions are placed as listed below. Revision B moves only
the table port. The pin order within each group is given in the Kyneton-RTW
integration notes.

=================  ==================================  ==================================
Ports              Base                                Revision B
=================  ==================================  ==================================
``req_*``          west edge                           west edge
``resp_*``         east edge, southern two thirds      east edge, southern two thirds
``tbl_*``          north edge, eastern half            east edge, northern third
clocks, resets,    south edge                          south edge
ring, scan
=================  ==================================  ==================================

Every input except ``resp_ready`` and ``tbl_req_ready`` is captured in a
register at its pin, and each output is driven from a register. These two ready
inputs advance the output stage they control in the same cycle, and
``req_valid`` also reaches the response-slot count and the ``req_ready``
register in the same cycle. In revision B the table-port registers are not at
their pins (Kyneton-RTW integration notes, section 2.2). In mode ``shift`` all
ports have a budget of 4 ns against their 10 ns clock.

3 Requests and responses
========================

3.1 Requests
------------

A request is accepted at an edge where ``req_valid`` and ``req_ready`` are both
high. ``req_ready`` is 1 only when a response-queue slot is free for the request
and one more stays free for the grant of a walker operation, when the pending
buffer has room for all lookups in flight, and when no granted operation claims
the slot that the request would take in R2. Any request can be refused for one
or two cycles, because fills, replays, response-only operations and
invalidations take slots from the request port. The block does not interpret the
tag. It returns it unchanged, and a requester that reuses a tag still
outstanding cannot tell the two responses apart.

3.2 Responses
-------------

Each accepted request receives one response, unless a core reset
intervenes. The response fields are listed below.

=================  ====================================================================
Field              Value
=================  ====================================================================
``resp_tag``       ``req_tag`` of the request
``resp_addr``      ``{device_base + (ua - range_base), req_addr[21:0]}``, the upper 24
                   bits modulo 2^24, or 0 with a nonzero fault
``resp_device``    device ID of the range, or 0 with a nonzero fault
``resp_fault``     fault code, listed below
=================  ====================================================================

The fault codes are listed below.

=====  ==========================================================================
Code   Meaning
=====  ==========================================================================
0      none
1      window disabled
2      address beyond the tree size
3      no translation (invalid entry, bad root, bad leaf length, request outside
       the leaf, tree too deep)
4      permission (a read without read permission, a write without write
       permission)
5      table read error (``tbl_resp_error`` on any read of the walk)
6      payload uncorrectable (double-bit error on a hit)
=====  ==========================================================================

A hit accepted at edge 0 is transferred at edge 7 when the response queue is
empty and ``resp_ready`` is 1. With ``resp_ready`` held at 1 and back-to-back
hits, one request is accepted at each edge. When ``resp_ready`` is held at 0,
the ten-entry queue fills and ``req_ready`` falls, and no request or response is
lost.

4 Table port
============

4.1 Reads
---------

A walker issues a table read by loading the table request register with the
entry address and its number. Each walker has at most one read outstanding,
and each read is issued once. The responder may answer reads in any order, and
it names the read by ``tbl_resp_id``. ``tbl_resp_ready`` is 1 whenever the core
is out of reset, so a response is not held off. A response with
``tbl_resp_error`` = 1 ends the walk with fault 5, and its data are ignored. A
response whose ID names a walker that is not waiting for a read is dropped.

The table port cannot cancel a read. ``rst_n`` must therefore also reset the
responder's end of the table port, which drops the outstanding reads of this
port.

4.2 Entry formats
-----------------

Entries read over the table port are 64-bit words. The fields of the root
entry, at ``TABLE_BASE + 8 * root_index``, are listed below.

==============  =====================================================================
Bits            Field
==============  =====================================================================
63              valid (0 gives fault 3)
62:61, 7:5      tree size ``s = {root[62:61], root[7:5]}`` in unit-address bits,
                values above 24 taken as 24
55:52           must be 0, else fault 3
51:8            top-level table base, byte address bits 51:8
4:0             top-level index width ``m`` (0 gives fault 3; ``m > s`` gives
                fault 3 at level 1, after the check of fault 2)
==============  =====================================================================

The fields of a non-leaf entry are listed below.

=======  ==========================================================
Bits     Field
=======  ==========================================================
63       valid (0 gives fault 3)
62       leaf, 0
51:8     next-level table base, byte address bits 51:8
4:0      next-level index width
=======  ==========================================================

The fields of a leaf are listed below.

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

Bits not listed are ignored. The walk, the level indexing and the leaf length
rule are given in the Kyneton-RTW specification, sections 7.2 to 7.4.

5 Configuration ring
====================

5.1 Frames
----------

A frame is five 16-bit words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` = 1, followed by at least one idle cycle. Word 0 is the
header, and words 1 to 4 carry register bits 15:0, 31:16, 47:32 and 63:48. The
header fields are listed below.

=======  ================================================================
Bits     Field
=======  ================================================================
15:12    hop count
11       1 for a write, 0 for a read
10       not accepted, set by the target
9        read data valid, set by the target of an accepted read
8        0
7:0      register address
=======  ================================================================

Every word sampled on ``ring_in`` at a ``ring_clk`` edge is driven on
``ring_out`` after that edge, so the next node samples it one cycle later.
``ring_out_valid`` follows ``ring_in_valid`` with the same delay, except for
the words that a node drops (below). A node
forwards a header with the hop count less one, and the node that receives it
with hop count 1 is the target. A header that arrives with hop count 0 is
forwarded with hop count 15 and not taken. A node takes a word as a header only
after it has seen an idle cycle since its reset ended and since the last frame
ended. Until then it drops every word, with ``ring_out_valid`` = 0 after its
edge, because it cannot tell a header among them. A frame that arrives then is
lost, as if cut by a reset, and must be sent again. A frame whose
``ring_in_valid`` falls before word 4 is discarded, and no access is performed.

5.2 Target behaviour
--------------------

The target accepts a frame when the crossing holds no access and the core is out
of reset, as seen through the crossing's reset handshake. A ``TABLE_BASE`` or
``WINDOW[w]`` write is held in the crossing until its invalidation enters R2
(section 7.5), and a write that would start an invalidation while the previous
one is busy is held until ``busy`` falls (section 7.6). Frames that arrive
meanwhile find the crossing busy.
The target modifies the frame as listed below.

=============  ========  ===========  ===========  ====================================
Frame          Accepted  Header bit   Header bit   Data words and action
                         10           9
=============  ========  ===========  ===========  ====================================
write          yes       0            0            unchanged, and the write is handed to
                                                   the crossing after word 4
write          no        1            0            unchanged, nothing done
read           yes       0            1 if the     replaced by the value of the node's
                                      previous     previous fetch, and a fetch of the
                                      fetch has    addressed register starts
                                      completed
                                      and not
                                      been
                                      returned
read           no        1            0            unchanged, nothing done
=============  ========  ===========  ===========  ====================================

A read of register X takes two read frames. The first starts the fetch of X, and
the second, sent after the fetch has completed, returns X with bit 9 set. With
bit 9 = 0 the data words of a read frame carry no meaning. A frame that comes
back with bit 10 set must be sent again. A frame that follows a write frame to
this node after one or two idle cycles is refused. One that follows it after
three or more, or follows a read frame after one or more, is accepted unless an
invalidation holds the crossing (sections 7.5 and 7.6) or a reset clears it. A
read frame cut short drops its own fetch, and the previous fetch stays to be
returned.

6 Registers
===========

All registers are 64 bits wide and addressed by the 8-bit ring address. Every
register is 0 after a core reset. Unlisted addresses read 0 and ignore writes.
Writes to read-only registers are ignored. The registers are listed below.

==============  ====================  ======  ===================================================
Address         Register              Access  Fields
==============  ====================  ======  ===================================================
0x00            ``TABLE_BASE``        RW      bits 51:3 root table address, other bits read 0.
                                              A write starts an invalidation of all windows.
0x01            ``INV_WINDOW``        RW      bits 3:0 window, bit 4 all windows
0x02            ``INV_BASE``          RW      bits 23:0 first unit of the range
0x03            ``INV_LIMIT``         RW      bits 23:0 last unit of the range
0x04            ``INV_START``         WO      a write of any value starts the invalidation
                                              named by ``INV_WINDOW``, ``INV_BASE`` and
                                              ``INV_LIMIT``. Reads 0.
0x05            ``INV_STATUS``        RO      bit 0 busy, bit 1 done, bits 15:8 count of
                                              completed invalidations (wraps)
0x06            ``ERR_INJECT``        RW      bit 0 single-bit error, bit 1 double-bit error,
                                              each cleared when used
0x08            ``CORR_COUNT``        RO      bits 31:0 correctable payload errors
0x09            ``UNCORR_COUNT``      RO      bits 31:0 uncorrectable payload errors
0x0A            ``TBL_ERR_COUNT``     RO      bits 31:0 table read errors
0x10 to 0x1F    ``WINDOW[0..15]``     RW      bit 16 enable, bits 15:0 root index. A write
                                              starts an invalidation of that window.
==============  ====================  ======  ===================================================

``INV_STATUS.busy`` is 1 from the start of an invalidation until it has
completed and all walks that it poisoned have ended. ``INV_STATUS.done`` is set
at completion and cleared by the next start. The counters saturate at 2^32 - 1.
``TBL_ERR_COUNT`` counts table responses with ``tbl_resp_error`` that a walker
accepts, including one that a poisoned walker waits for and drops (section 7.4). ``CORR_COUNT`` and ``UNCORR_COUNT`` count payload reads of hits.
``ERR_INJECT`` bit 0 flips data bit 0 and bit 1 flips data bits 0 and 1 of the
next fill's payload word. A read of ``TABLE_BASE`` or ``WINDOW[w]`` returns the
value in use, which a write changes at the edge where the invalidation that it
starts enters R2.

6.1 Error injection with change C1
----------------------------------

With change C1, ``ERR_INJECT`` has a third bit. Bit 2 flips check bit
``c[6]`` (payload word bit 40) of the next fill's SRAM word. It is 0 after a
core reset, is written and read back as bit 2, and is cleared by the next
fill's SRAM write together with bits 0 and 1. A write at the edge of that SRAM
write is kept and arms the following fill. Bits 0 and 1 behave as without the
change. The word is flipped by the OR of the set bits' masks: bit 0 or bit 1
flips ``d[0]``, bit 1 flips ``d[1]`` and bit 2 flips ``c[6]``.

Each hit on the entry after the fill gives the outcome below until the entry
is removed or written again. The fill's own response is computed from the true
payload. A normal response is that of a clean entry, with fault 4 if the
request lacks the permission.

========  ============================  ========  ======  ===========================  ================  =======
Bits 2:0  Flipped bits                  Syndrome  ``pe``  Response                     Counted in        Entry
========  ============================  ========  ======  ===========================  ================  =======
000       none                          0         0       normal                       none              valid
001       ``d[0]``                      3         1       normal                       ``CORR_COUNT``    valid
010       ``d[0]``, ``d[1]``            6         0       fault 6                      ``UNCORR_COUNT``  cleared
011       ``d[0]``, ``d[1]``            6         0       fault 6                      ``UNCORR_COUNT``  cleared
100       ``c[6]``                      0         1       normal                       ``CORR_COUNT``    valid
101       ``d[0]``, ``c[6]``            3         0       fault 6                      ``UNCORR_COUNT``  cleared
110       ``d[0]``, ``d[1]``, ``c[6]``  6         1       device ID bits 2:0 inverted  ``CORR_COUNT``    valid
111       ``d[0]``, ``d[1]``, ``c[6]``  6         1       device ID bits 2:0 inverted  ``CORR_COUNT``    valid
========  ============================  ========  ======  ===========================  ================  =======

Value 011 gives the same word as 010, so a hit returns fault 6 with
``resp_addr`` and ``resp_device`` 0, is counted in ``UNCORR_COUNT``, and
clears the entry, after which the next lookup of the range misses. Value 111
gives the same word as 110. Syndrome 6 with odd parity is decoded as a single
error in ``d[2]``, so a hit returns fault 0 (when permitted) with the correct
``resp_addr`` and with ``resp_device`` equal to the true device ID XOR 0x07. It
is counted in ``CORR_COUNT``, the entry stays valid, and every later hit on it
returns the same.

7 Ordering and collisions
=========================

This section gives the outcome, or states that the order is free, wherever two
requests or operations can meet on one address or resource. Edges are named as
in the Kyneton-RTW specification. An operation granted at edge g enters R2 at
edge g+3, and a request accepted at edge a enters R2 at edge a+1.

7.1 Order of responses
----------------------

Responses leave in the order in which their operations enter R2. Hits therefore
leave in the order in which their requests were accepted. A hit can overtake an
older miss, since the miss is answered by a replay or a fill that enters R2
later. Misses are taken from the pending buffer oldest first, but their walks
end in any order, so their responses are in no fixed order among themselves or
against later hits.

7.2 Two misses to one range
---------------------------

Two requests A and B, accepted in that order, miss on units of one range that is
not in the range cache. Both are parked in order and taken by two walkers, and
each walker replays its request first. If B's replay enters R2 at least two
edges after A's fill, it hits the entry that A filled, and B is answered without
a walk. Otherwise both requests are walked, each fill answers its request,
and the later fill clears the earlier fill's entry before it writes its entry, so
that the range is held once. The two responses leave in the order in which their
fills or the replay enter R2, which is free. Requests to one range in different
windows do not interact.

7.3 A hit behind a fill
-----------------------

A fill granted at edge g enters R2 at g+3 and writes its entry and payload word
at g+5, and slot g+4 stays empty. No request is accepted at edges g+2 and g+3. A
request accepted at edge g+4 or later is compared against the filled entry and
reads the new payload. A request accepted at edge g+1 or earlier is compared
against the entries as they were before the fill. If it matched an entry that
the fill replaces, it is answered with the old payload before the fill's
response. If it missed, it is parked, and its replay sees the fill unless the
entry has been replaced or cleared meanwhile.

7.4 An invalidation racing walks and fills
------------------------------------------

An invalidation granted at edge g enters R2 at edge e = g+3 and clears
overlapping entries at e+2. The outcomes are these:

* A request accepted before e that hits is answered from the entry as it was,
  and its response leaves before completion. One that misses is walked after e.
* A request accepted at e+1 or later does not hit a cleared entry. Acceptance at
  e-1 and at e is refused.
* A fill granted before g enters R2 before e, and is cleared at e+2 if it
  overlaps. Its response leaves before completion.
* No replay, fill or response-only operation is granted at edges g to e.
* Every walker that is busy at e is poisoned, whatever its window and address.
  A walker with a table read outstanding at e, including a read loaded into the
  table request register at e, issues no further read until that read's
  response has returned, and drops the response. Its restarted walk uses only
  table reads issued after e, and its pending fill or response-only request is
  dropped. A replay in flight at e that hits is answered normally, and one that
  misses is walked after e.
* The walk cache is cleared at e, and the cached root of the named window, or
  all roots, is flushed at e.

After completion no response carries a translation taken from a table read
issued before e or from an entry filled by such a read. Responses that leave
before completion can carry the old or the new translation. The fabric manager
must write the new table into pooled memory before it starts the invalidation.

7.5 A register write racing a root read
---------------------------------------

A write of ``TABLE_BASE`` or ``WINDOW[w]`` takes effect at the entry edge e of
the invalidation that it starts, together with the root flush and the poisoning.
A root read issued before e, or waiting in the table request register or loaded
into it at e, is discarded when it returns. The walker then reads the root again
at the new address. A root install at e loses to the flush. No root read at the
old base or the old root index is used after e. A window disabled by the write
answers all later misses in that window with fault 1, and its range-cache
entries are cleared at e+2.

7.6 Two invalidations
---------------------

A write of ``INV_START``, ``TABLE_BASE`` or ``WINDOW[w]`` that would start an
invalidation while ``INV_STATUS.busy`` is 1 is held in the crossing and
performed once ``busy`` falls. Ring frames addressed to this block meanwhile
leave with bit 10 set, reads of ``INV_STATUS`` included. Invalidations are
therefore performed one at a time in the order of their writes, and each walk
restarted by one ends before the next is performed.

7.7 Caches at a clear
---------------------

A walk-cache insert or a root install at the edge of a clear or flush is lost.
Two walkers that read the same table entry can both insert it, so that a set
holds the key in both ways. Both copies hold the entry as read, and a probe that
hits both ways may return either.

7.8 Ring access while a domain is in reset
------------------------------------------

While the core is in reset, and until the reset handshake of the crossing has
completed, the ring node forwards all frames. Frames addressed to this block
leave with bit 10 set and nothing done, and frames for other nodes pass
unchanged. A core reset clears all registers, so an access performed before it
is lost with the rest of the configuration. A fetch that completed before a core
reset is still returned by the next accepted read, and one that had not
completed is dropped.

While the ring domain is in reset, ``ring_out_valid`` is 0 and ring input is
dropped, at the edges given in the Kyneton-RTW specification, section 3.2. A
frame that passes through the node at that time is cut short and discarded by
the nodes downstream. After the reset the node drops ring input until it has
seen an idle cycle and takes a header only after it. Its fetch buffer is empty,
so the first accepted read returns bit 9 = 0. An access held by the core side and not yet performed is dropped. One
that the core had already performed stays performed. The core keeps translating
throughout.

A ``TABLE_BASE`` or ``WINDOW[w]`` write is held unacknowledged in the crossing
from the start of its invalidation, and the register is written from the
crossing's held data at the entry edge e. If a ring reset abandons the write
before e, the register is not written, but the invalidation, which has already
started, still runs and completes. A write that was
still waiting for a busy invalidation (section 7.6) has started nothing and is
dropped. The fabric manager reads ``INV_STATUS`` and the register back after a
ring reset to learn which of these took place.
