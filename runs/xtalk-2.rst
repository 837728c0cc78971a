Crosstalk tables of the 1.3 layout (xtalk-2)
============================================

These runs timed release 1.3's layout flat with switching neighbours, through
``make top-crosstalk`` at commit 9f451b2, in a copy of the build folder of run
signoff-11 (commit dc6232f), whose GDS files equal release 1.3's. Each run
used 4 threads. The step ran once on sign-off's parasitics, its default, and
once on the extraction with couplings kept by pairs of nets
(``XTALK_PARASITICS=pairs``, threshold 0.1 fF, ``make
top-coupling-extract``). Rows xtalk-2a and xtalk-2b of the table of runs
give their worst setup and hold with windows. *Serandite-RPO constraints*,
section *Timing with switching neighbours*, describes the step and its path
classes.

What was mended
---------------

No reference run had finished before. The open timer keeps only the last of
several unnamed late or early parasitics readings, so after the top's file and
the four partition instances were read with ``-max``, 84,258 drivers had no
parasitics and every reference run stopped. Each side is now read under a
name of its own and given to a scene, and both sides annotate every driver.
Read under one name, the scene times exactly as the flat timing does (setup
+0.774 ns, hold +0.102 ns at the slow corner).

The open timer's coupling factor then proved to act only at zero. A factor
of 2 on both sides timed exactly as a factor of 1, and the latest clock
arrival at a store SRAM stayed at 1.87 ns on the pairs extraction, while a
factor of 0 took it to 1.58 ns. The late side therefore reads copies of both
levels' parasitics with every coupling doubled (``scripts/coupling_scale.py``),
which raise the total capacitance by 47% at the top and 28% in the partition
on sign-off's files. With them the same arrival is 2.13 ns.

The layout tool's windowed timing takes only its crosstalk terms. With those
terms off as well, and nothing else changed, it gave the grounded worst slacks
to the picosecond (setup +0.773 ns, hold +0.102 ns, functional mode at the
slow corner), so the windowed columns differ from the grounded ones by
crosstalk alone. The log lines are in ``tools/logs/xtalk-2.txt``.

Tables by path class
--------------------

Slacks are in ns, functional mode, on sign-off's parasitics. The counts are
grounded/windows/reference.

Setup at the slow corner:

=================== ====== ========= ========= ========= ==========
Class               Ends   Grounded  Windows   Reference Below zero
=================== ====== ========= ========= ========= ==========
inside a partition  32,144 +0.953    +0.351    +0.721    0/0/0
partition to top       568 +3.618    +1.835    +2.145    0/0/0
top to partition       320 +3.563    +2.007    +2.205    0/0/0
inside the top      10,616 +0.773    -0.649    -0.703    0/239/82
into the SRAMs       1,094 +4.470    +3.922    +4.204    0/0/0
clock gates             63 +1.177    +0.038    -0.469    0/0/1
=================== ====== ========= ========= ========= ==========

Hold at the slow corner:

=================== ====== ========= ========= ========= ========== ==========
Class               Ends   Grounded  Windows   Reference Below zero Below 0.10
=================== ====== ========= ========= ========= ========== ==========
inside a partition  32,144 +0.371    +0.358    +0.363    0/0/0      0/0/0
partition to top       568 +0.446    +0.321    +0.388    0/0/0      0/0/0
top to partition       320 +0.572    +0.522    +0.530    0/0/0      0/0/0
inside the top      10,616 +0.102    +0.091    +0.084    0/0/0      0/25/38
into the SRAMs       1,094 +0.214    -0.131    +0.086    0/16/0     0/44/1
clock gates             63 +1.364    +1.134    +1.240    0/0/0      0/0/0
=================== ====== ========= ========= ========= ========== ==========

Hold at the fast corner:

=================== ====== ========= ========= ========= ========== ==========
Class               Ends   Grounded  Windows   Reference Below zero Below 0.10
=================== ====== ========= ========= ========= ========== ==========
inside a partition  32,144 +0.111    +0.106    +0.100    0/0/0      0/0/0
partition to top       568 +0.160    +0.126    +0.141    0/0/0      0/0/0
top to partition       320 +0.178    +0.165    +0.162    0/0/0      0/0/0
inside the top      10,616 +0.075    +0.056    +0.040    0/0/0      33/89/360
into the SRAMs       1,094 +0.063    -0.093    -0.012    0/29/5     49/394/245
clock gates             63 +0.477    +0.415    +0.407    0/0/0      0/0/0
=================== ====== ========= ========= ========= ========== ==========

No path runs from one partition into another. In shift mode setup keeps over
25 ns in every timing, and hold reads as in functional mode but for the top's
own class at the slow corner (+0.293 grounded, +0.274 windows, +0.213
reference). Over both modes and corners 268 ends are below zero with
windows: 239 setup ends in the top and 29 hold ends at SRAM data pins.

On the pairs extraction, which keeps 1.6 times the top's coupling of
sign-off's file, the windowed figures move by tens of picoseconds, and the
reference falls below them in every class:

============================== ========= ========= ========= ==============
Check, functional mode         Grounded  Windows   Reference Below zero
============================== ========= ========= ========= ==============
setup, slow                    +0.769    -0.703    -2.346    0/257/950
hold, slow                     +0.077    -0.134    -0.785    0/17/2,261
hold, fast                     +0.063    -0.096    -0.352    0/31/2,828
============================== ========= ========= ========= ==============

The clock
---------

Insertion and skew are over the 16,130 flops and SRAM clock pins of both
levels, in ns, against 5.1 and 0.7. Every figure is within them.

==================== ========= ========= ========= =========
Timing               Insertion Skew      Insertion Skew
                     slow      slow      fast      fast
==================== ========= ========= ========= =========
grounded             2.144     0.314     0.942     0.154
windows              2.144     0.314     0.942     0.154
reference            2.165     0.314     0.951     0.153
pairs, grounded      2.157     0.293     0.948     0.154
pairs, windows       2.157     0.293     0.948     0.154
pairs, reference     2.640     0.294     1.148     0.153
==================== ========= ========= ========= =========

The windows moved no clock arrival, as in run records *Clock nets' routing
rule of the partition (clock-1)* and *Crosstalk on the 1.3 layouts, first
look (xtalk-1)*. The top's 983 nets named for the clock hold 8.7% of their
capacitance as couplings in sign-off's file, and the reference's doubling
adds 21 ps to the insertion. The pairs extraction keeps 62% of the top's clock capacitance as
couplings, and its reference adds 0.48 ns. The skew hardly moves in either,
since the added delay is much the same on every branch.

Ends below zero in the reference only
-------------------------------------

On sign-off's parasitics 18 ends fail in the reference and meet with windows,
all in functional mode, and the two hold ends in shift mode too:

- 15 setup ends inside the top at the slow corner, from -0.524 to
  -0.038 ns. Ten are configuration registers (``u_config.u_shadow``,
  ``g_stage_prior``, ``u_stage_penalty``) and two the front end's
  ``cfg_data[27]`` and ``pix_data[27]``, all written from
  ``u_front_end.in_data[27]`` or ``in_cfg``. The others are
  ``u_lateral.u_subbin.remainder_4[10]``, ``u_lateral.mismatch`` and
  ``u_store.upr_prior[22]``.
- One setup end at a clock gate, ``u_lateral.u_west.u_gate`` (-0.469 ns,
  windows +0.038 ns).
- Two hold ends at the fast corner, the store SRAM's ``A_ADDR[4]``
  (-0.007 ns, windows +0.030 ns) and ``A_ADDR[3]`` (-0.004, +0.018 ns).

On the pairs extraction 10,609 rows fail in the reference only over both
modes: in functional mode 694 setup ends (597 in the top, 92 inside a
partition, 5 clock gates), 2,243 hold ends at the slow corner and 2,797 at
the fast one, of which 2,310 in the top, 251 into the SRAMs, 177 from a
partition to the top, 32 inside a partition and 27 into a partition.

The worst twenty read
---------------------

``make top-crosstalk-paths`` read, in functional mode, the twenty worst ends
of each corner that fail in the reference only, and the twenty worst with
windows of each check. For each stage of the windowed path it gives the delay
lost against the same path grounded, its net's couplings and the windows of
the net and its three largest neighbours. The reports are
``build/rpo_top/crosstalk/signoff/paths/`` and ``.../pairs/paths/``. These
are the findings, from sign-off's parasitics unless the pairs extraction is
named.

On sign-off's parasitics these are the 18 ends that fail only in the
reference, in functional mode, with the stage of each windowed path that
loses most against the same path grounded. Slacks are in ns, the grounded
one of the same path as the windowed one. Where the stage is ``u_front_end.in_data[42]``, the windowed path starts there rather
than at the reference's worst start.

============================================= =========== ====== ======= ======== =========================
End                                           Check       Ref.   Windows Grounded Stage losing most
============================================= =========== ====== ======= ======== =========================
u_config.g_stage_prior[1].u_group.value[23]/D setup, slow -0.524 +0.018  +1.948   max_cap5148/X
u_config.u_shadow.value[47]/D                 setup, slow -0.492 +0.013  +1.938   max_cap5148/X
u_config.g_stage_prior[0].u_group.value[23]/D setup, slow -0.471 +0.059  +1.986   max_cap5148/X
u_lateral.u_west.u_gate.u_cell/GATE           setup, slow -0.469 +0.038  +1.198   _19797_/Y
u_config.u_shadow.value[23]/D                 setup, slow -0.421 +0.073  +1.995   max_cap5148/X
u_config.u_shadow.value[133]/D                setup, slow -0.240 +0.145  +1.755   u_front_end.in_data[42]/Q
u_config.u_shadow.value[132]/D                setup, slow -0.217 +0.172  +1.772   u_front_end.in_data[42]/Q
u_front_end.cfg_data[27]/D                    setup, slow -0.194 +0.281  +2.203   max_cap5148/X
u_config.u_stage_penalty.value[5]/D           setup, slow -0.191 +0.179  +1.792   u_front_end.in_data[42]/Q
u_front_end.pix_data[27]/D                    setup, slow -0.185 +0.287  +2.208   max_cap5148/X
u_config.u_stage_penalty.value[4]/D           setup, slow -0.180 +0.192  +1.795   u_front_end.in_data[42]/Q
u_config.u_stage_penalty.value[11]/D          setup, slow -0.110 +0.283  +2.212   max_cap5148/X
u_lateral.u_subbin.remainder_4[10]/D          setup, slow -0.105 +0.189  +1.119   fanout5264/X
u_config.u_shadow.value[139]/D                setup, slow -0.094 +0.298  +2.229   max_cap5148/X
u_lateral.mismatch/D                          setup, slow -0.052 +0.267  +1.854   u_lateral.row_0[4]/Q
u_store.upr_prior[22]/D                       setup, slow -0.038 +0.058  +1.259   _36841_/Y
store SRAM 0 A_ADDR[4]                        hold, fast  -0.007 +0.030  +0.175   u_store.address[4]/Q
store SRAM 0 A_ADDR[3]                        hold, fast  -0.004 +0.018  +0.153   u_store.address[3]/Q
============================================= =========== ====== ======= ======== =========================

========================= ==== ===================== ============== ====================== ===============
Stage                     Loss Coupled of total (fF) Window (ns)    Largest neighbour (fF) Its window (ns)
========================= ==== ===================== ============== ====================== ===============
max_cap5148/X             0.96 107 of 165            2.422 to 4.664 net5695, 7.2           2.696 to 5.049
_19797_/Y                 0.29 75 of 135             2.501 to 3.744 net5111, 9.9           2.373 to 4.368
u_front_end.in_data[42]/Q 0.79 54 of 126             2.287 to 3.731 net1668, 12.5          2.376 to 4.220
fanout5264/X              0.38 37 of 72              2.310 to 3.354 _18579_, 3.7           2.341 to 6.778
u_lateral.row_0[4]/Q      0.72 66 of 111             2.303 to 3.632 net5704, 8.3           2.373 to 3.449
_36841_/Y                 0.46 44 of 64              2.528 to 8.257 _00416_, 11.8          2.313 to 3.824
u_store.address[4]/Q      0.12 61 of 118             1.028 to 1.581 net1847, 7.7           1.046 to 1.627
u_store.address[3]/Q      0.11 51 of 108             1.024 to 1.527 net1274, 13.9          2.591 to 2.995
========================= ==== ===================== ============== ====================== ===============

Losses are in ns, and windows are the rising ones, at the slow corner for
setup and at the fast one for hold. Every neighbour's window meets its
victim's but ``net1274``'s, a read data bit, which counts for hold all the
same.


- Configuration writes, setup. The worst ends that fail in the reference
  only are the same on both parasitics (-0.52 ns on sign-off's, -1.98 ns on
  the pairs extraction): registers written from ``u_front_end.in_data[*]``
  and ``in_cfg`` across the die. They meet with windows by 0.02 to 0.3 ns
  only because the windows cost them less: grounded they meet by 1.7 to
  2.2 ns. The loss sits on a few long nets of the write bus. ``max_cap5148``
  drives 165 fF, 107 fF of it coupled, and loses 0.96 ns. ``rebuffer5865``
  and ``rebuffer5866`` drive 263 and 338 fF, 71% and 66% coupled, and lose
  0.44 and 0.28 ns. The register ``u_front_end.in_data[42]`` drives 126 fF
  itself and loses 0.79 ns.
- Store SRAM address and write data, hold. On the pairs extraction the five
  worst ends at the fast corner that fail in the reference only are the
  store SRAM's ``A_ADDR[3]``, ``[4]``, ``[7]``, ``[0]`` and ``A_DIN[1]``
  (-0.35 to -0.27 ns). The next fifteen are scan hops into configuration
  and lateral registers (``SCD``, about -0.26 ns). The register that
  launches each hop drives its own functional net, coupled up to 87%
  (``u_lateral.u_west.smooth[12]``, 81%, mostly to other bits of its bus). The store's
  address and write data nets are also the 29 windowed hold misses.
  ``u_store.address[3]`` and ``[4]`` are driven by their register
  (``sg13g2_sdfrbpq_1``) straight into 108 and 118 fF, 47% and 52% of it
  coupled, and lose 0.11 to 0.12 ns at the fast corner. The write data nets
  are driven by ``sg13g2_buf_1`` repeaters into 117 to 160 fF, which also
  feed the next scan flop and a gate far off, with up to 59 fF coupled,
  mostly to the store's read data bus (``read_data_0``, repeated by
  ``sg13g2_buf_4``) and to other write data bits. They lose 0.39 to 0.44 ns
  of hold at the slow corner and 0.14 to 0.17 ns at the fast one. The early
  side takes every neighbour whatever its window, so windows that do not
  meet (write data 2.3 to 3.9 ns, read data 6.7 to 7.6 ns at the slow
  corner) do not help.
- Lateral stage, setup, the worst with windows. Ends
  ``u_lateral.u_subbin.group_value_1[*]`` and ``group_index_1[4]`` lose
  1.75 ns against the same path grounded, from
  ``u_lateral.u_east.path[94]``. Its register (``sg13g2_sdfrbpq_2``) drives
  208 fF, 142 fF of it coupled, and loses 0.50 ns. The next gate,
  ``remap6713`` (``sg13g2_a22oi_1``), drives 77 fF, 36 fF coupled, mostly
  to ``net1526`` (21 fF, a ``u_lateral.cost_0`` bit repeated by
  ``sg13g2_buf_2``), and loses 0.89 to 0.96 ns.
- Configuration to the lateral stage, setup, with windows. Ends
  ``u_lateral.u_west.smooth[*]`` and ``spread[*]`` start at
  ``u_config.u_solve.value[60]`` to ``[63]`` and pass chains of
  ``sg13g2_inv_1`` and ``inv_2`` that drive 40 to 87 fF each. Each stage
  loses 0.14 to 0.29 ns with 5 to 24% of its load coupled. The windows of
  these nets run from about 2.5 to 7.5 ns of the 7.4 ns period, so nearly
  every neighbour counts.
- The clock gate ``u_lateral.u_west.u_gate``: its enable passes nets of 135
  and 222 fF, 56% and 66% coupled, that lose 0.29 ns each.

What would mend them at the cause:

- Give every net of 100 fF or more a driver sized for it: the registers that
  drive their own long nets (``u_front_end.in_data[*]``,
  ``u_lateral.u_east.path[94]``, ``u_store.address[*]``) a buffer beside
  them, and ``remap6713``, ``max_cap5148`` and the ``buf_1`` repeaters of the
  store's write data stronger cells or a split of their nets. The repair
  stages sized these cells on grounded couplings, which leave a third to
  two thirds of the load out of the crosstalk.
- Rebuild the configuration write bus from the front end and the
  configuration fan-out of ``u_solve.value[60:63]`` as buffer trees with
  short branches, in place of single repeaters on 165 to 338 fF and chains
  of ``inv_1`` and ``inv_2``. These registers are written only between
  frames, so a multicycle path from them is the other cure, and needs a
  proof or a testbench assertion first.
- Order the store's buses so that write data, write enable and address do
  not run beside read data, or space them wider on their Metal5 run, and
  take the scan hop off the write data nets. The early side falls with the
  coupled share of a net's load, not with windows, so spacing and drive
  mend hold where windows cannot.
- Where a layout stage cannot reach these, a scripted ECO stage on the
  routed top can repair the named nets with the layout tool's ordinary
  timing.

Noise
-----

The couplings of these nets by class, on the pairs extraction at the
typical corner, with the nets found by walking each level's final layout
from its clock and scan enable ports and back from every reset pin:

========= ============ ===== ============ ========== =====
Level     Class        Nets  Coupled (fF) Total (fF) Share
========= ============ ===== ============ ========== =====
top       clock        1,005     13,600.4   21,932.1   62%
top       reset          726      6,740.8   11,030.8   61%
top       scan enable    909     12,629.9   18,475.7   68%
top       SRAM address    16        107.7      137.0   79%
top       SRAM clock       1         52.9      107.8   49%
top       SRAM enable      6         15.7       25.2   62%
partition clock          660      4,340.7    8,917.6   49%
partition reset          519      3,706.6    6,954.1   53%
partition scan enable    512      4,377.1    7,515.3   58%
partition SRAM address    32         48.2       92.0   52%
partition SRAM clock       4          2.2        3.9   56%
partition SRAM enable     12         26.4       53.3   50%
========= ============ ===== ============ ========== =====

The 20 nets with the largest coupling share among the clock nets, the reset
and scan enable trees and the SRAMs' clock, enable and address pins of both
levels, on the pairs extraction at the typical corner:

===== ========= ============ ==================== ============== ====================== =========================
Share Level     Class        Net                  Coupled of     Driver                 Largest neighbour (fF)
                                                  total (fF)
===== ========= ============ ==================== ============== ====================== =========================
1.000 partition reset        net2163              0.28 of 0.28   rebuffer2163 buf_1     rebuffer4620 (pin) 0.17
0.980 top       SRAM address net1852              28.39 of 28.96 rebuffer1852 buf_2     net1854 13.12
0.945 partition scan enable  net453               0.85 of 0.90   rebuffer453 inv_1      net466 0.24
0.936 top       reset        net5450              27.08 of 28.91 load_slew5470 buf_16   net2232 7.27
0.920 top       scan enable  net620               0.35 of 0.38   rebuffer620 buf_1      _37162_ 0.21
0.917 top       reset        net6992              19.91 of 21.71 load_slew7289 buf_16   net5098 3.57
0.916 top       clock        clknet_7_4_0_clk     0.38 of 0.42   clkbuf_7_4_0_clk buf_4 net1886 0.25
0.912 top       scan enable  net7218              283.66 of      max_cap7515 buf_4      net5082 21.73
                                                  310.95
0.907 top       reset        net6988              14.63 of 16.13 load_slew7285 buf_16   whole_4[6] 3.55
0.904 top       reset        net7238              15.01 of 16.60 load_slew7535 buf_16   net1675 3.79
0.897 top       clock        clknet_7_17__f_clk   0.93 of 1.04   clkbuf_7_17__f_clk     _18303_ 0.29
                                                                 buf_4
0.896 top       reset        net3964              13.00 of 14.51 rebuffer3964 buf_16    net6992 3.51
0.895 top       reset        net5465              34.35 of 38.37 load_slew5485 buf_16   cost_0[252] 12.94
0.892 partition clock        clknet_leaf_4_clk    0.77 of 0.86   clkbuf_leaf_4_clk      u_bins_gate (pin) 0.28
                                                                 buf_8
0.891 partition scan enable  net2714              0.26 of 0.29   rebuffer2714 inv_1     net466 0.15
0.891 top       reset        net7000              33.72 of 37.85 load_slew7297 buf_16   _19443_ 8.22
0.888 top       SRAM address net1851              18.56 of 20.91 rebuffer1851 buf_2     net5490 3.08
0.886 partition SRAM clock   clknet_leaf_90_clk   0.76 of 0.86   clkbuf_leaf_90_clk     net5609 0.39
                                                                 buf_8
0.884 top       scan enable  net407               128.13 of      rebuffer407 buf_1      net1655 16.13
                                                  144.91
0.884 top       scan enable  net318               15.74 of 17.82 rebuffer318 buf_1      net2590 5.80
===== ========= ============ ==================== ============== ====================== =========================

Driver cells are ``sg13g2_`` cells, named without the prefix. Eight of the
twenty are stubs of about 1 fF or less, whose share says little. Of the rest, the
store SRAM's address ``net1852`` couples 13 fF to the next address bit, the
top's reset nets from ``buf_16`` drivers run 89 to 94% coupled, and the scan
enable's ``net7218`` (311 fF from one ``buf_4``) and ``net407`` (145 fF from
one ``buf_1``) are the largest coupled nets of the list. The whole table,
with the sums by class, is ``build/rpo_top/crosstalk/extract/noise.rpt``.

No tool on this machine computes a noise pulse on the design. The layout
tool's timing gives delays only, the help of its power report marks the
coupling option as refused, and the kit's cell libraries carry no noise data
(``tools/logs/xtalk-2.txt``). The open timer has no command for noise. The circuit simulator with the kit's
models could simulate one net's pulse from a deck made by hand, which was not
done. The noise check is therefore not made.

Run times
---------

============================================== ========== ============
Run                                            Time       Peak memory
============================================== ========== ============
``make top-crosstalk``, sign-off's parasitics  3.2 min    1.4 GB
``make top-crosstalk``, pairs extraction       3.7 min    1.8 GB
windowed session, each mode and corner         6 to 12 s  0.9 to 1.2 GB
reference session, each mode and corner        39 to 51 s 1.3 to 1.7 GB
``make top-crosstalk-paths``                   10 to 13 s 1.2 GB
``make top-crosstalk-fails``                   9 s        1.1 GB
``make top-coupling-extract``, with the noise  20 s       0.4 GB
============================================== ========== ============

The step's times include the copies with doubled couplings. Run again from
an empty crosstalk folder, with the flat layout and parasitics made anew, it
took 4.0 min and 1.5 GB and gave the same figures.

``make top-crosstalk-fails`` raised the setup uncertainty by 0.753 ns:
grounded setup met by +0.020 ns, and with windows 1,356 ends fell below zero
(worst -1.402 ns), so the step failed as it must.

Not checked
-----------

- The step fails on the 1.3 layout, so ``make signoff`` on main fails at
  ``top-crosstalk`` until the layout stages mend the misses. No mending was
  tried in these runs.
- No noise pulse was computed, as said above.
- The coupling threshold of sign-off's own extraction was not read. The
  pairs extraction grounds every coupling under 0.1 fF.
- The windowed timing ran on the flat layout of both levels joined by
  ``scripts/flat_layout.py``. Its nets that cross a partition pin are joined
  into one, and 48 nets that the two levels name otherwise are found by
  their pins. No sign-off run read that flat layout.
- Why the windows move no clock arrival was not traced. The reference moves
  them, so the clock's figures with windows may be optimistic.
- The paths were read in functional mode only. Shift mode's misses are the
  same hold ends.
- The reference on the pairs extraction was not read beyond its twenty
  worst ends at each corner.
