Band grid with held via stacks on the release layout (route-4)
==============================================================

Attempt (a) of run record *Global route of the top, third attempt
(route-3)* holds every other via stack of the band's TopMetal1 straps off
the upper band across the lateral stage. Its static IR drop had not been
run. This run laid out the whole top with that grid at placement seed 1,
with the release's other settings, and ran the top's sign-off on it.

What was run
------------

The build folder began as a copy of run signoff-11's (commit dc6232f). The
layout was built from commit c534a94 with the grid's settings in the working
tree, whose content is that of commit 2c1b2dc. Synthesis ran again and gave
both netlists byte for byte, so the partition was kept and the top's stages
ran from the floorplan on. At 2c1b2dc a dry run of ``make top-final
top-gds`` rebuilt nothing. Each make and sign-off run was held to four cores
by ``taskset``, because the route stage sets eight threads of its own::

   make top-final top-gds PNR_THREADS=4
   make top-route-columns
   signoff run signoff/rpo_top.toml --only ir --out build/signoff/top.ir
   signoff run signoff/rpo_top.toml -j 4 --only CHECKS --out build/signoff/top.grid
   signoff run signoff/rpo_top.toml -j 4 --only drc --out build/signoff/top.drc
   make top-signoff SIGNOFF_JOBS=4
   make top-channels top-chains top-inputs top-flat-timing top-clock-table top-hold-share
   make top-antenna-strict handoff-ports
   make top-record RUN=route-4

``CHECKS`` names every check of the top's sign-off but ``drc``, which ran on
its own afterwards. The whole sign-off then ran once more, drc included,
into the folder that the own checks read. The top's layout took 1 minute 23
seconds, and the whole sign-off 18 minutes.

Static IR drop
--------------

The grid stage held 97 stacks off, and all 114 rails reached a strap::

   flow: held 97 strap via stacks off 1 areas
   flow: 114 rails, 0 without a via to a strap

Sign-off's ``ir`` check, at the workload's power, reads::

   drop/VDD  0.50675 % (at most 1.5), 6.08 mV at rebuffer1649 (1762.63, 310.237)
   drop/VSS  0.47217 % (at most 1.5), 5.67 mV at rebuffer1565 (998.996, 313.363)

Both worst points lie in the held rows at the band's north edge, where a
rail is fed every 571.2 um. In run signoff-11 the worst ``VDD`` point lay in
the lower band at (971.1, 90.9) um, outside the held area. The drop stays
within the top's share of 1.5%.

Global route
------------

The global route stage ends 13 tracks over, 8 on Metal3 and 5 on Metal5,
against 42 in run signoff-11. Every edge over is over its adjusted capacity
only::

   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.

``scripts/route_columns.tcl`` puts 12 of the 13 tracks in the strap
columns, against 40 of 42 in route-3r1:

======= ======== ======= ========== ===========
Strap   x (um)   Layer   Over       Rows over
                         (tracks)   y (um)
======= ======== ======= ========== ===========
VDD     870.90   Metal3  4          230-281
VSS     880.90   Metal3  1          158-166
VSS     880.90   Metal5  1          137-144
VDD     1442.10  Metal3  2          288-310
VDD     1442.10  Metal5  2          259-310
VSS     1452.10  Metal5  1          302-310
VSS     2594.50  Metal3  1          295-302
======= ======== ======= ========== ===========

Nine of these tracks stand inside the held area, where each strap keeps a
stack on every second rail. The two at x = 880.9 um lie below it and the
one at x = 2,594.5 um east of it. The stage's tightest area, at (460.8, 273.6) um,
is outside the strap columns. The detailed router ended with no violation.

Release layout
--------------

Figures of the top from sign-off and the own checks, against run
signoff-11 (release 1.3's grid, the same settings otherwise). The flat
figures time both levels together on sign-off's parasitics.

=================================== ============= =============
Figure                              signoff-11    route-4
=================================== ============= =============
global route overflow, seed 1       42 tracks     13 tracks
static drop, ``VDD``                0.444%        0.507%
static drop, ``VSS``                0.326%        0.472%
setup slack, func, slow, flat       +0.774 ns     +0.755 ns
hold slack, func, slow, flat        +0.150 ns     +0.121 ns
hold slack, func, fast, flat        +0.063 ns     +0.063 ns
hold slack, shift, fast, flat       +0.063 ns     +0.063 ns
clock insertion, flat, slow         2.143 ns      2.026 ns
clock skew, flat, slow              0.314 ns      0.290 ns
largest input capacitance, slow     9.61 fF       9.55 fF
cells as placed                     29,193        29,243
cell area                           559,628 um2   557,970 um2
hold cells (``top-hold-share``)     580, 0.94%    481, 0.82%
power, workload                     161.2 mW      160.8 mW
=================================== ============= =============

The top's sign-off without ``drc`` ended "SIGNOFF PARTIAL rpo_top (not
signed off): 30 passed; not applicable: frozen, rebuilt, faults; not run:
drc", and ``drc`` then passed on its own in 5 minutes. The whole run ended
"SIGNOFF PASS rpo_top: 31 passed; not applicable: frozen, rebuilt, faults",
with the lock and record checks passed. The kit's extra rules and the
density rules were not run, as in release 1.3. The channels, scan chains,
input capacitance, flat timing in both modes at both corners, clock table
and hold share checks passed. The stricter antenna deck found no marker over
31 rules on the merged GDS, and the top's views read 0 of 174 ports beyond
20 ps of sign-off at slow, typical and fast, the largest difference 4 ps.

Decision
--------

The static drop stays within its share and the top's checks pass, so grid
(a) is written into *Serandite-RPO plan* and *Serandite-RPO top-level
floorplan* (commit 05605c3) and is the flow's default (commit 2c1b2dc).

The aim of no overflow is still missed after three attempts. The best
figure is this run's 13 tracks at seed 1, the release's seed, and 10.4
tracks on average over ten seeds with 34 at worst (route-3). The cause is the same as in route-2: the kept via stacks
under the straps take Metal3 and Metal5 tracks where the lateral stage's
buses cross. The three attempts are the strap pitch and via cuts of route-1,
the band and outline of route-2, and the stacks held off here and in
route-3. The detailed router routes the rest without a violation, as in
release 1.3.

Not checked
-----------

- The other steps of ``make signoff`` were not run on this layout: the
  partition's, whose inputs did not change, the RTL and bench steps, the
  failing cases, the pictures and the hand-off itself.
- Only seed 1 was laid out to the end. The other nine seeds of route-3 were
  taken to global route only, and their static drop was not run.
- Current density in the held rails was not judged. Sign-off does not judge
  it, and its per-segment currents were not read.
- The clock nets' rule is release 1.3's, not a rule chosen by the
  crosstalk trial, and the layout holds no metal fill. Both change the top's
  layout, so these figures must be taken again on the release run.
