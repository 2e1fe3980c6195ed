=============================================
Run 10: clock leaves, gates and scan order
=============================================

Run 9 left one sign-off miss, clock slew at TT on four pins of one leaf, and
two own-check misses: skew of 74.0 ps at SS after routing, close to the 80 ps
limit, and 53.3% utilization, 5% of which were hold buffers on scan inputs.
Run 10 is a set of trials on run 9's placed database (``3_place.odb``), each
run through the clock-tree stage and some through global routing, with four
threads each. They decided the tree settings and the scan order of the flow
of commit 448e188.

1 Clock slew
============

The four pins hang on ``clknet_leaf_121_clk_regs``. A probe on run 9's
routed database with the extracted parasitics of each corner gave::

    u_lookup/u_resolve/r5_offset[3]$_DFF_P_/CLK  62.5 ps (TT)  69.9 ps (SS)
      driver clkbuf_leaf_121_clk_regs BUFx12_ASAP7_75t_L, fanout 30,
      sinks over 31.3 x 37.3 um, driver output 30.9 ps (TT)

The buffer's own output is fast, and the wire to the far pins adds about
30 ps. The builder's clusters of 30 registers within 60 um allowed such a
leaf. Smaller leaves were tried, with the slowest register clock pin read at
SS from global-route parasitics:

======  ==================  ===============  ===================
Trial   Leaf cluster        Register leaves  Slowest pin at SS
======  ==================  ===============  ===================
run 9   30 within 60 um     153              69.9 ps (routed)
A       30 within 40 um     154              64.4 ps
B       24 within 40 um     191              55.5 ps
======  ==================  ===============  ===================

Trial A only split the widest clusters, and its slowest pins (leaves 104 and
110) sat about where run 9's routed ones did. Trial B leaves about 12 ps to
the limit at TT, taking the SS-to-TT difference of run 9's worst pin (7.4
ps). The flow takes 24 within 40 um.

2 Skew and insertion delay
==========================

The latest registers in trial A were the gated ones. The own check's path
trace on trial A's tree::

    LATE  u_miss/g_walker[0].u_walker/op_payload[7]$_DFFE_PP_/CLK 342.8
      clkbuf_0_clk > clkbuf_1_1_0_clk > clkbuf_2_3__f_clk > clkbuf_leaf_10_clk (179.4)
      > u_icg ICGx1 (231.2) > clkbuf_0_..gated_clk (284.6) > clkbuf_4_11_0_..gated_clk (338.2)
    EARLY u_miss/u_root_cache/root_valid[13]$_SDFF_PP0_/CLK 280.2

The ICGx1 took 52 ps from its clock pin to the first buffer of its subtree.
The balancing step removes delay buffers only while the latest arrival
falls, so the bank gates' padding (two delay buffers on the path to bank 0's
entry 0) stayed behind the walker gate. The gates were made ICGx3 (LVT), and
the balancing limit lowered from 80 to 55 ps, so that removals that pull the
earliest register down are refused. The own clock-tree check on each
``4_cts.odb`` (SS, placement parasitics, clock wires at M5 values) gave:

======  ===============  ======  ========  ==========  =======
Trial   Leaf cluster     Gates   Balance   Insertion   Skew
======  ===============  ======  ========  ==========  =======
run 9   30 within 60 um  ICGx1   80 ps     342.8 ps    65.4 ps
A       30 within 40 um  ICGx1   80 ps     342.8 ps    62.6 ps
B       24 within 40 um  ICGx1   80 ps     342.8 ps    68.1 ps
C       30 within 40 um  ICGx3   80 ps     327.2 ps    74.3 ps
D       30 within 40 um  ICGx3   55 ps     327.2 ps    59.3 ps
E       24 within 40 um  ICGx3   55 ps     332.9 ps    65.0 ps
======  ===============  ======  ========  ==========  =======

In trials C to E the latest clock pin is the pending buffer's write clock
(``u_miss/u_pending/u_ram/u_macro/wclk``), which the SRAM step cannot bring
nearer the median from any of its candidate nets. Trial E, the flow's
setting, trades 5.7 ps of estimated skew against trial D for the slew
margin of section 1. Run 9 gained 8.6 ps of skew from this estimate to the
routed tree, so E's routed skew may reach about 74 ps, above the 70 ps that
the specification aims at for revision B and below the 80 ps limit.

3 Scan order and hold buffers
=============================

A probe restitched run 9's chains on its own tree (``4_cts.odb``, hold
buffers removed by the restitch) and counted the scan inputs below the 15 ps
hold repair target at FF, with placement parasitics:

========================  =========  ==========  ===========  ==========
Order                     Same leaf  Other leaf  Worst slack  Scan wire
========================  =========  ==========  ===========  ==========
By location (run 9)       1,122      4,143       -49.2 ps     17 mm
By leaf, far to near      1,077      403         -37.8 ps     67 mm
By leaf, strips (flow)    1,609      367         -41.5 ps     42 mm
========================  =========  ==========  ===========  ==========

Every scan step inside one leaf had between 10 and 15 ps of hold slack or
more, so the steps below the target inside a leaf are those that the 15 ps
margin catches, not skew. The flow takes the order by leaf with the flops of
a leaf in strips, which needs 25 mm less scan wire than the order from far
to near for about 500 more buffered inputs. At the clock-tree stage the
trials inserted these hold buffers:

======  ============
Trial   Hold buffers
======  ============
run 9   6,943
A       2,717
B       2,895
E       2,832
======  ============

4 Not checked
=============

Trials C, D and E were stopped before the end of global routing, and no
trial was routed in detail, so their slew and skew after routing are
predictions from run 9's growth. The trials ran on run 9's synthesis, which
still held the four unread table-port flops (bits 59:56).
