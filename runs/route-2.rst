Band, outline and global route of the 1.3 top (route-2)
=======================================================

Release 1.3 takes the blanket diodes off the partition boundary, ties the
registers' reset pins in groups by place and repairs hold against the
partition's own figures. These runs judged the band, the outline and the
global route of that top over three placement seeds, from its floorplan to
global route, about a minute each on four cores. Each overflow is the
router's final figure in tracks, from the stage's ``routes.rpt``.

What was run
------------

Each run laid out the top alone, in a build folder that began as a copy of
the main build's partition, libraries and stamps, with the trials that the
top's flow reads from ``flow/top/trials``::

   make top-groute BUILD=DIR PNR_THREADS=4 TOP_TRIAL="TRIALS"
   make top-record RUN=route-2x BUILD=DIR TOP_RECORD_STAGE=groute

Runs route-2g to 2i laid out release 1.2 (commit f597dc2) in the same way,
with ``place_seed`` changed in a scratch copy of its settings, since 1.2
reads no trials. Runs 2a to 2f used commit 0e44894, whose die grew one row
more than its band needed. Runs 2j to 2l used the same commit with the
rounding of commit 9c46b23, and 2m to 2r the release flow (the hold ends'
mending of commit 3dcaa74). The ``+local`` on the rows of the table of runs
marks the table's own edits and, for 2g to 2l, the scratch changes.

============ ====================== =========== ========== ============ ==========
Runs         Flow                   Die (um)    Rows       Overflow,    Mean
                                                           seeds 1 2 3
============ ====================== =========== ========== ============ ==========
2g, 2h, 2i   1.2                    3,477.60    460        9, 36, 15    20
2a, 2b, 2c   0e44894                3,477.60    460        23, 6, 51    27
2d, 2e, 2f   0e44894 at the floor   3,432.24    454        17, 106, 84  69
2j, 2k, 2l   9c46b23                3,470.04    459        60, 4, 7     24
2m, 2n, 2o   release                3,470.04    459        42, 6, 87    45
2p, 2q, 2r   release at the floor   3,432.24    454        35, 143, 6   61
============ ====================== =========== ========== ============ ==========

Band and outline
----------------

The band was sized for the synthesized cells and the scan swap at 60% of its
free area. That asked for 300.71 um where the floor's outline leaves
283.50 um, so the die grew. The band now takes the top's cells as routed, the
synthesized cells and the scan swap (501,050 um2) grown by 11%, which is what
the 1.3 layout adds to them (555,832 um2 in the final layout of commit
0e44894, seed 1), at a utilization of
66.5% in the floorplan's terms. It needs 301.08 um, which is 80 rows. The
two rules give nearly the same height, since 1.11 / 0.665 is within 0.2% of
1 / 0.60. What the new rule changes is that its two figures are measured on
a routed top and can be measured again.

Releases 1.2 and 0e44894 grew the die one row more than that, 460 rows,
because the partitions' and the band's positions were floored in floating
point and lost a row, which the die's height then made up. With the rows
counted exactly, the die is 459 rows, 3,470.04 x 1,735.02 um (6.021 mm2),
and its band holds 80 rows, 302.40 um, as before.

At the floor, 3,432.24 x 1,716.12 um (5.890 mm2), the same cells fill 72% of
a band of 75 rows. Its routes overflowed more on average in both pairs of
trials (69 against 27 and 24, and 61 against 45), so the flow keeps the
459-row die, and the trial ``floor_die.tcl`` keeps the floor's figure, 72%.

Global route
------------

No seed of the release flow routes without overflow. The release layout,
seed 1, ends 42 tracks over, and release 1.2 ended 9. The picture shows it.

.. image:: pictures/congestion-route-2m.png

As in run record *Global route overflow of the top on the 1.2 outline
(route-1)*, the overflow stands in single gcell columns under the band's
TopMetal1 straps at x = 873.40, 1,159.00, 1,444.60 and 2,015.80 um, in the
top 50 um of the band under the two middle partitions. It is horizontal, on
Metal3 and Metal5, where the straps' via stacks take a share of the tracks
that the lateral stage's buses cross. The router reports every such edge
over its adjusted capacity with free tracks left, and the detailed router
routes the release layout without a violation.

The figure of one seed moves by an order of magnitude with changes that
leave the band alone: the hold ends' mending, which changed 66 cells in the
tree stage, took seed 3 from 7 to 87 tracks and seed 1 from 60 to 42. Single
figures therefore decide nothing, and the means over three seeds above are
what the outline was judged by.

Routing globally again from the start after the route stage's repairs helps
where the incremental update left the repaired nets around the rest. On the
flow of commit 15e713c, three seeds ended 61, 56 and 69 tracks over with the
incremental update and 3, 8 and 78 with a new route. Those builds were not
kept and have no rows in the table of runs.

Not checked
-----------

- The detailed router ran on the release layout alone.
- Via stacks held off the top rows of the band, or a strap pitch of 571.2 um,
  were not tried. Run record *Global route overflow of the top on the 1.2
  outline (route-1)* measured two via columns and aligned vias without gain.
- The floor's outline was judged on global route only. Its timing, drop and
  sign-off were not run.
- Three seeds are few against the spread seen here.
