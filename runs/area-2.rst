Cells by unit after the area recovery (area-2)
==============================================

This record splits release 1.2's layouts by unit as run record area-1 split
release 1.1's, with the same script (``make unit-table UNIT_FROM=<build folder>``). The units
follow the 1.2 hierarchy: ``u_step`` is the shared recursion step, and the
down and up passes hold their own row state. The netlists are those of run
signoff-7, a ``make signoff`` of commit dfc6dd0 in a clean clone, whose
layouts the release run signoff-8 repeats.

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
As routed it holds 32,052 cells by this count (sign-off counts 32,046)
against 31,513 in area-1.

========================================= =========== ===========
Cells added in layout                     1.1         1.2
========================================= =========== ===========
global placement, fanout and slew         5,130       4,179
port buffers                              148         176
design repair at detailed placement       377         447
tie cells at the store SRAMs              412         70
clock tree                                962         972
setup repair                              502         1,356
hold repair                               624         1,889
diodes at the partitions and router's     973         960
removed again                             1,540       1,955
========================================= =========== ===========

The repairs now read the vias at the LEF's resistance, so setup repair
sees misses that release 1.1's estimates hid (the routes read -0.167 ns
before repair), and it added 1,356 cells where
1.1 added 502. Hold repair took 1,889 cells, against 624 in 1.1, to end at
+0.042 ns in place of +0.021 ns. A first try with a hold margin of 0.15 ns
(run record-1, commit 04b88b3) took 2,237, 484 of them on the register
copy from ``u_lateral.cost_0`` to ``cost_1``, whose path meets hold without
them; with early wire delays counted at 0.8 in the repair that copy takes
146 (run record rc-1). The ``scan_en`` tree (920 cells) and the tree of the
tie-high that holds the reset pins of 4,441 registers without a reset (755
cells) are the largest single nets.

Windows 12 and 16
-----------------

After the recovery the design was synthesized once at each end of the
accepted windows, at commit 04b88b3 (``make strip-synth top-synth`` with
``STRIP_DEFINES`` and ``TOP_DEFINES`` set to ``RPO_WINDOW=16`` for 16).

====== ================ ============ ================= ==========================
Window Partition cells  Top cells    Design cells      Against 82,000 as placed
====== ================ ============ ================= ==========================
12     15,129           23,835       84,351            3% above before layout;
                                                       104,590 as placed
16     19,396           29,143       106,727           30% above before layout;
                                                       not laid out
====== ================ ============ ================= ==========================

Layout added 24% at the window of 12, so the window of 16 would place about
132,000 cells. Release 1.2 keeps the window of 12.

Not done
--------

The 146 hold cells left on ``cost_1`` follow a clock offset between the
lateral stage's gated branches (the copy's clock arrives 0.127 ns after
``cost_0``'s at the fast corner), which was not changed. The tie-high's tree could
be replaced by tie cells in groups of eight, about 190 cells by area-1's
estimate, which was not tried.
