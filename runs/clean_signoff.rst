=================================================
Run 11: make signoff from a clean checkout
=================================================

Run 11 was one ``make signoff`` in a fresh clone of commit 448e188 with an
empty build folder, from 17:53 to 20:53 (2 h 59 min). It carried the closure
work of run 10: the table port without the four unread flops, leaves of 24
registers within 40 um, ICGx3 gates, balancing to 55 ps and the scan chains
cut again by clock leaf after the tree. The flow ran on 8 threads, detailed
routing on 12, sign-off on 8 and the own checks on 4.

1 Stage times
=============

The wall times below are the tools' own, from the stage logs.

==================  ==========  ==========================================
Stage               Wall time   Note
==================  ==========  ==========================================
Synthesis           2:58        63,200 cells, 10,239 flops
Floorplan           1:13        grid and scan swap
Global placement    6:55        chains stitched by location
Placement           2:15
Clock tree          6:16        2,902 hold buffers (6,943 in run 9)
Global routing      13:27       129 hold buffers (256 in run 9)
Detailed routing    1:43:35     0 violations after 8 iterations, 29.5 GB
Repair and final    3:14        nothing left to repair
Hand-off            6:18        three corners, one session each
Sign-off            21:20
Scan flush, checks  about 12    flush, deliberate faults, own checks
==================  ==========  ==========================================

2 Results
=========

Sign-off gave SIGNOFF FAIL: 22 checks passed, and gatesim, equiv, rtl, drc,
slack and clocks failed. Every own check passed, and the scan flush passed
on all 16 chains. The figures below compare run 11 with run 9.

=======================================  ===============  ===============
Figure                                   Run 9            Run 11
=======================================  ===============  ===============
Setup WNS, SS (sign-off)                 +7.4 ps          +22.6 ps
Hold WNS, func, FF (sign-off)            +7.2 ps          +4.1 ps
Hold WNS, shift, FF (sign-off)           met              -6.8 ps
Clock-pin slew at TT (sign-off)          62.5 ps          57.0 ps
Insertion delay, SS, routed (own)        336.4 ps         323.4 ps
Skew, SS, routed (own)                   74.0 ps          60.2 ps
Insertion delay and skew, FF (own)       200.6, 45.4 ps   203.8, 46.2 ps
Cell area (sign-off)                     9,691.6 um2      9,391.5 um2
Utilization after routing (own)          53.3%            52.0%
SLVT share of logic cells (own)          18.0%            19.2%
Power (sign-off, TT)                     65.0 mW          65.2 mW
=======================================  ===============  ===============

The clock slew, skew and utilization targets were met. The worst setup path
at SS runs from ``u_miss/g_walker[0].u_walker/state[1]`` to
``u_miss/u_root_cache/root_base[9][34]``. The worst functional hold path at
FF goes from ``u_miss/u_walk_cache/ram_base[38]`` into the walk cache's data
SRAM (``wd_in[46]``), and the worst at SS from ``scan_in[15]`` to the ring
node's ``ring_out_data[7]`` scan input.

3 Misses
========

Equivalence, the RTL proof and one gate-level run failed on the same fault::

    fail registers: 2 of 10239 registers' next states differ from the synthesised
         netlist: u_lookup.u_queue.resp_addr[39], u_lookup.u_queue.store[2][50]
    fail final/test=backpressure,seed=3: ... seen fault 0 device 62 address 3a44cc135e1c,
         expected ... address 3ac4cc135e1c

The restitch after the tree (``scan_reorder.tcl``) found each chain's end by
walking back from ``scan_out`` to the last flop, and moved the last cell on
that walk to the new last flop. On chain 14 that cell was a repair buffer
(``place8190``) that also drove three logic pins, so the logic that read
``store[2][50]`` read another flop. The walk now stops at the first net with
another load, and the restitch traces every logic input back through
buffers and inverters before and after and stops (FLW-0946) if a source
changed. On run 11's placement the old walk fails that check on four pins
and the new one passes.

DRC found the SRAM grid's 0.8 um M6 and M7 straps over the 640 nm maximum
width (M6.W.2 and M7.W.2, 11 each, two SRAMs). The deck reads sampled
windows, and none of run 9's fell on these straps. The grid now lays 0.544 um
straps at a 1.8 um pitch (``pdn.tcl``).

Hold in shift mode missed by 6.8 ps at FF and 4.7 ps at TT, from ``rst_n`` to
the first stage of the core reset synchronizer. The functional SDC takes the
reset pins' hold off, since they are asynchronous there, so the flow never
repaired this path, which shift mode times with a zero minimum delay. The
clock-tree hook now times their hold in the flow.

The clocks check failed only on its pending row: the slew row of run 9 had
nothing left to hold.

4 Not checked
=============

The fixes of section 3 were checked on run 11's databases as stated, not by
a new sign-off. Run 13 repeats ``make signoff`` from a clean checkout with
them.
