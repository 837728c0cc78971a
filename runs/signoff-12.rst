Release 1.4 runs (signoff-12, signoff-13)
=========================================

Run signoff-12 was ``make signoff PNR_THREADS=8 RECORD=1
HANDOFF_RUN=signoff-12`` in the main checkout at commit 1c501ad, from an
empty build folder, on 8 cores from 18:20 to 19:33 UTC on 2026-12-24. With
``RECORD=1`` sign-off wrote each level's main figures into
``runs/signoff.csv`` instead of comparing them, and commit 701bd43 holds
them. Run signoff-13 was ``make signoff PNR_THREADS=8
HANDOFF_RUN=signoff-13`` in a clean clone of commit 701bd43 with an empty
build folder, beside the locked limits, testbench and model, and is the
release run of 1.4.

signoff-12
----------

================ ============================================ ====================
Level            Verdict                                      Setup, hold slack
================ ============================================ ====================
``rpo_strip``    SIGNOFF PASS, 29 checks, lock passed, record +0.953, +0.087 ns
                 written
``rpo_top``      SIGNOFF PASS, 30 checks, lock passed, record +0.682, +0.072 ns
                 written, density rules in
================ ============================================ ====================

Every own step passed ("every step passed"), each failing case failing as it
must, and hand-off 1.4 was built with 35 files. Its manifest names commit
``eccf5bb+local``, the commit that the main checkout had reached when the
hand-off step ran.

Layout
~~~~~~

The repair stage after detailed routing named one hold end in the partition
and seven at the top, each below 0.03 ns with timing windows on the layout
tool's extraction of the routed layout, and gave each one delay cell::

   window ends: grounded setup 0.952 hold 0.087, windows setup 0.399 hold -0.029, 1 ends named
   window ends: grounded setup 0.685 hold 0.072, windows setup 0.021 hold -0.000, 7 ends named

The seven at the top are store SRAM write data (``A_DIN``), at -0.000 to
+0.027 ns with windows and +0.176 to +0.241 ns grounded after the repair.
The top's global route ended 38 tracks over, the partition's 1. The grid
stage held 97 via stacks off, and all 114 rails of the band reached a strap.

Figures
~~~~~~~

- GDS, SHA-256: ``4ed1a5e2...`` for the partition and ``c8d27d8f...`` for
  the top.
- Cells as placed, sign-off's count: 18,137 in the partition (18,136 in
  1.3) and 33,899 in the top (29,193), 106,447 in the design (101,737).
  Cell area of the top 633,271 um2 (559,628), of the partition 315,455 um2.
- Die 3,470.04 x 1,735.02 um, 6.021 mm2, as in 1.3.
- Flat timing: func setup +0.703 ns (slow), hold +0.072 ns (fast) and
  +0.154 ns (slow); shift hold +0.072 ns (fast). Clock table: insertion
  2.159 ns and skew 0.384 ns at slow, 0.915 and 0.160 ns at fast.
- Hold buffers: 2.23% of the partition's cell area (471 cells), 0.90% of
  the top's (622 cells).
- Static IR drop: 0.079% in the partition, 0.600% in the top (0.444% in
  1.3, 0.507% in run route-4). Power of the top at the workload: 164.0 mW
  (161.2 mW in 1.3).
- Inputs: 76 ports, the largest 9.14 fF (``disp_sof``); the case with 25 fF
  added to ``disp_valid`` failed at 32.00 fF as it must.
- Views: 0 of 174 ports beyond 20 ps of sign-off at slow, typical and fast,
  the largest difference 9 ps (``prof_data[59]``, setup at slow).
- Antennas: sign-off's check passed at both levels, and the stricter deck
  found no marker over 31 rules on the top's merged GDS.
- Lockstep test against release 1.1: 10 seeds, 17.9 million comparisons, no
  difference; both one-cycle-late copies failed.

Density
~~~~~~~

The top's sign-off ran the kit's density rules on the merged GDS (``[decks]
density = true``) with no marker::

   Activ      Density % = 35.47%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.11%  [Min = 15.00%]
   Metal2     Density % = 37.07%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 47.21%  [Min = 25.00%,  Max = 70.00%]

``make strip-density`` met every metal rule on the partition's GDS and
listed its Activ (33.46%), which is judged on the merged GDS. ``make
density-unfilled`` (commit f1518b6) streamed both levels from the layouts
ahead of the fill stage and ran the same deck. Those layouts hold no filler
cells either, which the final stage places, so their Activ and GatPoly are
left out below, and the columns before fill give the drawn figures of the
final GDS for those two layers. Global density in percent of the outline,
the top's on the merged GDS:

========== ========== ========= ========= ========= =========
Layer      Limits     Partition Partition Top,      Top,
                      before    after     before    after
========== ========== ========= ========= ========= =========
Activ      35 to 55   33.46     33.46     32.80     35.47
GatPoly    15 min     25.18     25.18     23.11     23.11
Metal1     35 to 60   26.12     43.56     26.55     43.41
Metal2     35 to 60   13.75     38.71     13.62     37.07
Metal3     35 to 60   16.22     38.86     17.77     38.16
Metal4     35 to 60   16.70     45.53     16.16     43.86
Metal5     35 to 60    6.56     51.35      9.61     49.45
TopMetal1  25 to 70   12.55     42.36     11.56     41.33
TopMetal2  25 to 70   none      none      21.90     47.21
========== ========== ========= ========= ========= =========

Load of the fill
~~~~~~~~~~~~~~~~

Sign-off's extraction does not read the fill, so ``make fill-load`` joined
every fill shape to VSS in copies of both final layouts, extracted them as
sign-off does and timed them flat. Total capacitance at the slow corner, in
fF, read from sign-off's parasitics (whose unit is 1.12 pF):

============================================= ======== ======== ========
Net                                           Filled   Fill on  Change
                                                       VSS
============================================= ======== ======== ========
``net7418`` (``load_slew7438``, on the path   134.72   154.99   +15.0%
to the store SRAM's ``A_DIN[47]``)
``net2012`` (into ``A_DIN[47]``)              2.56     2.66     +4.0%
``clk`` (port to the root buffer)             37.00    44.09    +19.2%
``clknet_0_clk`` (root buffer's output)       177.05   191.90   +8.4%
``net6020`` (the lateral stage's heaviest     258.13   262.04   +1.5%
bus bit, into ``u_lateral.cost_0[283]``)
all nets of the top (pF)                      707.4    730.2    +3.2%
all nets of the partition                                       +11.7%
============================================= ======== ======== ========

==================================== ========== ==========
Figure                               Filled     Fill on
                                                VSS
==================================== ========== ==========
setup, func, slow                    +0.703     +0.659
hold, func, fast                     +0.072     +0.070
hold, func, slow                     +0.154     +0.186
hold, shift, fast                    +0.072     +0.070
insertion, slow                      2.159      2.237
skew, slow                           0.384      0.391
==================================== ========== ==========

Every check of the flat timing and the clock table passes with the fill on
VSS, so the fill takes at most 0.044 ns of flat setup and 0.002 ns of flat
hold at the fast corner.

Timing with switching neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-crosstalk`` ran on sign-off's parasitics of both levels, joined
flat. Slacks in ns, functional mode; the counts of ends below zero are
grounded/windows/reference, and those below the 0.10 ns hold margin too.
Shift mode has no end below zero in any column, and its setup is above
+26 ns.

=================== ====== ====== ======= ======= ========= ====== ===========
Class               Check  Corner Ground. Windows Reference Below  Below
                                                            zero   margin
=================== ====== ====== ======= ======= ========= ====== ===========
inside a partition  setup  slow   +0.953  +0.348  +0.721    0/0/0
partition to top    setup  slow   +3.521  +2.847  +2.783    0/0/0
top to partition    setup  slow   +3.348  +2.563  +2.630    0/0/0
inside the top      setup  slow   +0.669  +0.032  +0.412    0/0/0
into the SRAMs      setup  slow   +4.749  +4.614  +4.594    0/0/0
clock gates         setup  slow   +1.177  +0.607  +0.323    0/0/0
inside a partition  hold   fast   +0.111  +0.106  +0.100    0/0/0  0/0/0
partition to top    hold   fast   +0.131  +0.097  +0.113    0/0/0  0/2/0
top to partition    hold   fast   +0.169  +0.148  +0.163    0/0/0  0/0/0
inside the top      hold   fast   +0.068  +0.058  +0.057    0/0/0  134/252/244
into the SRAMs      hold   fast   +0.083  +0.031  +0.045    0/0/0  43/390/233
clock gates         hold   fast   +0.477  +0.415  +0.454    0/0/0  0/0/0
inside the top      hold   slow   +0.247  +0.217  +0.143    0/0/0  0/0/0
into the SRAMs      hold   slow   +0.214  +0.053  +0.118    0/0/0  0/12/0
=================== ====== ====== ======= ======= ========= ====== ===========

The rows ``inside the top`` counted the port delays from a register that
the session picked before it read the parasitics. Run record *Port budgets
in the timing with switching neighbours (xtalk-4)* gives them again from
the corrected step (grounded setup +0.703 ns, hold +0.154 ns at the slow
corner and +0.072 ns at the fast one), and the later release run
signoff-15 ran the corrected step. The other classes at the slow corner's hold are above +0.29 ns in every
column. No end is below zero with windows or in the reference, so no path
fails only in the reference. The clock, over the 16,130 flop and SRAM clock
pins of both levels, reads 2.160 ns of insertion and 0.384 ns of skew at
the slow corner grounded and with windows, and 2.166 and 0.384 ns in the
reference; at the fast corner 0.915 and 0.160 ns, and 0.918 and 0.160 ns.
``make top-crosstalk-fails`` raised the setup uncertainty by 0.649 ns and
the step then failed with 770 ends below zero with windows, as it must.

``make top-crosstalk-paths`` (commit 7460e83, which reads the twenty worst
ends of each check when none is below zero) read 40 ends at the slow corner
and 20 at the fast one. The worst setup path with windows runs from the
configuration register ``u_config.u_solve.value[60]`` into
``u_lateral.u_west.smooth[13]`` (+0.032 ns), the configuration fan-out that
xtalk-2 named. The worst hold paths are write data into the SRAMs, in the
partitions (bank 0's ``A_DIN[23]`` at +0.053 ns at slow, where the repeater
``rebuffer838`` on a net with 11.91 of 35.64 fF coupled loses 0.183 ns) and
at the top (the store SRAM's ``A_DIN[8]``, +0.107 ns at slow).

``make top-coupling-extract`` extracted both levels with couplings kept by
pairs over 0.1 fF. Its totals exceed sign-off's (1.10 times in the partition
and 1.03 times at the top, with 2.05 and 1.48 times the coupled part), so
its own comparison with sign-off's files fails its 5% tolerance, and the
release's figures above come from sign-off's parasitics. On it the clock
nets of the top have 51.5% of their capacitance in couplings and the
partition's 32.4%. The 20 nets with the largest share of coupling in
their total capacitance, among the clock nets, the reset and scan enable
trees and the SRAMs' clock, enable and address pins of both levels, at the
typical corner, are 13 scan enable and 6 reset nets of the top and one leaf
clock net of the partition:

===== ========= =========== ===================== ================ ============================
Share Level     Class       Net                   Coupled (fF)     Driver
===== ========= =========== ===================== ================ ============================
1.000 top       scan enable ``net324``            0.07 of 0.07     rebuffer324 buf_1
0.879 partition clock       ``clknet_leaf_4_clk`` 0.76 of 0.86     clkbuf_leaf_4_clk buf_8
0.875 top       scan enable ``net12526``          174.41 of 199.30 load_slew12578 buf_8
0.869 top       scan enable ``net12528``          89.44 of 102.95  load_slew12580 buf_4
0.867 top       reset       ``net12266``          13.15 of 15.16   load_slew12318 buf_8
0.864 top       scan enable ``net12525``          98.77 of 114.36  load_slew12577 buf_4
0.863 top       reset       ``net3912``           3.68 of 4.27     rebuffer3912 buf_8
0.850 top       reset       ``net5473``           2.26 of 2.66     load_slew5493 buf_8
0.849 top       reset       ``net12268``          14.87 of 17.52   load_slew12320 buf_8
0.845 top       scan enable ``net12543``          113.64 of 134.49 load_slew12595 buf_4
0.844 top       scan enable ``net730``            141.83 of 168.13 rebuffer730 buf_1
0.843 top       scan enable ``net12547``          96.44 of 114.41  max_cap12599 buf_4
0.841 top       scan enable ``net12529``          129.24 of 153.77 load_slew12581 buf_8
0.837 top       scan enable ``net1152``           217.96 of 260.44 rebuffer1152 buf_2
0.836 top       scan enable ``net807``            163.20 of 195.20 rebuffer807 buf_1
0.833 top       reset       ``net12275``          4.16 of 4.99     load_slew12327 buf_8
0.832 top       scan enable ``net12553``          117.41 of 141.08 load_slew12605 buf_4
0.830 top       reset       ``net5480``           15.14 of 18.25   load_slew5500 buf_8
0.828 top       scan enable ``net352``            42.25 of 51.00   rebuffer352 buf_1
0.826 top       scan enable ``net12545``          166.21 of 201.18 load_slew12597 buf_8
===== ========= =========== ===================== ================ ============================

No tool on the machine computes a noise pulse, so no noise check is made.

signoff-13
----------

Run signoff-13 ran from 19:00 to 20:18 UTC, 78 minutes on 8 cores, beside
the end of signoff-12 and the measurements below on the same machine, and
ended with "every step passed".

================ ============================================ ====================
Level            Verdict                                      Setup, hold slack
================ ============================================ ====================
``rpo_strip``    SIGNOFF PASS, 30 checks, lock and record     +0.953, +0.087 ns
                 passed
``rpo_top``      SIGNOFF PASS, 31 checks, lock and record     +0.682, +0.072 ns
                 passed, density rules in
================ ============================================ ====================

Both GDS files are signoff-12's byte for byte (``4ed1a5e2...`` and
``c8d27d8f...``), and so are sign-off's figures. Every own step passed, each
failing case failing as it must: the flat timing, the timing with switching
neighbours and their cases, the clock table, budgets, channels and chains
with their cases, the floorplan checks, the partition's density and its
case, the simulations and the lockstep test, the input capacitance and its
case, the stricter antenna deck with its cases, and the hand-off checks.
Hand-off 1.4 holds 35 files, each naming release 1.4, run signoff-13 and
commit 701bd43::

   SIGNOFF PASS rpo_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rpo_top: 31 passed; not applicable: frozen, rebuilt, faults
   handoff: build/handoff holds the 35 files of its manifest, every one unchanged, release 1.4, run signoff-13, commit 701bd43

CI (``.ci/run`` with an empty ``HOME``) passed in 9 minutes on a clean clone
of commit f1518b6, whose flow and checks are 701bd43's with two measurement
targets added.

Measurements beside the runs
----------------------------

These ran in signoff-12's build folder after it ended, and are not steps of
``make signoff``: ``make top-coupling-extract``, ``make
top-crosstalk-paths``, ``make fill-load SIGNOFF_JOBS=4`` and ``make
density-unfilled DENSITY_THREADS=4``, whose results are given above. The
capacitances of the named nets were read from sign-off's parasitics with a
short script of this run, not committed.

The kit's extra DRC rules ran on signoff-12's top GDS, which signoff-13
rebuilds byte for byte (``signoff run signoff/rpo_top.extra.toml --only drc
--out build/signoff/rpo_top-extra``), from 19:43 to 20:13 UTC, and passed:
862 rules and 0 violations, with the partitions and the kit's SRAMs as black
boxes. One deck's marker database holds two M2.d markers, on Via2 pads of
the partitions' own wires 2 um inside the south edges of ``u_strip1`` and
``u_strip3`` (at x = 1,337.76 and 3,024.48 um), which lie in the black boxes
and which sign-off does not count. The partition's own sign-off judged
those wires with the partition's other shapes and passed. They include the Activ fill's width and spacing rules (AFil.a,
AFil.a1 and AFil.b).

Not run or not checked
----------------------

- The top's global route overflow of the other nine placement seeds was
  taken afterwards, to global route only (run record *Global route of the
  release 1.4 top over ten seeds (route-5)*).
- Couplings through the fill, couplings across the partitions' outlines,
  noise pulses and the typical corner were not timed with neighbours.
- The fill's load on a capture clock alone was not bounded.
- Current density in the band's held rails was not judged.
