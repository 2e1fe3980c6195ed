=====================================
Run 1: first synthesis at ENTRIES = 24
=====================================

The first synthesis of the full RTL (commit 85513c4) used ENTRIES = 24, hierarchy
kept, at the slow corner. Yosys reported, for the whole design::

    70552 1.19E+04 kyneton_rtw
    Chip area for top module '\kyneton_rtw': 11926.725400
      of which used for sequential elements: 3399.472800 (28.50%)

Of the 70,552 cells, 5,995 were buffers and 7 ties, which leaves about 64,550
logic cells, with 11,658 flops and 121 clock gates. The banks came to 6,134 cells
each and the miss path to about 23,500, against 15,000 in the plan's size table.
The walkers (about 1,870 cells each) and the root cache (about 5,000 cells, 952
flops) account for most of the difference.

The sizing rule of the specification takes ENTRIES as the value in 16 to 28 that
comes nearest 50,000 cells. Each entry costs about 1,000 cells across the four
banks, so 16 entries was the nearest. ENTRIES was set to 16 (commit 8128ff7),
and every bench run passed at 16 and at 24.

The synthesis at ENTRIES = 16 gave 63,290 cells, 58,415 of them logic cells
(4,865 buffers), with 10,243 flops and 89 clock gates. The logic count stays
above the plan's 46,000 to 50,000 because the miss path is larger than planned.
A shared table-address adder and a narrower root-cache read path would reduce
it, and neither has been tried.
