Cells by unit after the area recovery (area-2)
==============================================

This record splits release 1.2's layouts by unit as run record area-1 split
release 1.1's, with the same script (``make unit-table``). The units follow
the 1.2 hierarchy: ``u_step`` is the shared recursion step, and the down and
up passes hold their own row state. The netlists are those of run record-1,
a ``make signoff`` of commit 04b88b3 with ``RECORD=1`` in the working
build folder, whose layouts the release run repeats (its cell counts are in
*Serandite-RPO release notes*, section *Release 1.2*).

Partition
---------

============== =========== ========== ====== ====== =========== ======
Unit           Synthesis   Synthesis  Flops  Flops  Final       Final
               1.1         1.2        1.1    1.2    1.1         1.2
============== =========== ========== ====== ====== =========== ======
down pass      6,338       3,730      776    519    6,688       3,813
up pass        7,941       3,324      1,033  764    8,257       3,407
shared step    (in both)   3,503      (none) 269    (none)      3,596
vote and cost  2,991       2,969      315    315    3,099       3,054
bank ports     834         825        432    432    1,172       971
banks and ties 5           5          0      0      1,110       583
configuration  634         656        345    345    760         761
clock tree                                          482         653
ports and      125         121        88     88     1,279       1,302
other
total          18,868      15,133     2,989  2,732  22,847      18,140
============== =========== ========== ====== ====== =========== ======

The down and up passes of 1.1 are counted with their own steps. Cells that
compute a step's outputs or feed its selects change sides between a pass
and the step, as area-1 explains, so the three recursion rows are best read
together: 14,945 cells as routed in 1.1 and 10,816 in 1.2.

========================================= =========== ===========
Cells added in layout                     1.1         1.2
========================================= =========== ===========
global placement, fanout and slew         3,061       2,524
port buffers                              234         234
design repair at detailed placement       378         246
tie cells at the banks                    632         108
clock tree                                482         653
setup repair                              383         471
hold repair                               528         471
removed again                             1,819       1,754
========================================= =========== ===========

The shared step saved 3,735 cells and 257 flops at synthesis, where the
plan estimated 4,000 cells and about 270 flops. Tie sharing saved 524 cells,
and the read-data limit of the run-time SRAM views removed the repeaters
that the 192 read-data nets took in 1.1 (202 left there). The setup repair
now adds cells only at the tree stage, because the routes met the margin in
this run. The clock tree grew by 171 buffers, on the narrower and taller
outline, where its leaves drive fewer registers each.

Top
---

The top's RTL did not change, and it synthesizes to the same 23,841 cells.
As routed it holds 32,308 cells against 31,513 in area-1.

========================================= =========== ===========
Cells added in layout                     1.1         1.2
========================================= =========== ===========
global placement, fanout and slew         5,130       4,179
port buffers                              148         153
design repair at detailed placement       377         458
tie cells at the store SRAMs              412         70
clock tree                                962         932
setup repair                              502         613
hold repair                               624         2,237
diodes at the partitions and router's     973         968
========================================= =========== ===========

The hold repair took 1,613 more cells than in 1.1. The top repairs hold to
0.15 ns in place of 0.1 ns, and with the vias at the LEF's resistance
its estimates read long wires closer to extraction (run record rc-1). The
registers that take most of them are ``u_lateral.cost_1`` (484 cells for
480 flops), ``u_lateral.cost_0`` (279) and ``u_config`` (278). The
``scan_en`` tree (900 cells) and the tree of the tie-high that holds the
reset pins of 4,441 registers without a reset (750 cells) are the largest
single nets.

Not done
--------

The hold cells on ``cost_1`` point at a clock offset between the lateral
stage's gated branches, which was not examined. The tie-high's tree could
be replaced by tie cells in groups of eight, about 190 cells by area-1's
estimate, which was not tried.
