Global route overflow of the top on the 1.2 outline (route-1)
=============================================================

Release 1.1's top ended its global route 735 tracks over, in the band where
the lateral stage gathers the four ``vsum_`` buses. The detailed router
routed it without a violation, but a clean global route is the target of
release 1.2. These runs took the 1.2 top (the shared recursion step, shared
tie cells and the 836.64 um partition) from its floorplan to global route,
about a minute each, on the partition of the same commit, and changed one
setting at a time. Each figure is the router's final overflow in tracks.

============ ================================================ ========= =========
Run          Change against the first                         Overflow  Die (um)
============ ================================================ ========= =========
1.1 (base)   release 1.1 at commit ba10497                    735       3,575.88
route-1a     1.2 flow, straps every 142.8 um, Metal3 at 75%   243       3,477.60
route-1b     two via columns under each strap, not four       921       3,477.60
route-1c     straps every 285.6 um                            93        3,477.60
route-1d     1c, band at 55% in place of 60%                  74        3,522.96
route-1e     1c, strap vias aligned to the routing tracks     136       3,477.60
route-1f     1c, routability-driven placement                 93        3,477.60
route-1g     1c, Metal3 at 80%                                24        3,477.60
route-1h     1g, band at 55%                                  16        3,522.96
route-1i     1g, one site of padding each side of every cell  65        3,477.60
============ ================================================ ========= =========

Cause
-----

In every run the overflow stands in narrow columns, 20 to 40 um wide, under
the band's TopMetal1 straps where they cross the lateral stage, and it is
horizontal: a gcell edge of 24 tracks carries 28. Elsewhere Metal3 is at
57% and Metal5 at 51% of what the router may use, and Metal1 at 13%. The
straps' via stacks take a share of the Metal2 to Metal5 tracks in their
column, and the lateral stage's buses (``cost_0``, ``cost_1``, the
``smooth`` and ``path`` words of both directions) cross those columns in
the densest part of the band.

Halving the number of straps (run 1c) took the overflow to 93 tracks. The
band's drop on the rails then doubles its span between straps, which the
release run's IR check covers. Letting the router use 80% of Metal3, which
the detailed router filled without a violation in run top-r6, took it to 24
(run 1g). Fewer via columns, vias on the routing grid, routability-driven
placement and cell padding did not help, and a taller band (55%) made the
die 45 um taller for 8 tracks.

The flow keeps run 1g's settings. These runs repaired the top with the
platform's via values and a hold margin of 0.1 ns. The release flow takes
the vias at the LEF's resistance and counts early wire delays at 0.8 in its
hold repair (run record rc-1), which changes the hold cells in the band and
with them the routes. The release run's figure is in *Serandite-RPO release
notes*, section *Release 1.2*.

Not checked
-----------

Each setting was tried on one placement seed. The overflow of one setting
moved by up to a factor of four between runs whose placement differed only
through the grid (runs 1a and 1b), so single figures below about 100 tracks
are not told apart reliably.
