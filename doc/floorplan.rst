Serandite-RPO top-level floorplan
=================================

The top level ``rpo_top`` holds the four ``rpo_strip`` partitions side by side
across its northern part and its own logic in a band along the south edge. The
floorplan scripts ``flow/strip/floorplan.tcl`` and ``flow/top/floorplan.tcl``
derive every size below from the partition's bank column, the synthesized
netlists, the partition's abstract and the store SRAM's LEF, with the margins
in ``flow/strip/settings.tcl`` and ``flow/top/settings.tcl``. The figures on
this page are those of release 1.4's run signoff-12, at a window of 12, with
the partition at 836.64 x 1,402.38 um (run record *Release 1.4 runs
(signoff-12, signoff-13)*), unless a later release is named. Release 1.4
keeps 1.3's die, outline, partition positions and pins, so the sizes derived
below are 1.3's. Section *Die and band* also derives the die of the current
release, 1.6.

Die and band
------------

The partition's width is fixed by its bank column. The gaps beside the
column carry the upper banks' four-beat transfers and must be at least
120 um wide, so the partition is 596.48 + 2 x 120 um wide, 836.64 um on the
site grid. Its height holds its placed cells, grown by what the clock tree
and repairs add (10.4%), and its four banks at 52% utilization (see
*Serandite-RPO plan*, section *Size and outline*). Release 1.1 chose the
width so that the row of partitions spanned a 2:1 die over a set band. Since
1.2 the band is what the partitions leave.

The band needs the top's cells as routed and the two store SRAMs with their
5.04 um halos, over the band's width. The cells as routed are the synthesized
cells and the scan swap, grown by the 11% that the clock tree, repair, tie
cells and diodes add in layout. They fill 66.5% of the band, the utilization
at which the top's global route overflowed least over three placement seeds
(run record *Band, outline and global route of the 1.3 top (route-2)*).
Releases 1.0 to 1.2 took the synthesized cells and the scan swap at 60%,
which asked for 300.71 um.

.. code-block:: text

   synthesized cells                      425,803.4 um2
   scan swap (5,184 flops)                 75,246.8 um2
   cells as routed          501,050 x 1.11 = 556,166 um2
   store SRAMs with halos   2 x 789.52 x 123.82 = 195,517 um2
   band width               4 x 836.64 + 3 x 20.16 + 2 x 10.08 = 3,427.20 um

   band height = (556,166 / 0.665 + 195,517) / 3,427.20 = 301.08 um

The partitions leave the band less than that, so the die grows at 2:1 until
the band holds the need, with the partitions at their least width:

======================================= ============================ ===========
Size                                    Derivation                   Value
======================================= ============================ ===========
partition                               bank column and gaps, 52%    836.64 x
                                                                     1,402.38 um
row of partitions                       4 x 836.64 + 3 x 20.16       3,407.04 um
die height at the row's width           (row + 2 x 10.08) / 2, in    1,716.12 um
                                        whole rows
band left there                         1,716.12 - 2 x 11.34 -       283.50 um
                                        1,402.38 - 7.56, in rows
die, grown to the band's need           2:1, in whole rows           3,470.04 x
                                                                     1,735.02 um
die area                                1.2: 6.047 mm2               6.021 mm2
======================================= ============================ ===========

The die is 459 rows of 3.78 um, the least that holds the band's 80 rows
(302.40 um). Release 1.2 grew one row more, because the positions were
floored in floating point and lost a row. The partitions stand in the middle
of the die's width, 31.68 um inside the west edge, with the rest of the
grown width beside the outer pair. The rows of the band end at the last
whole row under the partitions' halo, 313.74 um above the die's south edge.
In release 1.3 the routed cells filled 66.0% of the band's rows beside the
store SRAMs. In 1.4 the top's repairs hold every edge to 0.35 ns, which
takes its cells from 29,193 to 33,899 and its cell area from 559,628 to
633,271 um2 (+13%). Scaled by these areas, the routed cells now fill about
74.7% of those rows. The band's rule was not derived again for 1.4's cells,
and the die stays 6.021 mm2.

Since release 1.5 the band is derived again for each release's RTL. The
growth is measured on 1.4's routed top, 633,271 / 501,050 - 1 = 26.4%, so it
holds the edge rule's cells, and the top's spare groups (section *Spare
cells*) are added as they are placed, without growth. The synthesized and
swapped cells of 1.6's RTL, with every strip-row's tie mended, take
500,397 um2, against 503,872 um2 in 1.5 (floorplan stage of run
signoff-22):

.. code-block:: text

   cells as routed          500,397 x 1.264 = 632,502 um2
   spare groups             50 x 210.47 = 10,524 um2
   band height = ((632,502 + 10,524) / 0.665 + 195,517) / 3,427.20 = 339.19 um

The band takes 90 rows (340.20 um), one row fewer than 1.5's 91, and the die
grows to 469 rows:

======================================= ============================ ===========
Size                                    Derivation                   1.6
======================================= ============================ ===========
die height                              2 x 11.34 + 1,402.38 + 7.56  1,772.82 um
                                        + 340.20
die                                     2:1                          3,545.64 x
                                                                     1,772.82 um
die area                                against the goal of 6.5 mm2  6.286 mm2
                                        (476 rows at most), 1.5:
                                        6.313 mm2
partitions' west edge                   (3,545.64 - 3,407.04) / 2,   69.12 um
                                        to the nearest 0.48 um
partitions' south edge                  11.34 + 340.20 + 7.56        359.10 um
band top                                                             351.54 um
======================================= ============================ ===========

The band is wider than 3,427.20 um on a grown die, so the routed cells and
spares are planned to fill about 65% of its rows beside the store SRAMs,
under the 66.5% of the rule.

At the floor's outline, 3,432.24 x 1,716.12 um (5.890 mm2), release 1.3's cells
would fill 72% of a band of 75 rows. Its global routes overflowed more on
average over three placement seeds (mean 61 tracks against 45 on the grown
outline, run record *Band, outline and global route of the 1.3 top
(route-2)*), so the die keeps the grown outline. Release 1.4's band is above
that 72% with its larger cells, and its global route over ten seeds ended
10.9 tracks over on average (section *Power grid*).

Band contents
-------------

The two store SRAMs lie side by side on the south edge of the band, 40.64 um
from the core's east edge, and are mirrored about x (MX) so that their pins
face the logic above them. Rows above the band are removed, and rows under
the SRAMs and their halos are cut. The placer is free within the band. In
the run, the registers of the output and the profile store gather at the
east end (centres at x = 3,300 and 2,845 um), beside the ``prof_*`` pins,
and those of the lateral stage at x = 1,266 um, west of the die centre
(1,735.02 um), between the ``vsum_`` pins of the outer partitions. The front
end's registers spread along the band, because each moves toward what it
feeds: its input registers (``in_*``) centre at x = 1,041 um, the pixel
registers (``pix_*``) at 2,275 um and the prior registers (``prior_*``) at
2,897 um. Each centre is the mean of the registers' cell centres in the
final layout of run signoff-12.

======================= =========================== ===========
Instance                Origin (um)                 Orientation
======================= =========================== ===========
``u_strip0``            31.68, 321.30               R0
``u_strip1``            888.48, 321.30              R0
``u_strip2``            1,745.28, 321.30            MY
``u_strip3``            2,602.08, 321.30            MY
``u_store0`` SRAM       1,840.32, 11.34             MX
``u_store1`` SRAM       2,634.72, 11.34             MX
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
where their fan-out is. In run signoff-12, as in 1.3, 28 of the 52 lie
more than 500 um from the west edge, against 39 in release 1.2, and the
farthest, that of ``disp_valid``, is centred 2,370 um from the west edge.
Of the other 24, 22 stand within 51 um of the west edge, among them the
heads of 19 scan chains, and two stand 326 and 337 um from it.

Release 1.0 let each pin drive the wire to its register. The registers sat
up to 1.3 mm from the pins, so 27 inputs presented 0.18 to 0.45 pF to the
matcher's driver at the slow corner, and the top's timing views, which hold
a port's wire as one load on the driver, differed from sign-off by up to
0.178 ns on those ports. Release 1.1 mended this with ECO 1 on the routed
1.0 layout.

Since release 1.2 the top has no ECO. The top's detailed placement
(``flow/top/detail_place.tcl``) gives every input but ``clk`` one
``sg13g2_buf_4`` on its net and places it beside the pin. The buffer and the
net from the pin are held against repair, so no later step sizes the buffer
or moves another load onto the pin's net. Each input then presents its pin,
a short wire and one buffer input, and the buffer drives the wire into the
band. In run signoff-12 the 76 buffers are centred within 25 um of their
pins, and the largest input presents 9.14 fF at the slow corner on
sign-off's parasitics (``disp_sof``, against 9.61 fF in release 1.3, 9.05 fF
in 1.2, 18.13 fF in 1.1 and a limit of 20 fF).
*Serandite-RPO integration guide* gives the figures of every port.

Power grid
----------

TopMetal1 straps, 5 um wide, run north over the band. Their pitch is the
partition pitch of 856.80 um divided into three, 285.6 um, the nearest
division to the nominal 302.4 um that lies on the manufacturing grid, so
that one VDD and VSS pair falls in the middle of every channel. The grid's
straps end at the band, except the westmost VDD and the eastmost VSS strap,
which run on beside the outer partitions to the core's north edge. The pairs
in the channels are drawn on up to the partitions' north edge. TopMetal2
straps, 10 um wide at a 90 um pitch, cross the whole die east to west and
are the top's supply pins. They join the partitions' TopMetal1 supply pins
and the pairs in the channels. Metal5 straps cross both supply-pin bands of
each store SRAM.

In run signoff-12, as in 1.3, the band's ``VDD`` straps stand at x = 16.60
um and every 285.6 um after it, each ``VSS`` strap 10 um east of its ``VDD``
strap. The pairs in the channels have their ``VDD`` straps at x = 873.40,
1,730.20 and 2,587.00 um.

The straps' vias down to the rails are kept to four cuts each, because the
via stacks take Metal2 to Metal5 tracks in a column under every strap. At a
pitch of 75.6 um with full 5 um via arrays, the band's global routes
overflowed in a column under every strap (run top-r9). On the 1.2 outline at
142.8 um, six straps to the partition pitch, they still overflowed in the
columns under the straps where the lateral stage's buses cross them. Half as
many straps took the overflow from 243 to 93 tracks (run record *Global
route overflow of the top on the 1.2 outline (route-1)*, runs route-1a and
route-1c). Release 1.3's global route (run signoff-9) ended 42 tracks over,
in the columns under the straps at x = 873, 1,159, 1,445 and 2,016 um,
against 9 in release 1.2 and 735 in release 1.1. Over three placement seeds
1.3 ended 6 to 87 tracks over and 1.2 9 to 36 (route-2). The router reports
each such edge with free tracks left, and the detailed router routes it
without a violation.

The stacks are held off where the buses cross. In the upper band,
from x = 860 to 2,030 um and y = 170 to 314 um on 1.4's die, every other via stack of
each strap is removed, shifted by one rail from strap to strap, so that each
rail there still reaches every second strap. Counting the straps of a net in
the area from the west and its rails from the south, both from zero, the
stack on strap i and rail j is removed when i + j is odd. This removes 97
stacks, on the five straps of each net from x = 873.40 um eastward and the
rails from y = 170.10 to 313.74 um, above the store SRAMs' rows. The grid
stage fails if a rail reaches no strap, and all 114 rails of the band
are fed. Over placement seeds 1 to 10 the global route ended 10.4 tracks
over on average and 34 at worst, against 49.7 and 151 with every stack in
place (run record *Global route of the top, third attempt (route-3)*). On
1.3's cells at seed 1 it ended 13 tracks over, 12 of them in the strap
columns, every edge with free tracks left (run record *Band grid with held
via stacks on the release layout (route-4)*). On release 1.4's layout, with
the cells that the edge rule adds, the global route at seed 1 ends 38
tracks over (run signoff-12), each such edge over its adjusted capacity only,
and the detailed router routes it without a violation. Of the 31 grid cells
over capacity, 25 lie in the column from x = 864 to 886 um under the strap
at x = 873.40 um, along the band's whole height, and the rest near x =
1,159, 2,030 and 2,117 um. Over ten placement seeds the release's flow
ends 10.9 tracks over on average, 9 at the median and 38 at worst, at the
release's seed 1 (run record *Global route of the release 1.4 top over ten
seeds (route-5)*). Most of seed 1's tracks under the channel straps lie
below the held area, where every stack is kept.

Release 1.5 derives the held area from the layout by query, so that it
follows the band's top and the partitions' places. It spans from the east
edge of ``u_strip0`` less the partitions' halo (7.56 um) to one strap pitch
east of the west edge of ``u_strip2``, and from half a row under the 38th
rail below the band's top to half a row above the band's top, so that no
rail lies on its edge. On 1.4's die this gives x = 860.76 to 2,030.88 um and
y = 168.21 to 315.63 um, which holds the same 97 stacks as 1.4's setting.
On 1.5's die, with the partitions at x = 72.96, 929.76, 1,786.56 and
2,643.36 um, it gave x = 902.04 to 2,072.16 um and y = 209.79 to
357.21 um, where the grid stage held 97 stacks, five straps of each net and
39 rails as on 1.4's die. On 1.6's die, with the partitions at x = 69.12,
925.92, 1,782.72 and 2,639.52 um, it gives x = 898.20 to 2,068.32 um and
y = 206.01 to 353.43 um, again over five straps of each net and 39 rails,
where the grid stage held 98 stacks, 50 on ``VSS`` and 48 on ``VDD`` (run
signoff-22). The stage counts straps and rails from the
core's edges, not from the area's, so on this die the held stacks of
``VDD`` are those where i + j is even, one more than where it is odd. Every
rail there still reaches every second strap, and none is left without a
via. The grid stage writes the area it used into its log, and the ten
placement seeds of 1.4's run record
*Global route of the release 1.4 top over ten seeds (route-5)* are run
again on 1.5's layout and judged against 1.4's mean of 10.9 and worst of 38
tracks.

The wider pitch raised the top's static drop from 0.275% in release 1.1 to
0.360% in 1.2. Release 1.3 had 0.444% at the same pitch, and the cause of
that rise was not traced. With the stacks held off, a rail in the held rows
is fed every 571.2 um instead of every 285.6 um. On 1.3's cells the drop
then rose to 0.507% on ``VDD`` and 0.472% on ``VSS`` (run route-4), worst in
those rows at the band's north edge. On release 1.4's layout it is 0.600%
(run signoff-12), still within the share of 1.5%. The rise from 0.507% with
1.4's cells was not traced. On 1.6's layout it is 0.843% on ``VDD`` and
0.599% on ``VSS`` (runs signoff-21 and signoff-22), worst on ``VDD`` at
x = 1,471 um, y = 347 um, in the held rows at the band's north edge. That
rise from 1.5's 0.522% was not traced either.

Spare cells
-----------

The top's spare groups (*Serandite-RPO plan*, section *Spare cells*) stand
on a grid of 25 columns and two rows over the band. The columns split the
core's width evenly, about 141 um apart on the planned die, and the rows
stand at a quarter and three quarters of the band's height, 85.05 and
255.15 um above the core's south edge (96.39 and 266.49 um above the die's).
The points of the lower row that fall on the store SRAMs or their halos,
columns 13 to 24, move to the nearest place where a group fits, searched in
steps of ten sites and of one row: column 13, whose group overlaps the halo
by about 20 um, moves west, and the others north to the rows above the
halos. The groups take 10,524 um2, 1.66% of 1.4's routed cells, and every
register of the band is planned to lie within 160 um of a group.

The rows east of the store SRAMs, between their halo and the core's east
edge, are removed. On the grown die no band strap crosses that strip, whose
rails would reach no strap, and a register there would lie about 190 um from
the nearest group.

In the partition the grid has four columns and seven rows over the core,
207.24 x 199.26 um. The points on the bank column move into the channels
between the banks, and those whose group would touch the column's halo move
into the side gaps. The groups take 5,893 um2, 1.87% of 1.4's routed cells,
and every register is planned to lie within 210 um of a group.

======================== ===========================================
Spare stage step         What it does
======================== ===========================================
after global placement   places every group on its grid point as
                         fixed cells, ties its inputs, marks spares
                         and ties dont-touch
detailed placement       legalizes the function's cells around them
before detailed route    draws each spare output's Via1 and Metal2
                         stub, and gives the spare tie nets the rule
                         that keeps them off Metal1 (top)
final                    reports groups, cells, area, share, the
                         farthest register and the pins without a
                         Via1
======================== ===========================================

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

The partition's own spread at the slow corner is about 0.12 ns (1.766 to
1.884 ns over the flops of ``u_strip0`` in the flat clock table of run
signoff-12), which leaves about 0.58 ns for the top's tree and the offset
between the two levels. The flat clock table (``make top-clock-table``)
measures both figures over every flop and SRAM pin of both levels:

======== ================ ============= ================ =============
Release  Insertion, slow  Spread, slow  Insertion, fast  Spread, fast
======== ================ ============= ================ =============
1.1      2.055 ns         0.454 ns      0.926 ns         0.228 ns
1.2      2.262 ns         0.358 ns      0.982 ns         0.171 ns
1.3      2.143 ns         0.314 ns      0.942 ns         0.154 ns
1.4      2.159 ns         0.384 ns      0.915 ns         0.160 ns
1.5      1.741 ns         0.271 ns      0.805 ns         0.185 ns
1.6      1.957 ns         0.331 ns      0.903 ns         0.192 ns
======== ================ ============= ================ =============

Release 1.2's figures are from run signoff-8, 1.3's from signoff-9,
1.4's from signoff-12, 1.5's from signoff-19 and 1.6's from runs signoff-21
and signoff-22. The four partition clock pins are not reached at one
latency. In 1.4 they were reached between 0.591 and 0.663 ns (early, slow),
and in 1.6 between 0.841 and 0.872 ns. The clock nets keep
1.3's routing rule, and the timing with switching neighbours gives the same
insertion and spread as grounded.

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

Each partition holds 2,732 flops in four chains of 683. In run signoff-12,
as in releases 1.2 and 1.3, the scan stitch and the chain check give these
chains:

======================== ========== ================ ==========
Chains                   Top flops  Partition flops  Length
======================== ========== ================ ==========
0 to 11                  123        683              806
12 to 15                 122        683              805
16 to 19                 805        none             805
======================== ========== ================ ==========

The chains hold 16,112 flops, and a pattern takes 806 shift cycles. Apart
from the port flops, the west leg holds 13 flops for ``u_strip0``, 40 for
``u_strip1``, 81 for ``u_strip2`` and 110 for ``u_strip3``, and the east
leg the rest.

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
