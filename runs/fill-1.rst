Metal fill and density of the partition, first pass (fill-1)
============================================================

Release 1.3 streams both levels with filler cells only, and the kit's density
rules had never been run on either GDS. This run measures the density of
every layer before fill at both levels, and fills the partition's own layers
in a new stage between detailed routing and the final database.

What was run
------------

On the release 1.3 layouts (partition GDS SHA-256 dede7a57, top a533f688),
the kit's density deck ran from a folder outside the repository::

   run_drc.py --path=GDS --topcell=TOP --density_only --density_thr=4

The partition was then filled with ``make strip-gds PNR_THREADS=4``, twice:
first with the platform's fill rules as they stand, then with a denser copy
of them. The fill stage, the rules copy and the density report were written
on branch ``fill-1`` (commit 8d61086 and the two after it) and are not part
of main's flow, because the top's fill never ran. Its route stage rebuilt byte for
byte equal to the baseline's. The filled GDS was checked with
``signoff run signoff/rpo_strip.toml --only drc,lvs --out build/signoff/strip.fill``,
and its density with ``scripts/density_report.py``.

Density of each layer
---------------------

Global density in percent of the outline, as the deck's log gives it.

========== ======== ========== ========== ========== ===========
Layer      Limits   Partition  Partition  Partition  Top, 1.3
                    1.3        platform   denser     (no fill)
                               rules      copy
========== ======== ========== ========== ========== ===========
Activ      35 to 55 33.46      33.46      33.46      32.53
GatPoly    15 min   25.18      25.18      25.18      23.31
Metal1     35 to 60 26.12      26.12      43.56      26.24
Metal2     35 to 60 13.75      27.43      38.72      13.45
Metal3     35 to 60 16.22      29.41      38.86      17.55
Metal4     35 to 60 16.71      34.04      45.53      15.69
Metal5     35 to 60  6.56      36.09      51.35       9.57
TopMetal1  25 to 70 12.55      43.10      42.36      11.61
TopMetal2  25 to 70  0.00       0.00       0.00      21.90
========== ======== ========== ========== ========== ===========

The column with the platform's rules was measured on the route stage's
database without filler cells, so its Activ and GatPoly figures are those of
the filled partition, not of that GDS. Before fill, the top also broke the
800 um window minimum on Metal1 (worst window 24.29%) to Metal5 (Metal5 worst
window 6.33%). With the denser copy the partition's worst 800 um windows are
32.45% (Metal2) and 55.73% (Metal5), within 25 to 75%.

The platform's shapes (2 x 5 um, 1.2 um apart and 1.0 um from other metal)
fit nowhere on Metal1 between the rails and left Metal2 to Metal4 under 35%.
The denser copy adds 3 x 1.2 and 1.5 x 1.2 um shapes and spaces them 0.6 um,
where the kit asks 0.42 um. The drc and lvs groups of the partition's
sign-off passed on that GDS (435 s and 157 s), and accepted the fill, which
the stage streams in the design's top cell on datatype 22.

Front end
---------

Activ is under its 35% minimum at both levels (33.46% and 32.53%), and no
metal fill changes it. Activ fill could go only where no cell lies, and the
rows are full of cells and filler cells. GatPoly meets its 15%.

What was not run
----------------

The top was not filled or checked in this run: its make run was stopped at
global route when time ran out. The fill's load on the worst nets, flat
timing on the filled layout and the top's density after fill are open. The
denser rules' spacing of 0.6 um departs from the platform's 1.2 um and was
not judged against the fill's load. The density report has no failing case
and no make step yet.
