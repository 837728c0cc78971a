Global route of the top, third attempt (route-3)
================================================

Release 1.3's top ends its global route 42 tracks over at placement seed 1.
These runs measured where, and judged two changes of the band's grid over
ten placement seeds each against 1.3's flow over the same seeds. Each run
took the top from its floorplan to global route on four cores, in about
half a minute, in a build folder that began as a copy of the main build's
partition, libraries, stamps and the top's synthesis::

   make top-groute BUILD=DIR PNR_THREADS=4 TOP_TRIAL="flow/top/trials/seed_N.tcl TRIAL"
   make top-route-columns BUILD=DIR
   make top-record RUN=route-3xN BUILD=DIR TOP_RECORD_STAGE=groute

The control runs (route-3r1 to 3r10) used commit 56e685c, the trials
(3a and 3b) the files of commit 4c7d9d7, before it was made, whose grid is 1.3's unless a trial sets it. The
rows of the table of runs name the commit of the recording, 4c7d9d7, with
``+local`` for this record's own edit.

Measurement
-----------

``scripts/route_columns.tcl`` reads the gcell grid that the global route
stage saves with the layout, which holds the stage's final route: 23 tracks
over on Metal3 and 19 on Metal5, as the router's own table says. Demand
counts the tracks that the layer adjustment reserves, the strap vias and the
wires. On seed 1 (route-3r1), 40 of the 42 tracks stand in the columns under
these straps, all in the upper band:

======= ======== ======= ======== ======= ========= ========== =========
Strap   x (um)   Layer   Demand / Peak    Over      Rows over  Columns
                         capacity gcell   (tracks)  y (um)     2 beside
======= ======== ======= ======== ======= ========= ========== =========
VDD     870.90   Metal5  0.996    1.059   4         230-310    0.895
VSS     880.90   Metal3  0.962    1.059   2         115-144    0.942
VDD     1156.50  Metal3  0.960    1.059   7         194-317    0.874
VDD     1156.50  Metal5  0.979    1.059   3         180-302    0.851
VDD     2013.30  Metal5  0.799    1.059   3         288-317    0.733
VSS     2023.30  Metal3  1.000    1.059   4         180-288    0.966
======= ======== ======= ======== ======= ========= ========== =========

Each stack takes the tracks of its Metal2 to Metal5 pads at every rail of
its net, one rail in every 7.56 um, and the pad of the TopMetal1 via is
5 um wide and 1.26 um high on Metal5. The columns two gcells away carry 5
to 13% less, so the stacks tip edges that the lateral stage's buses already
fill. The full report is the stage's ``columns.rpt``.

Attempts
--------

(a) ``via_holdoff.tcl`` holds every other via stack of each strap off the
band above y = 170 um between x = 860 and 2,030 um, shifted by one rail from
strap to strap, so that each rail there still reaches every second strap.
It holds 97 stacks off. The grid stage now fails where a rail reaches no strap, and all 114 rails
passed in every run.

(b) ``strap_pitch_2.tcl`` sets two band straps to the partition pitch,
428.4 um, in place of three. The channel pairs stay.

(c) Buses on layers that the stacks do not block were not tried. The stacks
block every horizontal signal layer but Metal1, which holds the rails, and
the specification's limits allow no signal above TopMetal1.

=========== =========== ========================================= ===== =====
Runs        Grid        Overflow, seeds 1 to 10 (tracks)          Mean  Worst
=========== =========== ========================================= ===== =====
3r1 - 3r10  release 1.3 42, 6, 87, 36, 51, 5, 57, 31, 31, 151     49.7  151
3a1 - 3a10  (a)         13, 3, 4, 2, 6, 3, 34, 12, 0, 27          10.4  34
3b1 - 3b10  (b)         10, 58, 68, 37, 30, 40, 74, 2, 0, 33      35.2  74
=========== =========== ========================================= ===== =====

Seeds 1 to 3 of the control repeat route-2's 42, 6 and 87. Attempt (a)
beats the control on mean and worst, and (b) on both by less.

Not done
--------

- The static IR drop of grid (a) was not run, so (a) is not chosen yet. Its
  rails in the held rows span up to 571.2 um between feeds, against 285.6.
- The plan and the floorplan document were not changed, and the flow's
  settings keep 1.3's grid (an empty hold-off list).
- The detailed router, timing after route and sign-off were not run on
  either attempt.
- One seed of (a) ended with no overflow, and the aim of none over every
  seed is not met.
