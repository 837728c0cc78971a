Hold cells of the top by path class on the release layout (hold-2)
===================================================================

Since run hold-1 the top's hold repair has changed in three ways. The
built budget views keep the partition's own hold figures, and the 0.8
charge on early wire delays applies only to nets longer than 100 um and
their drivers (commit f6c52bc). Ends that the repair leaves failing get
``sg13g2_dlygate4sd1_1`` delay cells named ``hold_end`` and a number, one a
round until each meets the margin (commit 3dcaa74). The die also grew by
whole rows to 459 rows, 3,470.04 x 1,735.02 um (commit 9c46b23). This run
repeats the measurements of run record *Hold cells of the top by path class
(hold-1)* on the release layout of commit c921e67. All figures are at the
fast corner unless a table says otherwise, and all come from this run but
those marked hold-1.

A first measurement of this record on the 460-row die of commit 0e44894
found 41 of that layout's 62 delay cells ahead of ends that did not need
them, which led to commit 3dcaa74. Its figures are replaced here.

What was run
------------

The measurement ran on commit c921e67 in a build folder that took the
partition, the libraries and the top's synthesis from the main build.
``make top-final top-gds`` rebuilt every top stage and left the partition
alone, whose GDS sha256 still starts with dede7a57. The top's final DEF has
sha256 starting with ba265fe8, as the release layout's does, on placement
seed 1. Its GDS sha256 starts with a533f688. Run hold-2a is that layout. It
holds 580 hold cells and 29,193 cells in all, and the flow's final timing
reads setup +0.661 ns and hold +0.063 ns, the figures that commit 3dcaa74
quotes.

Run hold-2b is the same commit laid out with the trial that leaves hold
repair out, in a build folder of its own that takes the partition's views,
clock report, DEF and GDS from the first build. Both runs synthesize the top
to the same netlist as the main build and give the same detailed placement
DEF. The top's settings give the router 8 threads, so every layout run was
bound to four cores. The commands were::

   taskset -c 0-3 make top-final top-gds PNR_THREADS=4
   taskset -c 4-7 make top-final $TRIAL PNR_THREADS=4
   make rc-top RC_THREADS=4 PNR_THREADS=4
   make hold-classes RC_THREADS=4 PNR_THREADS=4
   make hold-classes HOLD_CORNER=slow HOLD_VIEW_KINDS=own RC_THREADS=4 PNR_THREADS=4
   make hold-classes $TRIAL RC_THREADS=4 PNR_THREADS=4
   make hold-classes $TRIAL HOLD_CORNER=slow HOLD_VIEW_KINDS=own RC_THREADS=4 PNR_THREADS=4
   make hold-table HOLD_WITHOUT=/var/cache/rpo-h-rel3-nohold/calibration/hold
   make top-record RUN=hold-2 $TRIAL
   make hold-classes-fails RC_THREADS=4 PNR_THREADS=4
   make top-signoff ONLY=timing SIGNOFF_JOBS=4 PNR_THREADS=4
   make strip-signoff ONLY=parasitics SIGNOFF_JOBS=4 PNR_THREADS=4
   make top-flat-timing TOP_FLAT_TOP=build/signoff/rpo_top.only TOP_FLAT_STRIP=build/signoff/rpo_strip.only

   TRIAL = BUILD=/var/cache/rpo-h-rel3-nohold TOP_TRIAL=flow/top/trials/no_hold_repair.tcl
           TOP_STRIP_VIEWS=/var/cache/rpo-h-rel3/rpo_strip/views
           TOP_STRIP_CLOCKS=/var/cache/rpo-h-rel3/rpo_strip/final/clock.rpt
           TOP_STRIP_DEF=/var/cache/rpo-h-rel3/rpo_strip/final/rpo_strip.def
           TOP_STRIP_GDS=/var/cache/rpo-h-rel3/rpo_strip/final/rpo_strip.gds

Since commit b2f93c7, ``scripts/hold_classes.tcl`` counts the ``hold_end``
cells with the ``hold`` cells and stops on any other instance whose name
starts with ``hold``, and ``scripts/hold_table.py`` gives columns for the
``hold_end`` cells and for masters outside its list. ``make
hold-classes-fails`` still stops on its three cases::

   flow: FAIL missing input build/calibration/hold/cases/views/rpo_strip_fast.lib
   flow: FAIL missing input build/calibration/hold/cases/extract/rpo_top_fast.spef
   hold table: FAIL missing input build/calibration/hold/cases/runs/own_slow/hold_classes.rpt

On hold-2a the class script gives the flow's final hold slack on
extraction, and ``make rc-top`` the same estimate::

   worst  mode                  flow_ns   class_ns
   worst  extracted               0.063      0.063
   worst  estimate_charged        0.059      0.059
   worst  estimate                0.073      0.073

The classes are those of hold-1.

Hold cells by class
-------------------

Cells of the layout with hold repair, budget views, extraction. Hold-1a is
release 1.2's top. The delay cells are ``sg13g2_dlygate4sd1_1`` to
``sd3_1``, and all 35 ``hold_end`` cells are ``sd1`` cells, counted in the
dlygate1 column as well.

.. table:: Hold cells by class (hold-2)

   ============== ======= ======= ===== ===== ===== ======== ======== ======== ========
   Class          hold-1a hold-2a buf_1 buf_2 buf_4 dlygate1 dlygate2 dlygate3 hold_end
   ============== ======= ======= ===== ===== ===== ======== ======== ======== ========
   strip_out          311     140   139     0     0        0        1        0        0
   strip_in            34       0     0     0     0        0        0        0        0
   gated_branches     500       8     8     0     0        0        0        0        0
   scan               780     223   215     0     0        3        4        1        0
   other              264     209    89     1     1       41       15       62       35
   All              1,889     580   451     1     1       44       20       63       35
   ============== ======= ======= ===== ===== ===== ======== ======== ======== ========

The hold repair placed 172 of the 545 ``hold`` cells at the tree stage and
365 at the global route stage. The other 8 come from the setup repair's own
hold pass at the tree stage, and hold-2b holds the same 8 cells. All 35
``hold_end`` cells were placed at the tree stage, over five rounds on 9 ends
of the store SRAMs, and the global route stage placed none::

   flow: 35 delay cells ahead of 9 ends that hold repair left failing
   flow: 0 delay cells ahead of 0 ends that hold repair left failing

The 9 ends are the inputs ``A_DIN[29]``, ``A_DIN[58]``, ``A_DIN[59]``,
``A_DIN[61]`` and ``A_REN`` of ``u_store.u_store0`` and ``A_ADDR[1]``,
``A_DIN[58]``, ``A_DIN[59]`` and ``A_REN`` of ``u_store.u_store1``. They take
three to five cells each. 27 cells serve paths of two classes, 26 of them
scan and other, and the own views give every cell the same class as the
budget views.

With its cells, hold-2a still has 42 ends below the margin. They are 16
scan inputs of registers, 16 register D inputs of class other, 9 inputs of
the store's SRAMs and one gated-branch register. The worst is
``u_store.u_store1.u_macro/A_DIN[47]`` at +0.063 ns with no hold cell. The
charged estimate reads it at +0.173 ns, so neither the repair nor the delay
cells act on it. Its twin on ``u_store.u_store0`` has one ``sg13g2_buf_1``
on its own branch and reads +0.080 ns::

   end                                class    extracted estimate_0.8 estimate top_net   length_um layer
   u_store.u_store1.u_macro/A_DIN[47]    other    +0.063       +0.173   +0.178 net5925     854.255 Metal5

Slack without the cells
-----------------------

Worst hold slack and ends below the 0.1 ns margin on the layouts without
hold repair, own views, extraction. The ends are those of hold-2b.

.. table:: Slack without hold cells (hold-2)

   ============== ====== ========= ========= ========= =========
   Class          Ends   Worst,    Worst,    Below,    Below,
                         hold-1b   hold-2b   hold-1b   hold-2b
   ============== ====== ========= ========= ========= =========
   strip_out         552    +0.114    +0.134         0         0
   strip_in          304    +0.164    +0.180         0         0
   gated_branches  1,798    +0.050    +0.068       151         5
   scan            5,220    +0.003    +0.035       295        96
   other           3,803    -0.270    -0.216       161       143
   ============== ====== ========= ========= ========= =========

On hold-2b the budget views give every figure of the own views, on the
estimate too, since they keep the partition's hold figures. The store's
inputs still miss without cells. 123 of their 150 ends read below the
margin, and the worst, ``u_store.u_store1.u_macro/A_DIN[8]``, misses by
0.216 ns here and by 0.513 ns at the slow corner. The gated branches keep
5 ends below the margin where hold-1b had 151. The two trials differ in the
flow and the die as well as in the repair, so this run does not tell which
change moved those ends.

Hold-2b ends with 28,623 cells and 553,312.2 um2 of cell area against
29,193 and 559,628.1 um2, and with hold slack of -0.216 ns at the fast
corner and -0.513 ns at the slow corner. 83 ends fail hold at the fast
corner and 75 at the slow corner. Its row in the table of runs is hold-2::

   hold-2,2026-12-24,c921e67,rpo_top,final,0.558,0.000,-0.513,77,0,553312.2,28623,91.97

Cells that their ends do not need
---------------------------------

Hold cells of hold-2a whose ends all read above the margin on hold-2b, own
views, extraction. The columns follow hold-1, whose count on its own trial
is in the last column. The band, the 95th percentile of the two layouts'
difference on the 4,009 ends below 0.2 ns that no cell serves, is
0.019 ns (0.026 ns in hold-1).

.. table:: Hold cells whose ends meet the margin without them (hold-2)

   ============== ===== ======== ======== ===== ======== ========
   Class          Cells hold-2b  Cut-out  Both  Guarded  hold-1
   ============== ===== ======== ======== ===== ======== ========
   strip_out        140      140      140   140      140      311
   strip_in           0        0        0     0        0       32
   gated_branches     8        2        0     0        0      262
   scan             223      121       81    73       26      421
   other            209       62       54    50       39       74
   All              580      325      275   263      205    1,100
   ============== ===== ======== ======== ===== ======== ========

So 325 of the 580 cells sit only on ends that meet the margin without them,
against 1,100 of 1,889 in hold-1. 205 still do with the band and the slow
corner, where the aim was none. All but one of the 205 are buffers. None of
the 35 ``hold_end`` cells is among the 325. Their 9 ends read between
-0.163 and +0.013 ns on hold-2b, so every one of them needs its cells.

The 140 strip_out cells all come from the global route stage and serve 89
ends. Those ends read +0.134 ns or more on extraction without the cells and
+0.383 ns or more at the slow corner. On hold-2b the estimate reads them a
median 0.023 ns worse than extraction, 0.027 ns with the charge. Their
capture clock reads a median 0.039 ns late on the estimate against
0.017 ns for the data, so most of that error is in the top's clock to the
capturing registers, which the charge leaves alone. The charged estimate of
hold-2b puts only one of the 89 ends below the margin and 21 more within
30 ps above it, so the final estimate alone does not account for these
cells.

On the 116 scan ends that cells serve and that meet the margin on hold-2b,
the slack without cells has a median of +0.117 ns. The estimate reads them
a median 18 ps worse than extraction, and 35 ps worse with the charge. The
charged estimate puts 101 of them below the margin, the uncharged one 65.
64 of the 116 lie within the band of the margin, where this run cannot tell
the layouts' difference from the cells' need.

Flat timing
-----------

``make top-signoff ONLY=timing`` on hold-2a passed its 8 checks::

   figures: period_ns=7.407 setup_slack_ns=0.77425 hold_slack_ns=0.063039 timed_endpoints=22556 exceptions=4 excepted_endpoints=0

``make strip-signoff ONLY=parasitics`` passed its 3 items. ``make
top-flat-timing`` then timed both levels flat from those netlists and
parasitics. Every check passed::

   check flat func slow setup wns_ns 0.774 tns_ns 0.000 failing_ends 0 PASS
   check flat func slow hold wns_ns 0.150 tns_ns 0.000 failing_ends 0 PASS
   check flat func fast hold wns_ns 0.063 tns_ns 0.000 failing_ends 0 PASS
   check flat shift slow hold wns_ns 0.214 tns_ns 0.000 failing_ends 0 PASS
   check flat shift fast hold wns_ns 0.063 tns_ns 0.000 failing_ends 0 PASS

The flat hold slack at the fast corner is +0.063 ns in both modes, against
+0.042 ns for release 1.2 (run record *Release 1.2 runs (signoff-7,
signoff-8)*, section Figures). Its worst end is the same store input,
``A_DIN[47]`` of ``u_store.u_store1``, from
``u_store.write_data[47]$_DFFE_PP_``. At the slow corner the flat hold
reads +0.150 ns in the functional mode and +0.214 ns in the shift mode.

Summary
-------

.. table:: Hold figures before and after (hold-2)

   ======================================== =========== ===========
   Figure                                   Release 1.2 hold-2a
   ======================================== =========== ===========
   hold cells                                     1,889         580
   delay cells ahead of failing ends                  0          35
   cells of the top                              32,046      29,193
   cell area (um2)                            581,743.8   559,628.1
   flat hold at the fast corner (ns)             +0.042      +0.063
   cells whose ends clear without them            1,100         325
   the same with band and slow corner               457         205
   ======================================== =========== ===========

The release 1.2 figures of the last two rows are those of hold-1 against its
own trial, hold-1b.

Not checked
-----------

- Only the timing group of sign-off ran on hold-2a, and only the parasitics
  check on the partition. The layout was not checked for DRC, LVS,
  equivalence or antennas, and the simulations did not run.
- The stop on instances named like hold cells has no failing case.
- The trial ran on one placement seed, and the band does not cover single
  ends whose two readings differ by up to 0.26 ns.
- One store input of hold-2b reads 0.1000 ns in the class script's table of
  ends, which the table counts as meeting the margin. The script's own
  report counts 144 ends of class other below the margin, and the table
  143.
- Why the global route stage's repair placed the 140 strip_out cells was
  not traced. The estimates above are those of the final layouts, not the
  ones the repair read.
- The repair's resizing and the estimate by net length were not compared
  with hold-1. The table of ``make hold-table`` holds them for hold-2a.
- The typical corner was timed only by the sign-off timing group, and
  crosstalk was not analyzed.
