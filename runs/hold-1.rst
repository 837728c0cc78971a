Hold cells of the top by path class (hold-1)
============================================

Release 1.2's top holds 1,889 hold cells. This run sorted them by the paths
they serve, timed the same paths on a layout of the top without hold repair,
and measured again where the estimate that the repair reads is off from
extraction. All figures are at the fast corner unless a table says otherwise,
and all come from this run.

What was run
------------

The measurement ran on commit 3926c65 with ``scripts/hold_classes.tcl``,
``scripts/hold_table.py`` and the new targets of ``flow/calibration.mk``
added to the checkout and not yet committed. The build folder was a copy of
the main build. ``make top-final`` rebuilt only the top's extraction and
final timing, and ``make top-gds`` gave a GDS whose sha256 starts with
612b5bd2, as release 1.2's does. Run hold-1a is that layout. Run hold-1b is
the same top laid out with the trial that leaves hold repair out, in a build
folder of its own that takes the partition's views, clock report, DEF and GDS
from the first build. The top's settings give the router 8 threads, so
hold-1b ran bound to four cores. The commands were::

   make top-final top-gds PNR_THREADS=4
   make rc-top RC_THREADS=4 PNR_THREADS=4
   make hold-classes RC_THREADS=4 PNR_THREADS=4
   make hold-classes HOLD_CORNER=slow HOLD_VIEW_KINDS=own RC_THREADS=4 PNR_THREADS=4
   taskset -c 0-3 make top-final $TRIAL PNR_THREADS=4
   make hold-classes $TRIAL RC_THREADS=4
   make hold-classes $TRIAL HOLD_CORNER=slow HOLD_VIEW_KINDS=own RC_THREADS=4
   make top-record RUN=hold-1 $TRIAL
   make hold-table HOLD_WITHOUT=/var/cache/rpo-h-hold-nohold/calibration/hold
   make hold-classes-fails RC_THREADS=4 PNR_THREADS=4

   TRIAL = BUILD=/var/cache/rpo-h-hold-nohold TOP_TRIAL=flow/top/trials/no_hold_repair.tcl
           TOP_STRIP_VIEWS=/var/cache/rpo-h-hold/rpo_strip/views
           TOP_STRIP_CLOCKS=/var/cache/rpo-h-hold/rpo_strip/final/clock.rpt
           TOP_STRIP_DEF=/var/cache/rpo-h-hold/rpo_strip/final/rpo_strip.def
           TOP_STRIP_GDS=/var/cache/rpo-h-hold/rpo_strip/final/rpo_strip.gds

``scripts/hold_classes.tcl`` opens a final top as the flow's final timing
does, with one folder of partition views for both corners, either the
budget views (``HOLD_VIEW_KINDS=budget``) or the partition's own views
(``own``). It times the extraction, then the global route estimate from the
routes kept in the database, once with early wire delays at 0.8 as the
repair counts them and once without. For every hold end it keeps the worst
path, and for every hold cell the worst path to each end through its
output. It also takes the cells' delay off the ends they serve, from the
first cell's input to the pin after the last cell, over each end's 20 worst
paths. This gives a second reading of the slack without cells on the
layout itself. ``make hold-classes-fails`` shows the script stopping on a
views folder without its fast view and on an extraction without its fast
corner, and the table script stopping on a missing run::

   flow: FAIL missing input build/calibration/hold/cases/views/rpo_strip_fast.lib
   flow: FAIL missing input build/calibration/hold/cases/extract/rpo_top_fast.spef
   hold table: FAIL missing input build/calibration/hold/cases/runs/own_slow/hold_classes.rpt

On hold-1a the extraction gives the +0.042 ns of the flow's final timing,
and the estimate the +0.106 ns that ``make rc-top`` gives::

   worst  mode                  flow_ns   class_ns
   worst  extracted               0.042      0.042
   worst  estimate_charged        0.096      0.096
   worst  estimate                0.106      0.106

Classes
-------

A path takes the first class of this table that fits it, and a hold cell
takes the first class among its paths. A register's branch is the clock
gate its clock passes through.

============== ====================================================================
Class          Paths
============== ====================================================================
strip_out      from a partition output other than ``scan_out`` to a top register's D
strip_in       from a top register to a partition input other than ``scan_in``
gated_branches from a register on one clock gate of ``u_lateral`` to the D of a
               register on another
scan           from a partition's ``scan_out``, or to a register's SCD, a partition's
               ``scan_in`` or a ``scan_out`` port
other          the rest, such as store inputs, ports, reset pins and registers of one
               branch
============== ====================================================================

The top has 1,889 instances named ``hold`` and a number. 12 of them are
``sg13g2_buf_2``, so a count of the four small masters gives 1,877. After the
tree stage its hold cells held 41 ``sg13g2_buf_2`` and 17 ``sg13g2_buf_4``,
which the global route stage's repairs resized. Four of the 1,889 came from
the setup repair's own hold pass (one at the tree stage, three at global
route). 180 cells serve paths of two classes (141 gated_branches and scan, 33
scan and other, 6 strip_in and scan), and the rule puts them in the first.
The own views give every cell the same class.

============== ===== ===== ===== ========= ========= =========
Class          Cells buf_1 buf_2 dlygate1  dlygate2  dlygate3
============== ===== ===== ===== ========= ========= =========
strip_out        311   166     6         7         9       123
strip_in          34     6     0        16         7         5
gated_branches   500   348     2        50        72        28
scan             780   622     4        71        45        38
other            264   162     0        14        18        70
All            1,889 1,304    12       158       151       264
============== ===== ===== ===== ========= ========= =========

Of the gated_branches cells, 400 sit on the copy from ``cost_1`` to
``cost_2_east`` and ``cost_2_west`` and 58 on the copy from ``cost_0`` to
``cost_1``. The cells on ends of ``cost_1`` number 147, 58 on its D inputs
and 89 on its SCD inputs, close to the 146 that run record *Cells by unit
after the area recovery (area-2)* quotes from a trial of run rc-1.

Slack without the cells
-----------------------

Worst hold slack on hold-1b in ns. Estimate 0.8 counts early wire delays at
0.8, as the repair does.

============== ===== ========== ========= ========== ========== ========= ==========
Class          Ends  Budget,    Budget,   Budget,    Own,       Own,      Own,
                     estimate   estimate  extraction estimate   estimate  extraction
                     0.8                             0.8
============== ===== ========== ========= ========== ========== ========= ==========
strip_out        552     -0.045    -0.033     +0.010     +0.063    +0.075     +0.114
strip_in         304     -0.019    -0.001     -0.031     +0.177    +0.194     +0.164
gated_branches 1,785     +0.022    +0.047     +0.050     +0.022    +0.047     +0.050
scan           5,220     -0.031    -0.025     -0.043     -0.018    +0.006     +0.003
other          3,816     -0.265    -0.259     -0.270     -0.265    -0.259     -0.270
============== ===== ========== ========= ========== ========== ========= ==========

Ends below the 0.1 ns margin on hold-1b, in the same columns.

============== ===== ========== ========= ========== ========== ========= ==========
Class          Ends  Budget,    Budget,   Budget,    Own,       Own,      Own,
                     estimate   estimate  extraction estimate   estimate  extraction
                     0.8                             0.8
============== ===== ========== ========= ========== ========== ========= ==========
strip_out        552        129       127        123         44        27          0
strip_in         304         32        29         34          0         0          0
gated_branches 1,785        285       223        151        285       223        151
scan           5,220        558       342        318        531       316        295
other          3,816        190       151        161        190       151        161
============== ===== ========== ========= ========== ========== ========= ==========

The budget views are what costs the boundary classes their slack. Against
the own views the partition's outputs read a median 0.124 ns more hold
slack and its inputs 0.198 ns more, so without a single cell every
strip_out and strip_in end meets the margin on extraction. The cells of
those two classes, 345 in all, answer the budget views' early output
delay, (insertion + 0.05)/0.95, and input hold of 0.1 ns. The gated
branches and the scan paths need cells under either view: ``cost_1`` to
``cost_2`` meets at +0.050 ns with 172 of its 350 ends below the margin,
``cost_0`` to ``cost_1`` at +0.079 ns with 16 of 566. In other, the store's
write data misses by up to 0.270 ns here and 0.630 ns at the slow corner.

The layouts' difference
-----------------------

Both runs synthesize and place the top alike. Their netlists after
synthesis and their detailed placement DEFs are identical, and the tree
stage's repairs agree in every count up to hold repair. After it the two
layouts part, and the global route stage's setup repair resized 1,150 cells
in hold-1b against 2,470 in hold-1a. Hold-1b ends with 30,001 cells and
561,374 um2 of cell area against 32,046 and 581,744 um2, and with hold
slack of -0.270 ns at the fast corner and -0.630 ns at the slow corner on
92 failing ends. Its row in the table of runs is hold-1. The
ends that no hold cell serves measure the difference. On the 3,608 of them
below 0.2 ns in either layout, hold-1b reads between -0.018 and +0.021 ns of
hold-1a (5th to 95th percentile), with a median of 0.000 ns. The table
therefore counts an end as clear only where both readings without cells
are above the margin plus a band of 0.026 ns, the 95th percentile of that
difference, and where both are above the margin at the slow corner. On the
1,514 ends that the cells serve, hold-1b reads a median of 0.013 ns above
the cut-out reading. The cut-out drops the wire after the last cell, which
is long where the repair put the cells near the driver.

============== ====== ====== ====== ======== ======== ===== ========
Class          Ends   Above  Ends   Served   Served   Both  Guarded
                      0.1 ns served above,   above,
                                    hold-1b  cut-out
============== ====== ====== ====== ======== ======== ===== ========
strip_out         552    552    229      229      229   229      220
strip_in          304    304     33       33       33    33       33
gated_branches  1,785  1,633    344      192       86    86       19
scan            5,220  4,925    688      395      268   252       98
other           3,816  3,655    220       82       56    52       17
All            11,677 11,069  1,514      931      672   652      387
============== ====== ====== ====== ======== ======== ===== ========

Hold cells of hold-1a whose ends all read above the margin without them,
own views, extraction:

============== ===== ======== ======== ===== ======== ==================
Class          Cells hold-1b  Cut-out  Both  Guarded  Guarded, buf_1
============== ===== ======== ======== ===== ======== ==================
strip_out        311      311      311   311      301                165
strip_in          34       32       31    31       31                  6
gated_branches   500      262      103   103       20                 20
scan             780      421      275   259      101                 81
other            264       74       41    38        4                  4
All            1,889    1,100      761   742      457                276
============== ===== ======== ======== ===== ======== ==================

So 1,100 of the 1,889 cells sit only on paths that meet the margin without
them on hold-1b. 742 do so on both readings, and 457 still do with the
band and the slow corner. Of those 457, 332 serve the partition's boundary.

The estimate on the 1.2 layout
------------------------------

``make rc-top`` on hold-1a gives these figures for the fast corner, and the
table adds hold slack for each end, binned by the longest net of its worst
path. Capacitance and wire delay are the global route estimate over
extraction, summed over the nets of each length. The errors are the
estimate's slack less the extraction's, under the budget views.

=========== ====== =========== ========== ===== ========= ========= ========= ========
Longest     Nets   Capacitance Wire delay Ends  Median    95th pct. Over 20   Over 20
net                                             error, ns error, ns ps        ps, 0.8
=========== ====== =========== ========== ===== ========= ========= ========= ========
0-25 um     16,099 1.326       1.331      1,016 +0.002    +0.016           25        5
25-100 um    9,402 1.213       1.222      5,128 +0.003    +0.022          344       52
100-300 um   3,868 1.193       1.198      3,241 +0.015    +0.096        1,374      929
300-1000 um  1,909 1.206       0.968      1,739 +0.031    +0.098        1,179      748
over 1 mm      581 1.142       0.785        553 +0.026    +0.155          296      145
=========== ====== =========== ========== ===== ========= ========= ========= ========

The worst hold ends read as follows in ``rc_compare.rpt``::

   slack    global                        0.361      2.175      0.242      0.106
   slack    extracted                     0.466      2.240      0.201      0.042
   ends     hold   global                     500    +0.016    +0.075    +0.120    +0.144       198

The estimate reads hold more than 20 ps better than extraction on 3,218
ends, and on 1,879 with the 0.8 charge. On 3,064 of them the worst path runs
through the same pins under both, and each stage's error was put on the net
it drives. The largest share sits on nets of 100 um to 1 mm inside the top,
mostly on Metal5 and Metal3, where the estimate's capacitance is 1.24 to 1.66
times the extraction's. Only 301 of the 3,064 have their largest error on a
net to or from a partition. The data arrival reads a median 0.082 ns late and
the required time 0.038 ns late, so the capture clock's own estimate takes
back about half.

The ends that decide the top's hold are the store's write data, for example::

   end                                class    extracted estimate_0.8 estimate top_net length_um layer
   u_store.u_store1.u_macro/A_DIN[52]    other    +0.042       +0.160   +0.167 net7009    869.22 Metal1
   u_store.u_store1.u_macro/A_DIN[35]    other    +0.044       +0.178   +0.188 net7003    851.52 Metal1

These 850 um nets run up to 483 um on Metal1 in the detailed routes, and the
estimate gives them 175 to 191 fF against 105 to 107 fF. Their wire delay
reads within 3 ps of extraction, and the stage that drives them carries 74
and 93 ps of error, which is the driving cell's delay into the larger load. The
0.8 charge acts on wire delays only, so it moves these ends by 7 to 10 ps.

Not checked
-----------

- Sign-off did not run on either layout. The slacks are the flow's timing
  on the extraction that sign-off also reads, with the partition's views as
  written.
- The trial ran on one placement seed. Its difference from hold-1a reaches
  0.25 ns on single ends below 0.2 ns, which the band does not cover.
- The hold repair also resized 582 cells (32 at the tree stage, 550 at global
  route). The cut-out reading keeps them, and hold-1b never had them.
- Classes follow the worst path of each end and of each cell at the fast
  corner. The shift mode's constraints and the typical corner were not timed.
- Crosstalk was not analyzed.
