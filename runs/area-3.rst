Cells of the top before and after the layout's mending (area-3)
================================================================

This record counts the cells of ``rpo_top`` as placed, by kind, in release
1.2 and in the release layout of 1.3. Since 1.2 the top ties its registers'
reset and D pins in groups of eight before placement, places no blanket
diodes on the partition boundary, times its hold repair against the
partition's own hold figures, and puts the smallest delay cell only ahead
of hold ends that the repair leaves failing. Its die is 459 rows,
3,470.04 x 1,735.02 um.

The 1.2 figures are from the release run signoff-8 of commit f597dc2 (top
GDS sha256 612b5bd2), tabled with the same script from that run's build
folder, which was only read. The 1.3 figures are from the top of commit c921e67
laid out on placement seed 1 in a build folder of its own, with the
partition taken from the main build (partition GDS sha256 dede7a57). Its
final DEF has sha256 starting with ba265fe8, the release layout's, and
every stage's netlist of the top is the same file as in the main build.
The 1.3 layout and its tables were made with::

   taskset -c 0-3 make top-final top-gds PNR_THREADS=4
   taskset -c 4-7 make strip-groute BUILD=/var/cache/rpo-h-rel3-unit PNR_THREADS=4
   make unit-table UNIT_FROM=/var/cache/rpo-h-rel3-unit/from BUILD=/var/cache/rpo-h-rel3-unit SYNTH_THREADS=4
   make unit-table-fails UNIT_FROM=/var/cache/rpo-h-rel3-unit/from BUILD=/var/cache/rpo-h-rel3-unit

where the folder ``from`` links the partition of ``/var/cache/rpo-h-rel3-unit``
and the top of ``/var/cache/rpo-h-rel3``, the build folder of the layout.

Changes to the table
--------------------

The script explains the new cells by their names (commit c921e67). A tie
cell named ``tie_hi_N_cell`` or ``tie_lo_N_cell`` belongs to the register
tie step at global placement, and the script stops if one appears at a
later stage. A tie cell of the design repair must carry the name of an
instance that it ties, with a number. Any other tie cell stops the table.
Before this change every tie cell was taken for the design repair, so the
560 register ties would have been counted as repair at placement. The delay
cells named ``hold_end`` and a number go to hold, under ``insert_buffer``.
They draw on the same counter as the repairs, so they also count where the
setup repair's numbers begin in the next stage.

The table also writes ``final.tsv`` and a section *final cells by kind*,
which sort the final netlist into the kinds below. A buffer of any reason
whose tree starts at a tie cell counts with the tie trees. ``make
unit-table-fails`` has a third case, the partition with one of the design
repair's tie cells renamed at detail_place. It ran on the partition of this
build, and all three cases fail, as they must::

   unit table: the cut case fails, as it must: unit table: FAIL /var/cache/rpo-h-rel3-unit/unit_table/case/cut/rpo_strip/final/rpo_strip.v:64610: the netlist is cut off
   unit table: the missing case fails, as it must: unit table: FAIL missing file /var/cache/rpo-h-rel3-unit/unit_table/case/missing/rpo_strip/cts/rpo_strip.v
   unit table: the tie case fails, as it must: unit table: FAIL no rule for tie cell tie_spare_3733 (sg13g2_tielo) added at detail_place

The unit-table targets also build the run-time SRAM views that they read,
which a fresh build folder lacks.

The partition's table needs the design repair's count from its global route
log. The copy of the partition in this build had a log of a run that had
stopped at its start. The partition was therefore laid out again up to the
global route stage in a third build folder, with its copied global route
checkpoint moved aside, by ``make strip-groute PNR_THREADS=4``. Every
stage's netlist up to that stage, and the global route DEF, came out the
same as the release partition's, and its new log carries the count. The
table read that folder's partition and this build's top. The partition's table counts 18,136 cells without fill and macros.

Cells by kind
-------------

Cells and area are counted without fill and without the six macros (the
four partitions and the two store SRAMs). The area is the Liberty area of
each cell.

.. table:: Top cells as placed, by kind (area-3)

   ============================ ====== =========== ====== =========== ======
   Kind                         1.2    1.2 (um2)   1.3    1.3 (um2)   Change
   ============================ ====== =========== ====== =========== ======
   logic of synthesis           22,696   495,825.1 22,490   493,577.2   -206
   tie cells                        72       522.5    630     4,572.3   +558
   tie tree buffers                763     5,628.3      0         0.0   -763
   diodes                          960     5,225.5     42       228.6   -918
   hold cells                    1,889    18,369.0    580     5,254.5 -1,309
   setup buffers                 1,327    10,570.9  1,382    11,654.0    +55
   fanout buffers                1,712    13,158.0  1,497    11,753.7   -215
   slew and capacitance buffers  1,430    13,780.4  1,347    14,067.0    -83
   long wire buffers                49       460.9     67       589.7    +18
   port buffers                    176     1,828.9    176     1,857.9      0
   clock tree                      972    17,572.5    982    17,104.3    +10
   total                        32,046   582,942.0 29,193   560,659.4 -2,853
   ============================ ====== =========== ====== =========== ======

The fanout, slew and capacitance rows hold both placement's buffers and
the design repair's. The logic row holds the synthesis cells that are left,
registers and clock gates included. Layout removed 1,345 of them in 1.3
against 1,137 in 1.2. Placement removed 700 in 1.3 and 698 in 1.2, and the
repairs at cts removed 623 in 1.3 against 389 in 1.2.

The stage table of 1.3 shows the two new steps::

   place         global_placement -timing_driven               fanout   1828   13851.1
   place                   ties at the registers             tie cell    560    4064.3
   cts                             insert_buffer                 hold     35     508.0

and the stage logs of this build agree::

   flow: 560 tie cells for the register pins
   flow: 560 tie cells grouped by place
   flow: 35 delay cells ahead of 9 ends that hold repair left failing
   flow: 0 delay cells ahead of 0 ends that hold repair left failing

Ties, diodes and hold cells
---------------------------

.. table:: Cells of the tie step (area-3)

   ======================================= ====== ======
   Cells                                   1.2    1.3
   ======================================= ====== ======
   register tie cells at global placement       0    560
   design repair's tie cells at the SRAMs      70     70
   synthesis tie cells                          2      0
   buffers on the tie-high tree               755      0
   buffers on the tie-low tree                  8      0
   total                                      835    630
   ======================================= ====== ======

The tie step saved 205 cells and 1,578.5 um2, where run record
*Cells by unit and the layout's buffering (area-1)*, section *Fixes*,
estimated about 190. In 1.2 the tie-high tree held 755 buffers above 4,441
pins, and the tie-low net 8 buffers above 27 pins. In 1.3 no buffer sits on
any tie net. The register ties are 556 tie-high and 4 tie-low cells, and
neither of synthesis's two tie cells is left.

The diodes fell from 960 to 42. In 1.2 the global route stage placed 950 at
the partitions and the router added 10. In 1.3 the antenna repair of the
global route stage added one diode and the router's antenna repair in the
route stage added 41.

The hold cells fell from 1,889 to 580. In 1.2 hold repair added 928 at cts
and 961 at global route. In 1.3 the tree stage added 180, 8 of them from
the setup repair's own hold pass, and global route added 365. The ends that
hold repair left failing took 35 ``hold_end`` cells at the tree stage and
none at global route. They are all ``sg13g2_dlygate4sd1_1``, the smallest
delay cell.

Share of the layout's cells
---------------------------

.. table:: Synthesis and layout cells of the top (area-3)

   ========================================== ====== ======
   Cells                                      1.2    1.3
   ========================================== ====== ======
   after synthesis                            23,835 23,835
   of synthesis, left as placed               22,698 22,490
   added in layout, left as placed             9,348  6,703
   as placed                                  32,046 29,193
   layout's share of the cells as placed      29.2%  23.0%
   growth over synthesis                      34.4%  22.5%
   ========================================== ====== ======

By area the layout's cells make 14.9% of the top's cell area in 1.2
(87,102.4 um2) and 12.0% in 1.3 (67,082.2 um2).

Cross-check
-----------

The independent counts were made for this record from each release's final
DEF, with the area of each cell from its LEF size, without fill and macros.
Both DEFs were only read.

.. table:: This table against independent counts of the same layouts (area-3)

   ===================== ================== ==================
   Count                 1.2                1.3
   ===================== ================== ==================
   all cells             32,046 and 32,046  29,193 and 29,193
   all area (um2)        582,942.0 and      560,659.4 and
                         581,743.8          559,628.1
   tie cells             72 and 72          630 and 630
   tie area (um2)        522.5 and 522.5    4,572.3 and 4,572.3
   diodes                960 and 960        42 and 42
   diode area (um2)      5,225.5 and        228.6 and 228.6
                         5,225.5
   hold cells            1,889 and 1,889    580 and 580
   hold area (um2)       18,369.0 and       5,254.5 and
                         18,369.0           5,254.5
   ===================== ================== ==================

Every count agrees but the total area. It is 1,198.2 um2 larger in this
table in 1.2 and 1,031.3 um2 larger in 1.3. For ``sg13g2_sdfrbpq_2`` and
``sg13g2_a22oi_1`` the Liberty area differs from the LEF size, and over
their instances in 1.3 the difference comes to +1,168.5 and -137.2 um2,
1,031.3 um2 in all.

Not checked
-----------

- Timing, hold and sign-off of either layout were not run or read for this
  record, which counts cells only. Run record *Hold cells of the top by
  path class on the release layout (hold-2)* times the same 1.3 layout.
- The 1.3 layout is one placement seed.
- The partition's global route log was made again in a separate build
  folder. The route and final stages of that partition are copies of the
  release partition's, not laid out again.
- The tie trees and the ``scan_en`` tree were not counted independently.
  This table puts no buffer on the tie nets of 1.3 and 908 added cells on
  its ``scan_en`` tree.
- The units synthesized alone were made with both tables but not compared
  here.
- Diodes other than the partitions' are still told apart by their stage,
  not by their name.
