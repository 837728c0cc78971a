Cells by unit and the layout's buffering (area-1)
==================================================

Release 1.1 places the partition ``rpo_strip`` four times under
``rpo_top``, at 135 MHz. The routed partition holds 22,847 cells against
18,868 after synthesis, and the routed top 31,513 against 23,841. This
record splits both levels by unit and tells which step of the layout added
each cell and why. All figures are from run base-12, a ``make signoff`` of
ba10497 from an empty build folder, read without writing into it. The
units synthesized alone were run for this record, in run area-1.

You make the tables with::

   make unit-table UNIT_FROM=<build folder of the run> BUILD=<your own build folder>

The target is in ``flow/records.mk``. It synthesizes the units alone, then
runs ``scripts/unit_table.py`` on each level and writes ``units.tsv``,
``added.tsv``, ``removed.tsv``, ``nets.tsv``, ``kinds.tsv``, ``alone.tsv``
and ``unit_table.txt`` into ``unit_table/<level>`` of your build folder.
``make unit-table-fails`` runs the script on a partition whose final
netlist is cut in half and on one without its cts stage. Both must fail,
and in area-1 both did::

   unit table: FAIL .../case/cut/rpo_strip/final/rpo_strip.v:78052: the netlist is cut off
   unit table: FAIL missing file .../case/missing/rpo_strip/cts/rpo_strip.v

Method
------

Registers, clock gates and memories keep their hierarchical names through
synthesis, so they take the unit of their name. A unit is an instance
directly under the level, or one of the parts named in ``flow/records.mk``
(``u_down.u_step``, ``u_up.u_step``, and ``u_lateral.u_subbin``,
``u_east``, ``u_west``, ``cost_0``, ``cost_1``, ``cost_2_*`` and
``total_*`` at the top). The level's own registers form the row *own*.

Each combinational cell of the synthesis netlist is shared among the
registers, memories and ports that its fanout reaches, each load pin
splitting its weight evenly among the ends behind it. The cell goes to the
unit with the largest share. A cell whose fanout reaches more than one
unit is counted in the *shared* column. Logic that drives only ports or
partition pins goes to the unit that feeds it.

The stage netlists are compared by instance name. A cell added in layout
goes to the unit of the cells that it drives, through chains of added
cells, or to *clock tree* where it drives only clock pins, to *ports* for
the port buffers, and to *between units* where its loads lie in several
units. A cell keeps the unit that it has in the last netlist that holds
it, so that every row adds up from synthesis to the final netlist. The
reason comes from the stage and the name that the repair gives the cell.
Setup repair names some of its buffers as the design repair does, so in
the cts and groute stages the design repair's count in the stage log marks
which numbers are its own. In placement a tree over the fanout limit counts
as fanout and any other buffer as slew or capacitance.

As a check, each unit was also synthesized with the project's synthesis
script and the level's own constraints, with the other units as black
boxes. A unit's figure is that run less the run in which every unit is a
black box.

Partition
---------

.. table:: Partition after synthesis

   ================ ====== ========== ====== ======
   Unit             Cells  Area (um2) Flops  Shared
   ================ ====== ========== ====== ======
   own                 115    4,457.7     85      3
   u_bank0 to 3          5  283,406.8      0      1
   u_config            634   19,632.3    345      1
   u_down            1,624   23,918.7    214  1,079
   u_down.u_step     4,714   65,690.8    562     46
   u_port0             211    6,250.0    108      1
   u_port1             208    6,303.0    108      0
   u_port2             207    6,292.2    108      0
   u_port3             208    6,120.4    108      0
   u_reset               2       54.4      1      0
   u_slot                4      112.5      2      1
   u_up              2,210   39,603.6    459    129
   u_up.u_step       5,731   76,316.8    574    108
   u_vote            2,991   39,742.8    315      8
   ports                 4       29.0      0      0
   total            18,868  577,931.1  2,989  1,377
   ================ ====== ========== ====== ======

The four banks hold the memories and one tie cell. The nine clock gates
sit in their units.

.. table:: Partition cells added in layout, by reason, and the final netlist

   ================ ====== ====== ===== ==== ==== ===== ===== ======= ====== ======
   Unit             Fanout Slew,  Setup Hold Port Tie   Clock Removed Final  Area
                           cap                                               growth
   ================ ====== ====== ===== ==== ==== ===== ===== ======= ====== ======
   own                  22      1     0    1    0     0     0       2    137  30.9%
   u_bank0 to 3        108     26     0  447    0   632     0     108  1,110   4.1%
   u_config            149      2     8    9    0     0     0      42    760  29.4%
   u_down              112     13    18    1    0     0     0     121  1,647  12.6%
   u_down.u_step       566    117    93    4    0     0     0     453  5,041  15.1%
   u_port0 to 3        153    251    26   12    0     0     0     104  1,172  35.1%
   u_reset, u_slot       0      0     0    0    0     0     0       0      6  26.1%
   u_up                161     21    10   14    0     0     0     140  2,276  17.3%
   u_up.u_step         605     91   117    2    0     0     0     565  5,981  12.1%
   u_vote              284     39    38    4    0     0     0     257  3,099  13.2%
   clock tree            0      0     0    0    0     0   482       0    482      -
   ports                 0      0     0   15  234     0     0       4    249      -
   between units       710    108    73   19    0     0     0      23    887      -
   total             2,870    669   383  528  234   632   482   1,819 22,847  13.7%
   ================ ====== ====== ===== ==== ==== ===== ===== ======= ====== ======

The growth includes the scan swap, which makes every flop larger. Without
the memories the cell area grew by 26.9%, from 294,531 to 373,802 um2.

.. table:: Partition cells added, by stage and reason

   ============ ================================ =================== ====== ==========
   Stage        Command                          Reason              Added  Area (um2)
   ============ ================================ =================== ====== ==========
   place        global_placement -timing_driven  fanout               2,456   16,812.2
   place        global_placement -timing_driven  slew or capacitance    605    4,227.6
   detail_place buffer_ports                     port buffer            234    1,698.3
   detail_place repair_design                    fanout                 331    2,552.9
   detail_place repair_design                    slew                    47      611.5
   detail_place repair_design                    tie cell               632    4,586.8
   cts          clock_tree_synthesis             clock tree             482    8,828.9
   cts          repair_design                    fanout                  14      103.4
   cts          repair_timing -setup             setup                  184    1,086.8
   cts          repair_timing -hold              hold                   515    7,593.3
   groute       repair_design                    fanout, slew, cap       86      774.8
   groute       repair_timing -setup             setup                  199    1,560.4
   groute       repair_timing -hold              hold                    13       94.3
   ============ ================================ =================== ====== ==========

Placement removed 1,359 cells of synthesis, all of them buffers and
inverters, and the scan stitch 4. The tie repair at detail_place removed
110 of placement's buffers, and setup repair at cts removed 346 buffers. The route and final
stages add no logic cell. The final stage adds only the 52,096 fill cells,
so there is no repair after routing.

Top level
---------

.. table:: Top level after synthesis

   ====================== ====== =========== ====== ======
   Unit                   Cells  Area (um2)  Flops  Shared
   ====================== ====== =========== ====== ======
   own                        14       342.9      5      3
   u_config                  790    28,342.4    509     10
   u_front_end             1,226    22,343.6    281     36
   u_lateral                 818    26,976.0    485      0
   u_lateral.cost_0          480    23,514.6    480      0
   u_lateral.cost_1          480    23,514.6    480      0
   u_lateral.cost_2_east     120     5,878.7    120      0
   u_lateral.cost_2_west     120     5,878.7    120      0
   u_lateral.total_1       1,067    15,416.5    132      0
   u_lateral.total_2       1,080    15,491.2    132     12
   u_lateral.u_east        5,616    69,332.5    440     83
   u_lateral.u_west        5,513    68,511.9    440     53
   u_lateral.u_subbin      3,716    65,520.1    816     52
   u_output                1,857    33,941.9    442     20
   u_reset                     2        98.0      2      0
   u_store                   918   206,779.1    300     53
   u_strip0 to 3               4 4,966,699.2      0      0
   ports                      20       145.2      0      0
   total                  23,841 5,578,727.1  5,184    322
   ====================== ====== =========== ====== ======

.. table:: Top-level cells added in layout, by reason, and the final netlist

   ===================== ====== ====== ==== ===== ==== ==== ==== ======= ===== ======= ======
   Unit                  Fanout Slew,  Wire Setup Hold Port Tie  Antenna Clock Removed Final
                                cap
   ===================== ====== ====== ==== ===== ==== ==== ==== ======= ===== ======= ======
   own                        0      2    0     0    0    0    0       0     0       0     16
   u_config                  89     28    0     0   22    0    0       2     0      28    903
   u_front_end               90     50   10     0   18    0    0      23     0      94  1,323
   u_lateral                 63     74    0     4   36    0    0      75     0      34  1,036
   u_lateral.cost_0          14    341    0     4  299    0    0     483     0       2  1,619
   u_lateral.cost_1 to 2      2      1    0     0    2    0    0       0     0       0    725
   u_lateral.total_1, 2       0     14    0     1    5    0    0       0     0       0  2,167
   u_lateral.u_east         288    304    0   183    0    0    0       0     0     279  6,112
   u_lateral.u_west         292    308    0   159    0    0    0       0     0     286  5,986
   u_lateral.u_subbin       271    248    0    56   47    0    0       3     0     176  4,165
   u_output                 199     57    0    15    8    0    0       4     0     133  2,007
   u_reset                    0      0    0     0    0    0    0       0     0       0      2
   u_store                  384    365    0    65  133    0  412       1     0     434  1,844
   u_strip0 to 3              6    149   21     0   53    0    0     169     0       8    394
   clock tree                 2      0    0     0    0    0    0       0   962       2    962
   ports                      0      0    0     0    0  148    0       0     0      20    148
   between units          1,308    585   26    15    1    0    0     213     0      44  2,104
   total                  3,008  2,526   57   502  624  148  412     973   962   1,540 31,513
   ===================== ====== ====== ==== ===== ==== ==== ==== ======= ===== ======= ======

The rows of the partitions count the top's cells on nets into them. The
standard-cell area of the top grew by 35.5%, from 425,667 to 576,776 um2.

.. table:: Top-level cells added, by stage and reason

   ============ ================================ =================== ====== ==========
   Stage        Command                          Reason              Added  Area (um2)
   ============ ================================ =================== ====== ==========
   place        global_placement -timing_driven  fanout               2,759   20,847.5
   place        global_placement -timing_driven  slew or capacitance  2,371   26,292.5
   detail_place buffer_ports                     port buffer            148    1,075.9
   detail_place repair_design                    fanout, slew, cap      320    2,670.8
   detail_place repair_design                    long wire               57      626.0
   detail_place repair_design                    tie cell               412    2,990.1
   cts          clock_tree_synthesis             clock tree             962   16,474.8
   cts          repair_design                    fanout, slew, cap       13      101.6
   cts          repair_timing -hold              hold                   289    3,314.9
   groute       diodes at the partitions         antenna                950    5,171.0
   groute       repair_design                    fanout, slew, cap       71      576.9
   groute       repair_timing -setup             setup                  502    3,530.8
   groute       repair_timing -hold              hold                   335    2,815.9
   route        detailed_route                   antenna                 23      125.2
   ============ ================================ =================== ====== ==========

Placement removed 699 cells of synthesis, the scan stitch 26, the tie
repair 286 of placement's buffers, and setup repair at groute 529 cells.

Units synthesized alone
-----------------------

.. table:: Flat attribution against units synthesized alone (area-1)

   ================================ ====== ====== ====== ===========
   Units                            Flat   Alone  Cells  Area
   ================================ ====== ====== ====== ===========
   strip u_down                      1,624    662   -962     -40.3%
   strip u_down.u_step               4,714  5,694   +980     +15.7%
   strip u_up                        2,210  1,193 -1,017     -27.4%
   strip u_up.u_step                 5,731  6,742 +1,011     +14.1%
   strip u_vote                      2,991  2,924    -67      -2.2%
   strip u_config                      634    717    +83      +1.8%
   strip u_port0 to 3                  834    824    -10      -2.1%
   strip total                      18,868 18,887    +19      -0.0%
   top u_lateral and its registers   4,165  5,633 +1,468     +12.2%
   top u_east and u_west            11,129 10,518   -611      -4.8%
   top u_subbin                      3,716  3,269   -447      -6.9%
   top u_config                        790    991   +201      +1.7%
   top u_store                         918  1,176   +258      +0.9%
   top u_front_end                   1,226  1,105   -121      -5.5%
   top u_output                      1,857  1,721   -136      -3.4%
   top total                        23,841 24,454   +613      +0.1%
   ================================ ====== ====== ====== ===========

The sums agree with the flat totals within 0.1% of cells in the partition
and 2.6% in the top, whose standard-cell area comes out 0.7% larger alone.
Between a unit and its step, or between ``u_lateral`` and its two steps,
about 1,000 cells change sides. These cells compute the step's
combinational outputs or the step's input multiplexers, which the RTL
places in one module and the fanout credits to the other. Read the parent
and its parts together there.

The partition's buffering
-------------------------

The partition ends with 2,920 ``rebuffer`` cells. Timing-driven global
placement added 3,061 of them, kept 2,736, and setup repair at cts added
184. The placement log shows a first repair pass that grew the cells by
5.7% (18,817 um2). The log lines quoted in this record are in
``tools/logs/area-1.txt``.

The table below groups every added cell of the final netlist by the net
whose tree it sits in, with the least number of buffers that a tree of
fanout 8 needs on those nets.

.. table:: Partition cells added in layout, by the kind of net

   ================================== ===== ====== ===== ======================
   Nets                               Nets  Pins   Added Least at fanout 8
   ================================== ===== ====== ===== ======================
   logic over 8 pins, reset included    153  7,564 1,504                    979
   register outputs over 8 pins         113  3,496   701                    429
   scan_en                                1  2,998   521                    428
   register outputs of 8 pins or less   615  1,491   987                      0
   logic of 8 pins or less              218  1,044   243                      0
   memory read data                     192    192   202                      0
   ties of the repair                     2    632   632                      0
   ties of synthesis                      2     80    26                     10
   input ports                           80     80    80                      0
   clock and clock gates                 10  3,001   482                    423
   total                              1,386 20,578 5,378                  2,269
   ================================== ===== ====== ===== ======================

The kit's Liberty sets ``default_max_fanout : 8;``, and sign-off holds
every net to it (``fanout/func/slow_1p08V_125C``, worst 8, at most 8).
Every net of more than 8 pins therefore becomes a tree. Synthesis met the
limit with 1,062 buffers. Placement dropped all but six of them, and 303
inverters, and built its own trees. The scan swap comes after synthesis
and gives ``scan_en`` 2,998 pins that synthesis never saw. Its tree holds
521 cells, 513 of them from placement, and the reset net of 2,891 pins
holds 622, 462 from placement. The nets over the limit hold 2,752 added
cells, 2,363 of them for fanout, where trees of fanout 8 need at least
1,846.

The memories' read data pins carry ``max_capacitance  : "6.4e-14" ;`` in a
library whose ``capacitive_load_unit`` is 1 pF. The layout tool reads
that as 6.4e-26 F, which no net meets, so every repair reports the same
192 capacitance misses again.

Placement buffered all 192 nets, of one pin each, and 202 of its buffers
are left. Sign-off reads the limit as 64 fF and finds at most 4.087 fF
(``A_DOUT[4]`` of ``u_bank1``).

Synthesis ties the memories' constant pins (``A_BM``, ``A_DLY`` and the
BIST inputs) to one tie cell of each kind. Placement buffered these two
nets, and the tie repair at detail_place then gave each of the 632 pins a
tie cell of its own and took 110 of placement's buffers out.

Each memory input has a library hold time near 1 ns at the slow corner,
as the hold report of detail_place shows for ``A_DIN[9]`` of ``u_bank3``::

                            0.990    1.040   library hold time
                                    -0.760   slack (VIOLATED)

Hold repair at cts, to the margin of 0.15 ns in the partition's settings,
put 447 of its 515 delay cells on the write data, address and controls of
the four banks, from 295 ends with hold misses.

Setup repair runs at cts and again at groute, with a margin of 0 ns, on
placement estimates and on global routes, both with the platform's wire
values and its extraction rules. Neither found a violation. At cts it
removed 349 buffers and added 184. At groute it still added 199 buffers
and resized 138 cells, and the slack moved from 0.825 to 0.829 ns.

The design repair at detail_place counts 3 slew, 2 fanout and 192
capacitance violations, and 46 nets that the layout tool's own checks
single out, yet it inserted 378 buffers in 365 nets. About half of them
sit behind register outputs, and most drive four to six gates. The log
does not say what they repaired, and the cause was not found.

The top's added cells
---------------------

Placement added 5,130 buffers, 10% of the cell area (49,519 um2).

A fanout tree of 940 cells serves ``scan_en`` (5,211 pins). One of 744
cells serves a constant, the 4,441 pins that synthesis ties high with a
single tie cell, among them the reset pins of 4,386 registers without a
reset. The partitions' outputs took 1,321 cells on 568 nets, 1,115 of them
on 480 of the 528 bits of ``vsum_cost``. Among them are 571 diodes, 369
repeaters from placement and 352 hold cells. ``u_lateral.cost_0`` registers
the bus behind the capture clock gates, and its row carries 299 hold
cells. The groute script places 950 diodes, one beside each partition
input and each top gate that a partition drives, and the router's own
antenna repair then added 23. The memories of ``u_store`` show the same
capacitance limit as the partition's (128 nets, 186 cells), 412 tie cells
and 133 hold cells. Setup repair at groute found a real miss here
(0.54 ns) and ended at +0.43 ns, keeping 502 of its buffers.

Fixes
-----

None of these was tried in area-1. The savings are estimates for the chip,
four partitions and the top, counted from the tables above.

.. table:: Suggested changes, by estimated saving

   ==== ================================================= ============= ==========
   Rank Change                                            Cells saved   Confidence
   ==== ================================================= ============= ==========
   1    Build each fanout tree once, on the legal          up to 4,000   low
        placement and close to the least count.
        Placement then leaves the netlist alone
        (``-keep_resize_below_overflow 0``),
        synthesis's buffers stay, and ``scan_en``
        and the reset are buffered in one step
   2    Tie the memories' constant pins with one tie       about 2,500   medium
        cell for up to 8 pins, placed beside them,
        and keep the repair from splitting them
   3    Give the layout a run-time copy of the memory     about 1,000   high
        views with the read data limit in pF (0.064)
   4    Clock the memories earlier than their              about 900     medium
        registers, so that their inputs need fewer
        hold cells. This also helps the read path,
        which binds the partition
   5    Give the partition's abstract antenna figures     up to 900     low
        and repair diodes where the router finds a
        need, in place of one diode a pin
   6    Run setup repair at groute only where slack        about 800     high
        is below the margin (the partition met it
        by 0.83 ns)
   7    Tie the top's reset pins of registers without      about 190     medium
        a reset in groups of 8, not through a tree
   ==== ================================================= ============= ==========

Change 1 needs care. The design repair leaves ports under case analysis
alone, so ``scan_en`` would get no tree unless it is buffered on purpose.
Change 2 needs a trial to see whether the repair accepts shared tie cells.
Change 5 also takes away the load that makes the repair buffer the long
nets to and from the partitions, which the groute script relies on to meet
the slew limit at sign-off. Change 3 alone also ends the repair's chase of
192 misses that it cannot mend.

Not checked
-----------

- No change above was run, and no figure here comes from a layout other
  than base-12.
- The attribution of combinational cells follows the fanout, not the RTL.
  Where a step's combinational outputs feed its parent, the two rows differ
  from the modules by about 1,000 cells, as the table of units synthesized
  alone shows.
- The split between design repair and setup repair in one stage rests on
  the naming counter and the design repair's count in the stage log. A
  repair that removes its own buffers in the same stage shifts a few cells.
- The reason of placement's buffers is inferred from the size of their
  net, not read from the tool.
- The cause of the 378 buffers of the design repair at detail_place is
  unknown.
- Timing after any change, and sign-off, were not run.
