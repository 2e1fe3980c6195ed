=================================================
Run 7: the clock port's wire and the root buffers
=================================================

Run 7 rebuilt run 6 from a clean build folder with the flow of commit 1f78b02,
eight threads, to global routing. Up to that point its flow differs from run
6's only in files that no stage before detailed routing reads, and it gave the
same figures: the same clock-tree log lines, 4,853 hold buffers, and after
global routing::

    worst slack max 0.4
    worst slack min 15.0
    tns max 0.0

1 Diagnosis
===========

The own clock-tree check on ``4_cts.odb`` again read 361.1 ps of insertion
and 65.2 ps of skew at the slow corner. The clock path to the latest register,
with the arrival at each cell's output (slow corner, clock wires at M5's
values), was::

    clkbuf_0_clk            BUFx12     101.6
    delaybuf_17_clk         BUFx12     137.2
    clkbuf_2_1_0_clk        BUFx12     178.0
    clkbuf_leaf_9_clk       BUFx12     223.1
    delaybuf_10_clk         BUFx12     256.0
    u_icg_clone_1           ICGx1      289.4
    clkbuf_0_..._clone_1    BUFx12     325.2
    clkbuf_3_7__f_..._1     BUFx12     360.3

The first stage took 101.6 ps, three times any other. The clock port is on the
south edge at x = 94.56 um, and the tree builder had put both root buffers at
the middle of their sinks, 46 um and 64 um north of it. The SDC's driving
cell for the port (BUFx2) drove that wire alone, and the roots' inputs saw::

    sink clkbuf_regs_0_clk BUFx12_ASAP7_75t_L at 94.6 64.1 arrival 53.1 slew 111.5
    sink clkbuf_0_clk BUFx12_ASAP7_75t_L at 95.2 46.3 arrival 52.2 slew 110.9

This is the share of the insertion delay that earlier records put down to the
port's driver.

2 Trial
=======

In a scratch session on run 7's ``4_cts.odb``, the two root buffers were moved
to the port, and the check's measurement was repeated:

===================================  =========  ======
Root buffers                         Insertion  Skew
===================================  =========  ======
Where the tree builder put them      361.1      65.2
10 um north of the port              320.0      59.8
At the core edge beside the port     314.7      60.1
===================================  =========  ======

3 Fix
=====

The clock-tree stage (``cts_repair.tcl``) now moves every buffer that the
clock port drives to the core edge beside the port before the balancing
passes, and the final detailed placement legalizes them. Run 7's detailed
routing was stopped during pin access, and run 8 was started from its
placement with the new clock-tree stage.

Not done in this run: detailed routing, and every later stage.
