Global route of the release 1.4 top over ten seeds (route-5)
============================================================

Release 1.4's top ends its global route 38 tracks over at placement seed 1,
the release's seed, against 13 for the held via stacks on 1.3's cells (run
record *Band grid with held via stacks on the release layout (route-4)*).
The top's edge rule added 13% of cell area since, so these runs took the
release's flow to global route over the ten placement seeds of route-3, to
judge the release's figure against the others.

What was run
------------

Each run began as a copy of run signoff-12's partition, libraries, stamps
and the top's synthesis, and took the top from its floorplan to global
route on four cores, three runs side by side, at commit 807dd08, whose flow
is release 1.4's::

   make top-groute BUILD=DIR PNR_THREADS=4 TOP_TRIAL=flow/top/trials/seed_N.tcl
   make top-record RUN=route-5sN BUILD=DIR TOP_RECORD_STAGE=groute
   make top-route-columns BUILD=DIR     (seed 1 only)

Results
-------

Tracks over at global route, with the setup and hold slack of the stage's
own estimate, in ns:

====== ========= ========= ========= ===========
Seed   Overflow  Setup     Hold      Cells
====== ========= ========= ========= ===========
1      38        +0.587    +0.083    33,890
2      4         +0.303    +0.086    33,806
3      7         +0.407    +0.070    33,952
4      4         +0.663    +0.040    34,346
5      9         +0.452    +0.093    33,587
6      10        +0.561    +0.046    33,761
7      9         +0.659    +0.071    33,752
8      6         +0.502    +0.051    33,708
9      9         +0.467    +0.066    34,356
10     13        +0.374    +0.080    33,839
====== ========= ========= ========= ===========

The mean is 10.9 tracks, the median 9 and the worst 38, at seed 1, against
a mean of 10.4 and a worst of 34 for the same grid on 1.3's cells (route-3,
runs 3a1 to 3a10). Seed 1 at four threads gave the 38 tracks of run
signoff-12 at eight, so the figure does not hang on the thread count.

On seed 1, 26 of the 38 tracks stand in the strap columns, 22 of them under
the channel pair between ``u_strip0`` and ``u_strip1`` (``VDD`` at x =
870.90 um, 7 on Metal3 and 13 on Metal5, ``VSS`` at 880.90 um, 2 and 2),
over rows from y = 22 to 295 um::

   VDD      870.90 Metal3     1435     1440  0.997  1.059     7 22-295               0.917
   VDD      870.90 Metal5     1452     1440  1.008  1.059    13 22-223               0.908

Most of those rows lie below the held area, which starts at y = 170 um, so
the lateral stage's buses, spread wider by the larger cells, now cross that
column in the lower band too, where every stack is kept.

Decision
--------

The release keeps seed 1. Choosing the seed by its overflow would hide the
cause, and the detailed router routes the release's 38 tracks without a
violation. No overflow stays an aim missed after three attempts. The best
figures are a mean of 10.4 tracks over ten seeds on 1.3's cells (route-3)
and 10.9, median 9, on the release's flow. The cause is the kept via stacks
in the strap columns where the lateral stage's buses cross, now below the
held area as well.

Not checked
-----------

- Holding stacks in the lower band under the channel pair was not tried,
  and neither was its static drop.
- Only seed 1 was routed in detail.
