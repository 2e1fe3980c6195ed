=============================================
Run 13: make signoff with the closure fixes
=============================================

Run 13 was one ``make signoff`` in a fresh clone of commit 2ce8df6 with an
empty build folder, started at 20:46. It carried run 11's flow with the three
fixes of run 11's record: the scan restitch that moves only cells serving
``scan_out`` alone and proves that no logic input changed source, the reset
pins' hold timed in the flow, and the SRAM grid's M6 and M7 straps of
0.544 um at a 1.8 um pitch. Threads as in run 11.

1 Stage times
=============

The wall times below are from the stage logs and the file times.

==================  ==========  ==========================================
Stage               Wall time   Note
==================  ==========  ==========================================
Synthesis           2:53        63,200 cells, 10,239 flops
Floorplan           1:40        new SRAM grid straps
Global placement    8:06
Placement           2:50
Clock tree          7:22        2,797 hold buffers, restitch check passed
Global routing      14:55       127 hold buffers, no overflow
Detailed routing    1:50:25     0 violations after 7 iterations
Repair and final    3:59        nothing left to repair
Hand-off            about 7     three corners, one session each
Sign-off            20:50
==================  ==========  ==========================================

Sign-off's equivalence and RTL proof were also run on the clock-tree
database while routing went on, and passed.

2 Sign-off
==========

The sign-off step of ``make signoff`` gave::

    SIGNOFF FAIL kyneton_rtw (not signed off): 27 passed; failed: clocks
    fail pending/slew/*: nothing fails under the pending row kyneton_rtw:clocks:slew/*: remove the row

Every check passed on the design. The one failure is the checkout's
``signoff/pending``, which still held run 9's clock-slew row, and the
clock slew now reads 40.1 ps at TT. With the pending list emptied (commit
231356b), the same ``signoff run`` with ``--record`` was repeated on the same
databases; its verdict is given in section 4.

The figures below compare run 13 with runs 9 and 11, from sign-off and the
own checks.

=======================================  ===========  ===========  ===========
Figure                                   Run 9        Run 11       Run 13
=======================================  ===========  ===========  ===========
Setup WNS, SS                            +7.4 ps      +22.6 ps     +16.4 ps
Hold WNS, FF, both modes                 +7.2 ps      -6.8 ps      +0.9 ps
Clock-pin slew at TT                     62.5 ps      57.0 ps      40.1 ps
Clock skew (sign-off)                    n/a          56.4 ps      55.8 ps
Hold buffers (tree and global route)     about 7,200  3,031        2,924
Cell area                                9,691.6 um2  9,391.5 um2  9,382.2 um2
Static IR drop, VDD and VSS              1.53, 1.20%  1.52, 1.21%  1.44, 1.20%
Power                                    65.0 mW      65.2 mW      65.2 mW
DRC errors beyond a stock block's        0            22           0
=======================================  ===========  ===========  ===========

The worst paths of each group were read from sign-off's reports:

- Setup at SS: ``u_miss/g_walker[3].u_walker/state[2]`` to
  ``u_miss/u_walk_cache/ram_base[32]``, +16.4 ps. At TT and FF the worst
  setup path starts at the input ``tbl_req_ready``.
- Hold in both modes: at FF from ``scan_in[2]`` to the scan input of
  ``u_miss/g_walker[7].u_walker/op_req[51]``, +0.9 ps, and at SS and TT
  from ``scan_in[11]`` to a scan input in bank 3, +3.6 and +6.9 ps. Since
  the chains are cut by clock leaf, a chain starts wherever its first leaf
  lies, and the net from the pin is long.
- Shift-mode setup: ``u_config/u_crossing_ring/access_addr[1]`` to
  ``u_config/u_crossing_core/read_data[7]``, +193.8 ps at SS.

3 Own checks
============

The own checks of ``make signoff`` all passed, and each deliberate fault was
caught. ``make signoff`` took 3 h 13 min in all.

=======================================  ===========  ===========
Figure                                   Run 11       Run 13
=======================================  ===========  ===========
Scan flush                               16 chains    16 chains
Insertion delay, SS, routed              323.4 ps     319.7 ps
Skew, SS, routed                         60.2 ps      61.9 ps
Insertion delay and skew, FF, routed     203.8, 46.2  200.8, 45.8
Tree estimate, SS (insertion, skew)      331.2, 58.6  329.1, 58.1
Utilization after routing                52.0%        51.9%
SLVT share of logic cells                19.2%        19.4%
Four-state reset                         pass         pass
=======================================  ===========  ===========

The routed skew of 61.9 ps leaves 8.1 ps under the 70 ps that the
specification aims at for revision B.

4 Sign-off repeated
===================

With ``signoff/pending`` emptied (commit 231356b), ``signoff run
signoff/kyneton_rtw.toml -j 8 --record`` ran again on run 13's databases, in
23 minutes beside revision B's trial::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS kyneton_rtw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is that run's record.

5 Not checked
=============

The hold slack of +0.9 ps leaves no margin for the top level's flat timing,
which the specification meant to keep; the scan inputs' first steps were not
repaired to a wider target.
