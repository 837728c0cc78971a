Serandite-RPO top-level floorplan
=================================

The top level ``rpo_top`` holds the four ``rpo_strip`` partitions side by side
across its northern part and its own logic in a band along the south edge. The
floorplan script ``flow/top/floorplan.tcl`` derives every size below from the
partition's abstract, the store SRAM's LEF and the synthesized netlist, with
the margins in ``flow/top/settings.tcl``. The figures on this page are those
of the run at a window of 12, with the partition at 836.64 x 1,451.52 um.

Die and band
------------

Two conditions set the die. The row of partitions must fit across it, and
the band under them must hold the top's cells. The partitions stand in strip
order, ``u_strip0`` and ``u_strip1`` in R0 and ``u_strip2`` and ``u_strip3``
in MY, with channels of 20.16 um between them. The channel is the narrowest
that holds the TopMetal1 supply pair of the band's grid (three strap widths
and 2 um), and it is kept narrow because every partition pin faces the band
and a wider row only lengthens the buses to the die centre.

======================================= ================ ===========
Size                                    Derivation       Value
======================================= ================ ===========
row of partitions                       4 x 836.64 +     3,407.04 um
                                        3 x 20.16
band width (core)                       row + 2 x 10.08  3,427.20 um
2:1 die height from the row alone       row / 2, whole   1,716.12 um
                                        rows of 3.78 um
band left under the partitions          1,716.12 -       234.36 um
                                        2 x 11.34 -
                                        1,451.52 - 7.56
======================================= ================ ===========

The band needs the synthesized cell area, the area that the scan swap adds,
and the two store SRAMs with their 5.04 um halos. The cells are placed at a
utilization of 60% of the band, which leaves room for the repeaters that the
long buses along the band take, the clock tree and hold repair.

.. code-block:: text

   synthesized cells                      425,803.4 um2
   scan swap (5,184 flops)                 75,246.8 um2
   store SRAMs with halos   2 x 789.52 x 123.82 = 195,517 um2

   band height = (501,050 / 0.60 + 195,517) / 3,427.20 = 300.71 um

The band that the row leaves is 66 um short of that, so the die grows. Its
height is the partition, the halo, the band and both edges, rounded up to
whole rows with one row to spare, and its width is twice the height:

.. code-block:: text

   die height = (22.68 + 1,451.52 + 7.56 + 300.71) / 3.78 + 1 -> 473 rows = 1,787.94 um
   die width  = 2 x 1,787.94 = 3,575.88 um

The partitions stay centred, so 84.4 um of die lie beside each outer
partition, above the band. No row is kept there, because the band alone
holds the top's logic. These two strips are 3.9% of the die, and the
channels another 1.4%. A partition row that spans the 2:1 die leaves a band
of 232 um (channels of 20.16 um) to 262 um (channels of 40 um), which would
hold the top's cells only at about 70% utilization before any repair.

A band at 50% was also taken through routing and sign-off timing, on the
netlist synthesized before the last change to the configuration registers
(425,420.6 um2 of cells). Both routed without violations. The comparison is
in the table below, and the smaller die was kept.

=============================== ===================== =====================
Figure                          band at 50%           band at 60%
=============================== ===================== =====================
die                             3,674.16 x 1,837.08   3,575.88 x 1,787.94
die area                        6.75 mm2              6.39 mm2
global route overflow           942 tracks            2,587 tracks
router violations               0                     0
sign-off setup slack, slow      0.593 ns              0.358 ns
sign-off hold slack, fast       0.015 ns              0.021 ns
=============================== ===================== =====================

Both runs repaired hold to a margin of 0.05 ns. The sign-off figures are
from ``signoff run --only slack,electrical,clocks`` on each final layout.

Band contents
-------------

The two store SRAMs lie side by side on the south edge of the band, 40.32 um
from the core's east edge, and are mirrored about x (MX) so that their pins
face the logic above them. Rows above the band are removed, and rows under
the SRAMs and their halos are cut. The placer is free within the band. In
the run, the registers of the output and the profile store gather at the
east end (centres at x = 3,394 and 2,820 um), beside the ``prof_*`` pins,
and those of the lateral stage at x = 1,188 um, west of the die centre
(1,788 um), between the ``vsum_`` pins of the outer partitions, which lie
near x = 700 um and 2,860 um. The front end's registers spread along the band,
because each moves toward what it feeds: its input registers centre at
x = 1,298 um, the pixel registers at 1,589 um and the prior registers at
2,875 um.

======================= =========================== ===========
Instance                Origin (um)                 Orientation
======================= =========================== ===========
``u_strip0``            84.48, 321.30               R0
``u_strip1``            941.28, 321.30              R0
``u_strip2``            1,798.08, 321.30            MY
``u_strip3``            2,654.88, 321.30            MY
``u_store0`` SRAM       1,945.92, 11.34             MX
``u_store1`` SRAM       2,740.32, 11.34             MX
======================= =========================== ===========

The partition x positions lie on the 0.48 um routing pitch, so that the
partition pins land on the top's tracks in either orientation.

Pins
----

``clk`` and ``rst_n`` are on the south edge within 60 um of the die centre.
The disparity stream, ``scan_en``, ``test_mode`` and the ``scan_in`` ports
are on the west edge, and the planner interface, status and ``scan_out``
ports on the east edge, all within the band's height. The scan ports are
spread evenly among the others, so that each has a top flop of its own chain
beside it (within 60 um, checked after detailed placement).

Power grid
----------

TopMetal1 straps, 5 um wide, run north over the band. Their pitch is the
partition pitch of 856.80 um divided into twelve, 71.40 um, the nearest
division to the nominal 75.6 um that lies on the manufacturing grid, so that
one VDD and VSS pair falls in the middle of every channel. TopMetal2 straps,
10 um wide at a 90 um pitch, cross the whole die east to west and are the
top's supply pins. They join the partitions' TopMetal1 supply pins and the
pairs in the channels. Metal5 straps cross both supply-pin bands of each
store SRAM.

Clock tree
----------

The clock enters at ``clk`` in the middle of the south edge. The tree drives
the four partition clock pins, the 5,184 top flops, 23 clock gates and the
two store SRAMs. Each partition has its own tree, so the top must reach the
partition clock pins earlier than its own sinks by the partition's internal
insertion. The top's flow reads that insertion from the partition's view,
and the tree builder balances the partition pins against the band's sinks
with it. The targets for both levels together are:

=============================================== ==========
Target                                          Limit
=============================================== ==========
insertion, clock port to any flop or SRAM pin   5.1 ns
spread of arrivals over flops and SRAM pins     0.7 ns
=============================================== ==========

The partition's own spread at the slow corner is about 0.31 ns (its clock
report), which leaves about 0.4 ns for the top's tree and the offset between
the two levels. The flat clock table (``make top-clock-table``) measures
both figures over every flop and SRAM pin of both levels.

Checking the floorplan
----------------------

You can check the channels of the placed top with ``make top-channels``. It
fails if a partition is missing or not fixed, if the partitions do not stand
in one row, or if a channel is wider than 40 um. ``make top-channels-case``
moves ``u_strip3`` 30 um east and confirms that the check fails.
