Serandite-RPO top-level floorplan
=================================

The top level ``rpo_top`` holds the four ``rpo_strip`` partitions side by side
across its northern part and its own logic in a band along the south edge. The
floorplan script ``flow/top/floorplan.tcl`` derives every size below from the
partition's abstract, the store SRAM's LEF and the synthesized netlist, with
the margins in ``flow/top/settings.tcl``. The figures on this page are those
of runs strip-r3 and top-r16, at a window of 12, with the partition at
873.12 x 1,466.64 um.

Die and band
------------

The die is set by the partition, and the partition's shape by the die. The
partition's area follows from its cells and banks at 52% utilization (see
*Serandite-RPO plan*, section *Size and outline*). Its width is then chosen
so that the row of four partitions, with channels of 20.16 um and edges of
10.08 um, spans a 2:1 die whose height holds the partition, its 7.56 um halo,
the band and edges of 11.34 um. The partition's floorplan script solves this
for the width with the band height in ``flow/strip/settings.tcl``, and the
top's floorplan script then derives the die from the partition's abstract
and checks that the band fits.

The channel is the narrowest that holds the TopMetal1 supply pair of the
band's grid (three strap widths and 2 um). It is kept narrow because every
partition pin faces the band and a wider row only lengthens the buses to the
die centre.

The band needs the synthesized cell area, the area that the scan swap adds,
and the two store SRAMs with their 5.04 um halos. The cells are placed at a
utilization of 60% of the band, which leaves room for the repeaters that the
long buses along the band take, the clock tree and hold repair.

.. code-block:: text

   synthesized cells                      425,803.4 um2
   scan swap (5,184 flops)                 75,246.8 um2
   store SRAMs with halos   2 x 789.52 x 123.82 = 195,517 um2
   band width               4 x 873.12 + 3 x 20.16 + 2 x 10.08 = 3,573.12 um

   band height = (501,050 / 0.60 + 195,517) / 3,573.12 = 288.43 um

The partition takes a band of 291.06 um, the need rounded up to whole rows of
3.78 um with one row to spare, so the die does not grow:

======================================= ============================ ===========
Size                                    Derivation                   Value
======================================= ============================ ===========
partition                               from its area and the die    873.12 x
                                                                     1,466.64 um
row of partitions                       4 x 873.12 + 3 x 20.16       3,552.96 um
die height                              (row + 2 x 10.08) / 2, in    1,787.94 um
                                        whole rows
band under the partitions               1,787.94 - 2 x 11.34 -       291.06 um
                                        1,466.64 - 7.56
die                                     2:1                          3,575.88 x
                                                                     1,787.94 um
die area                                goal at most 6.5 mm2         6.39 mm2
======================================= ============================ ===========

The outer partitions stand 1.44 um inside the core's edges, so no dead strip
lies beside them. The rows of the band end at the last whole row under the
partitions' halo, 287.28 um above the core's south edge.

Band contents
-------------

The two store SRAMs lie side by side on the south edge of the band, 40.32 um
from the core's east edge, and are mirrored about x (MX) so that their pins
face the logic above them. Rows above the band are removed, and rows under
the SRAMs and their halos are cut. The placer is free within the band. In
the run, the registers of the output and the profile store gather at the
east end (centres at x = 3,395 and 2,925 um), beside the ``prof_*`` pins,
and those of the lateral stage at x = 1,171 um, west of the die centre
(1,788 um), between the ``vsum_`` pins of the outer partitions. The front
end's registers spread along the band, because each moves toward what it
feeds: its input registers centre at x = 1,340 um, the pixel registers at
1,574 um and the prior registers at 2,868 um.

======================= =========================== ===========
Instance                Origin (um)                 Orientation
======================= =========================== ===========
``u_strip0``            11.52, 306.18               R0
``u_strip1``            904.80, 306.18              R0
``u_strip2``            1,798.08, 306.18            MY
``u_strip3``            2,691.36, 306.18            MY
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

Input registers and port buffers
--------------------------------

The front end registers the disparity stream once and sends each beat to all
four partitions. The placer puts its input registers (``u_front_end.in_*``)
where their fan-out is, near the middle of the band under the partitions'
pixel pins: 38 of the 52 lie between x = 1,300 and 3,150 um, half of them
east of x = 1,625 um. Only 14 stay within 300 um of the west edge. In release
1.0 the pins of those far registers drove the whole 1.3 mm wire themselves,
so 27 inputs presented 0.18 to 0.45 pF to the matcher's driver at the slow
corner, and the top's timing views, which hold a port's wire as one load on
the driver, differed from sign-off by up to 0.178 ns on those ports.

Release 1.1 mends this with ECO 1 on the routed 1.0 database
(``eco/eco1.tcl``). Each input above 20 fF at the slow corner, 36 in all,
gets one buffer beside its pin, and the buffer drives the old wire. Each
buffer is the smallest of ``sg13g2_buf_2``, ``_4`` and ``_8`` that keeps the
slew at its loads within a tenth of the period at the slow corner, or the
next size up where that size fits fill cells nearer the pin. It stands
exactly on fill cells of its own width, so no other cell moves and no row
keeps a gap. The buffers lie 24 to 72 um from their pins, and each input now
presents its pin, a short wire and one buffer input. *Serandite-RPO
integration guide* gives the figures of the release 1.1 run.

Power grid
----------

TopMetal1 straps, 5 um wide, run north over the band. Their pitch is the
partition pitch of 893.28 um divided into six, 148.88 um, the nearest
division to the nominal 151.2 um that lies on the manufacturing grid, so that
one VDD and VSS pair falls in the middle of every channel. The grid's own
straps end at the band, and the pairs in the channels are drawn on up to the
partitions' north edge. TopMetal2 straps, 10 um wide at a 90 um pitch, cross
the whole die east to west and are the top's supply pins. They join the
partitions' TopMetal1 supply pins and the pairs in the channels. Metal5
straps cross both supply-pin bands of each store SRAM.

The straps' vias down to the rails are kept to four cuts each. At the
nominal pitch of 75.6 um, with full 5 um via arrays, the via stacks under
each strap took enough Metal2 to Metal5 tracks that the band's global routes
overflowed in a column under every strap (run top-r9). The band's static
drop is far below its share of 1.5% at either pitch.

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

The partition's own spread at the slow corner is about 0.2 ns (1.594 to
1.790 ns over the flops of ``u_strip0`` in the flat clock table), which
leaves about 0.5 ns for the top's tree and the offset between the two
levels. The flat clock table (``make top-clock-table``) measures both
figures over every flop and SRAM pin of both levels. In run signoff-2 it
gave an insertion of 2.055 ns and a spread of 0.454 ns at the slow corner,
and 0.926 and 0.228 ns at the fast one. The four partition clock pins are
reached between 0.599 and 0.684 ns (early, slow), not at one latency.

Scan chains
-----------

The top has 20 scan chains. Chain 4s + j enters ``u_strip<s>`` at its
``scan_in[j]`` pin and leaves it at ``scan_out[j]``, and chains 16 to 19 hold
top flops only. The stitch after global placement makes the 20 chains equally
long, to within one flop. It reads the length of each partition chain from
the partition's final layout, and gives each chain through a partition as
many top flops as it lacks of the mean. The flops beside the scan ports are
taken first. The rest of such a chain's flops are taken at even steps along
its route, on the west leg from its ``scan_in`` port to the partition's
``scan_in`` pin and on the east leg from the partition's ``scan_out`` pin to
its ``scan_out`` port, shared in proportion to the lengths of the two legs,
so that no scan wire runs far along the band. The remaining top flops form
chains 16 to 19 in four lanes. Each lane takes the same share of every 30 um
column of the band, so that every lane runs its whole width, also over the
store SRAMs.

In the run of this page the chains are:

======================== ========== ================ ==========
Chains                   Top flops  Partition flops  Length
======================== ========== ================ ==========
4s, 4s + 1, 4s + 2       110        747              857
4s + 3                   109        748              857
16 to 19                 857        none             857
======================== ========== ================ ==========

A pattern then takes 857 shift cycles. Apart from the port flops, the west
leg holds 12 flops for ``u_strip0`` and 96 or 97 for ``u_strip3``, and the
east leg the rest.

Checking the floorplan
----------------------

You can check the channels of the placed top with ``make top-channels``. It
fails if a partition is missing or not fixed, if the partitions do not stand
in one row, or if a channel is wider than 40 um. ``make top-channels-case``
moves ``u_strip3`` 30 um east and confirms that the check fails.

You can check the scan chains of the placed top with ``make top-chains``
(``TOP_CHAIN_STAGE=groute`` for a later stage). It traces each chain from
its ``scan_in`` port to its ``scan_out`` port and counts its top flops and the
partition chain that it passes through. It fails if a chain breaks, misses a
flop or passes through another partition chain than its number gives, if a
scan port has no top flop of its chain beside it, or if the longest chain is
more than 5% longer than the mean (``scan_balance_limit``).
``make top-chains-case`` runs the check on a partition chain 100 flops longer
than the stitch took, on a chain cut at ``u_strip1`` and on ``scan_in[3]``
moved north, and confirms that each fails.
