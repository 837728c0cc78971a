Serandite-RPO release notes
===========================

Release 1.6
-----------

Release 1.6 mends the tie of a strip-row whose votes are too few to change
a cost. Such a row has level totals, as a row without votes does, but its
tie went to candidate 0, ``floor(W / 2)`` candidates below its prior. One
frame of poor texture, legal under the interface (``vote_shift`` 2 with
three votes a row, or a cost map that asks for two votes), then moved every
later frame of its parity off the road until a reset. Every strip-row's tie
now goes to the candidate nearest ``floor(W / 2)``, the lower of two
equally near (*Serandite-RPO plan*, section *Disparity and confidence*).

Only the top's RTL changes, in ``rpo_subbin``, and the locked reference
model holds the new rule. The stage's depth and the solve latency of 1,068
cycles stay. The partition's RTL, constraints and layout are 1.5's (GDS
SHA-256 ``e891dc4d...``). The top is laid out again by the flow, which now
also sizes up the cells of setup ends that switching windows take below
zero (run record *Top layout with the strip-row tie mended (tie-1)*).

Release 1.6 is commit fed38bf. ``make signoff HANDOFF_RUN=signoff-22``
from a clean checkout of it with an empty build folder, beside the locked
limits, testbench and model, passed every step (run record *Release 1.6
runs (signoff-20 to signoff-22)*): SIGNOFF PASS at ``rpo_strip`` (30
checks) and ``rpo_top`` (31, the density rules in) with the lock and record
checks, every own step, and hand-off 1.6 built. The record check compares
with the figures of run signoff-21, a ``make top-signoff RECORD=1`` of the
same layouts.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - every strip-row's candidates enter the minimum trees in the order
       ``floor(W / 2)``, one below, one above, and so on, and the winner is
       mapped back; the offset and confidence keep their rules
     - a frame whose rows had votes but level totals solved to 58.0 px at
       window 12 and held frames 6, 8 and 10 there (``make novote``,
       variants ``level`` and ``map``)
     - frame 4 keeps 64.0 px and frames 6 to 11 solve to 64.0 px with
       confidence at windows 12, 13 and 16
   * - the top's repair stage after routing sizes up the cells of setup
       ends that switching windows take below zero, to 0.1 ns
     - the new layout met setup with 0.595 ns grounded, but windows took 15
       ends of the lateral stage to -0.165 ns
     - 46 cells sized in all; flat setup with windows +0.169 ns

Targets
~~~~~~~

The README's targets table gives the figures of runs signoff-21 and
signoff-22. Against 1.5, setup slack is +0.926 ns at the partition and
+0.595 ns at the top (+0.926 and +0.676), flat hold +0.078 ns at the fast
corner (+0.064), the clock's insertion 1.957 ns and its skew 0.331 ns at
the slow corner (1.741 and 0.271), the top's static drop 0.843% (0.522%) and
its power 161.3 mW (160.8). The drop's worst point lies, as in 1.5, in the
band's top rows in the middle of the area whose strap vias are held off the
lateral stage's bus crossings.
With switching neighbours, flat setup is +0.169 ns (+0.291), flat hold
+0.010 ns at the fast corner and +0.077 ns at the slow one (+0.026 and
+0.077), and the reference's worst setup end is +0.074 ns (+0.157). The
top's band is one row shorter (90 rows), so the die is 6.286 mm2 (6.313),
and its global route ends 4 tracks over (5). The top's routed wire length
rose 5.8%, past the 2% that sign-off's record check allows, so the
record was written again in run signoff-21. The design holds 106,131 cells
of the function as placed, 4 x 18,061 + 33,887 (106,496 in 1.5), and 2,916
spare and tie cells besides.

Listed misses
~~~~~~~~~~~~~

1.5's misses stand, with the top's overflow now at 4 tracks, and these
change:

- The no-vote test holds whole frames whose strip-rows have level totals in
  all four strips. A level strip beside strips with votes is not in it.
- With switching windows, the fast corner's worst hold end keeps 0.010 ns,
  against 0.026 ns in 1.5.

ECO 1's files, which release 1.2 took out of main, are kept again in
``eco/``, outside the build and CI; they run at commit 93efee3.

Release 1.5 is still rebuilt from 344d28e (section *Release 1.5*).


Release 1.5
-----------

Release 1.5 places spare cells in both levels, so that a later change can
be made in metal only, and derives the top's band again. It mends three
faults of release 1.4 and the earlier releases:

- A strip-row without votes has level totals, and its tie went to
  candidate 0, ``floor(W / 2)`` candidates below its prior. Its solution
  became the prior of frame N + 2, whose window then missed the road, so one
  blind frame walked every later frame of its parity off the road until a
  reset. The tie of a no-vote row now goes to the candidate nearest
  ``floor(W / 2)``, the lower of two equally near (*Serandite-RPO plan*,
  section *Disparity and confidence*).
- The clear of ``stat_error`` reached the flags one edge before a framing
  error of the same beat, so the error of the beat just before a clearing
  packet's last word survived its clear. Bits 0 and 1 now follow the stream
  (*Serandite-RPO interface*, section *Status*).
- The top's budget views kept the partition's own input hold tables, so the
  top was never held to the 0.1 ns minimum input delay that the partition
  is signed off on. Eight input groups came up to 0.074 ns early. The top
  now meets the budget on both sides in all four placements (run record
  *Partition input hold budget in all four placements (budget-1)*).

The partition's RTL and constraints are 1.4's, and its layout is the spare
layout of run signoff-16. The top's RTL changes in ``rpo_subbin`` and
``rpo_top`` only, and the locked testbench and reference model hold the new
rules. The solve latency stays 1,068 cycles.

Release 1.5 is commit 344d28e. ``make signoff HANDOFF_RUN=signoff-19``
from a clean checkout of it with an empty build folder, beside the locked
limits, testbench and model, passed every step (run record *Release 1.5
runs (signoff-18, signoff-19)*): SIGNOFF PASS at ``rpo_strip`` (30 checks)
and ``rpo_top`` (31, the density rules in) with the lock and record checks,
every own step, and hand-off 1.5 built. The record check compares with the
figures of run signoff-18, a ``make top-signoff RECORD=1`` of the same
layouts.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Change
     - Cause and measurement
     - Effect
   * - a no-vote strip-row's candidates enter the minimum trees in the order
       ``floor(W / 2)``, one below, one above, and so on, and the winner is
       mapped back; the offset is 0 where a = m = c and -8 where a = m < c
     - one frame without votes moved every later frame of its parity off
       the road (``make novote``: 52.0, 46.0 and 40.0 px in frames 6, 8 and
       10 at window 12)
     - frames 6 to 11 solve to 64.0 px at windows 12, 13 and 16; stage depth
       and latency kept
   * - the framing flags take the clear through one more register
     - the flag of the beat just before a clear's last word survived it
     - the locked bench's two new framing cases pass
   * - the budget views carry the budget's hold figures on both sides, and
       ``make top-budgets-hold-case`` fails on a late partition clock
     - the top met the partition's own hold tables, not the handed-off
       0.1 ns (8 groups missed, worst -0.074 ns)
     - every group met, worst +0.078 ns; 493 hold cells at the top (0.79%)
   * - the timing with neighbours reads the flat timing's constraints with
       the port delays as numbers
     - the layout tool counts a delay against a reference pin from the
       other arrival of the pin than the open timer (0.136 ns on an output
       port in signoff-17)
     - the grounded timing equals the flat timing in every mode, corner and
       check
   * - the top's repair stage after routing sizes up the cells of setup ends
       below 0.1 ns with every coupling doubled
     - the reference with doubled couplings took the active set's clock gate
       enable to -0.11 ns through long band nets
     - 18 cells sized up; no end below zero in the reference
   * - a spare stage after global placement puts 28 groups into the
       partition and 50 into the top, each 13 spares and 5 ties
     - a handed-off block is changed in metal only, and 1.4 held no spare
       cell (*Serandite-RPO plan*, section *Spare cells*)
     - 504 and 900 spare and tie cells
   * - every spare output carries a Via1 and a Metal2 stub, every tied
       input its own Via1, and no spare net Metal1 wire
     - a first connection to a bare output would need a new Via1
     - a change can leave Metal1 and Via1 as they are
   * - the top's band is derived with 1.4's growth (26.4%) and the spares
     - 1.4's routed cells filled about 74.7% of a band sized for 11%
     - band 80 to 91 rows, die 6.021 to 6.313 mm2
   * - the held via area follows the band's top and the partitions' places,
       and the rows east of the store SRAMs are removed
     - the partitions rise and move east with the die, and no band strap
       crosses those rows (review finding G2)
     - 97 stacks held, every rail fed
   * - every layout stage reads the constraints again after its wires
       change; the top's placement seed is a make variable
     - stages read them before the wires (run record *Port budgets in the
       timing with switching neighbours (xtalk-4)*)
     - the stages on extracted wires take a register whose arrival is
       sign-off's within 0.1 ps (run record *Constraint order of the layout
       stages (order-1)*)

The plan and the top-level floorplan gave the spares, the band and the held
area before they were built, and *Serandite-RPO design review*, section
*Release 1.5 changes*, gives the findings of their review and the fixes.

Targets
~~~~~~~

The README's targets table gives the figures of runs signoff-18 and
signoff-19. Against 1.4, setup slack is +0.926 ns at the partition and
+0.676 ns at the top (+0.953 and +0.682), flat hold +0.064 ns at the fast
corner (+0.072), the clock's insertion 1.741 ns and its skew 0.271 ns at
the slow corner (2.159 and 0.384), the top's static drop 0.522% (0.600%) and
its power 160.8 mW (164.0). With switching neighbours, flat setup is
+0.291 ns and flat hold +0.026 ns at the fast corner and +0.077 ns at the
slow one, and the reference's worst setup end is +0.157 ns.

The spares, from each level's spare report on the final layout:

============================== ==================== ====================
Figure                         Partition            Top
============================== ==================== ====================
groups                         28                   50
spare and tie cells            504 (364 and 140)    900 (650 and 250)
area                           5,893 um2            10,524 um2
share of the function's area   1.87%                1.69%
farthest register              199.8 um             155.1 um
                               (limit 210)          (limit 160)
function's cells, 1.4 and 1.5  18,137 and 18,061    33,899 and 34,252
spare pins without a Via1      0                    0
spare nets with Metal1 wire    0                    0
============================== ==================== ====================

The design holds 106,496 cells of the function as placed, 4 x 18,061 +
34,252, against 106,447 in 1.4, and 2,916 spare and tie cells besides. The
four partitions take 120.2 mW of the top's 160.8 mW (30.05 mW each, from
the partition's own run), 75%.

Listed misses
~~~~~~~~~~~~~

- The top's global route ends 5 tracks over at the release's seed. Over ten
  placement seeds the flow of commit 3f40d45, on 1.4's RTL, ended 7.1 tracks
  over on average, 4.5 at the median and 21 at worst, against 10.9, 9 and 38
  for 1.4 (run record *Spare cells and the band of release 1.5
  (spares-1)*); the seeds were not run again on 1.5's RTL. No overflow stays
  an aim missed.
- At the top a function net can reach a pin on Metal1, so a change that
  cuts one must show that it cuts the net on Metal2 or above. Routing the
  top from Metal2 left the global route 21.2 tracks over on average, so the
  top keeps Metal1 (review finding G1, partly fixed).
- The design is 30% above the planned 82,000 cells without its spares: the
  partition 6.2% above 17,000, and the top 145% above 14,000.
- The top's static drop is 0.522%, within its share of 1.5%; the held
  rails' current density and the kept stacks' electromigration were not
  judged.
- Crosstalk through the floating fill, couplings between top and partition
  wires across the partition's outline, noise pulses and the typical corner
  were not timed.
- Mutant 95 of the partition survives every test; the pending list gives
  the reason.
- The partition's placement checks were run by hand on a case with an
  unchained flop beside spare flops; no make target holds that case.
- The layout stages count a port delay against a reference pin from the
  layout tool's reading of the pin's arrivals, the reverse of sign-off's,
  and from a register whose arrival is sign-off's within 0.1 ps (run record
  *Constraint order of the layout stages (order-1)*).

Release 1.4 is still rebuilt from 4aabb54 (section *Release 1.4*).


Release 1.4
-----------

Release 1.4 times the block with switching neighbours, fills both levels
and judges the kit's density rules, holds the band's via stacks off the
lateral stage's bus crossings, and rebuilds every result by the content of
its inputs. The RTL, the constraints and the locked testbench and reference
model are release 1.3's, so no lockstep test against 1.3's RTL was
needed. The lockstep test against 1.1's RTL ran in the release run and
passed as in 1.3.
Both levels are laid out again: the partition gains its fill and a repair
stage, and the top its edge rule, repair stage, fill and grid.

Release 1.4 is commit 4aabb54. ``make signoff HANDOFF_RUN=signoff-15``
from a clean checkout of it with an empty build folder, beside the locked
limits, testbench and model, passed (run record *Release 1.4 runs on the
corrected timing with neighbours (signoff-14, signoff-15)*): SIGNOFF PASS
at ``rpo_strip`` (30 checks) and ``rpo_top`` (31), the top with the kit's
density rules in, with the lock check and the record check passed at both,
and every own step of the project, the timing with switching neighbours
among them. Hand-off 1.4 holds the files of 1.3, each naming release 1.4,
run signoff-15 and commit 4aabb54. The record check compares with the
figures that run signoff-12 wrote, a ``make signoff RECORD=1`` of the same
layouts. Commit 701bd43 and its run signoff-13 gave the same GDS files;
4aabb54 corrects only the timing with neighbours, whose port figures
701bd43 counted from a register picked on unloaded wires.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Change
     - Cause and measurement
     - Effect
   * - the top's repairs hold every edge to 0.35 ns
     - with neighbours switching, 1.3's top missed setup by 0.65 ns, each
       loss on a slow edge of a weak driver on a long net (run record
       *Crosstalk repairs of the top (xtalk-3)*)
     - top cells 29,193 to 33,899, cell area +13%
   * - a repair stage after detailed routing at each level gives each hold
       end below 0.03 ns with windows one delay cell
     - a bank SRAM's write data at -0.029 ns in the partition, store SRAM
       write data at the top
     - 1 end mended in the partition, 7 at the top
   * - the flat timing with switching neighbours is an own step of ``make
       signoff``, with a reference in the open timer and a failing case
     - sign-off times every coupling as grounded (run record *Crosstalk
       tables of the 1.3 layout (xtalk-2)*)
     - none on the layout
   * - both levels fill Metal1 to TopMetal1, the top TopMetal2 over the die
       and Activ where no cell lies; the top's sign-off judges the kit's
       density rules
     - neither GDS met the kit's metal minimums, and Activ was 32.53% of
       the die (run records *Metal fill, Activ fill and density of both
       levels (fill-2)* and fill-1)
     - every density rule met on the merged GDS
   * - every other via stack of the band's straps held off the lateral
       stage's bus crossings
     - the stacks took the Metal3 and Metal5 tracks where the buses cross
       (run records *Global route of the top, third attempt (route-3)* and
       *Band grid with held via stacks on the release layout (route-4)*)
     - mean overflow of ten seeds 49.7 to 10.4 tracks
   * - views, hand-off, pictures and own checks follow content, not dates
     - a checkout laid anew over a kept build folder redid or skipped
       steps by date (run record *Rebuilds that follow content (rebuild-1)*)
     - none on the layout
   * - the clock nets keep 1.3's routing rule, now a setting of both tree
       stages
     - no rule tried moved a clock arrival with windows (run record *Clock
       nets' routing rule of the partition (clock-1)*)
     - none
   * - the partition bench stops top mutant 107
     - the up pass's tail valid held at 1 survived sign-off's bench
     - none on the RTL
   * - the timing with switching neighbours reads the parasitics before
       the constraints, holds its grounded column to the flat timing, and
       times each port against the hand-off's constraints
     - read first, the constraints picked the register of the port delays
       on unloaded wires, so the port figures of signoff-13's tables and
       of the integration guide counted from it (run record *Port budgets
       in the timing with switching neighbours (xtalk-4)*)
     - the guide's port table replaced; none on the layout

The plan and the top-level floorplan carry the grid, the clock rule, the
crosstalk analysis and the fill, and *Serandite-RPO design review*, section
*Release 1.4 changes*, gives the findings of their review, which came after
these changes were built.

Targets
~~~~~~~

The README's targets table gives the figures of the release run. Setup
slack is +0.953 ns at the partition and +0.682 ns at the top (+0.774 in
1.3), and flat +0.703 ns at the slow corner. Flat hold is +0.072 ns at the
fast corner (+0.063 in 1.3) and +0.154 ns at the slow one. Over the flops
and SRAM pins of both levels the clock's insertion is 2.159 ns and its skew
0.384 ns at the slow corner (2.143 and 0.314 in 1.3). The static IR drop is
0.079% in the partition and 0.600% at the top (0.444% in 1.3), hold cells
are 2.23% and 0.90% of the cell area, and the partition is 51.79% as routed.
Solve latency (1,068 cycles), frame interval (1,088), die areas, channels,
input capacitance and the ports' agreement with sign-off are met as in 1.3.

With switching neighbours, flat setup is +0.032 ns and flat hold +0.031 ns
at the fast corner and +0.053 ns at the slow one, in both modes. No end is
below zero with windows or in the reference, so no path fails only in the
reference. The clock's insertion and skew are the same with windows and
grounded, and 2.166 and 0.384 ns in the reference.

The design holds 106,447 cells as placed, 4 x 18,137 + 33,899, against
101,737 in 1.3. With the same workload activity, sign-off's power of the top
is 164.0 mW, against 161.2 mW in 1.3.

Listed misses
~~~~~~~~~~~~~

- The top's global route ends 38 tracks over at the release's seed (42 in
  1.3), every such edge over its adjusted capacity only, and the detailed
  router routes it without a violation. No overflow stays an aim missed
  after three attempts (route-1, route-2, route-3 and route-4). Over ten
  placement seeds the release's flow ends 10.9 tracks over on average, 9 at
  the median and 38 at worst, the release's own seed, where the lateral
  stage's buses cross the channel straps between ``u_strip0`` and
  ``u_strip1`` below the held area (run record *Global route of the release
  1.4 top over ten seeds (route-5)*).
- The edge rule grew the top's cell area by 13% in a band sized for
  1.3's cells, and the band's rule was not derived again for them. The die
  stays 6.021 mm2, and the routed cells fill about 74.7% of the band's rows
  beside the store SRAMs (66.0% in 1.3, scaled by the cell areas of 633,271
  and 559,628 um2), above the 72% at which 1.3's global routes overflowed
  more on average.
- The design is 30% above the planned 82,000 cells: the partition 6.7%
  above 17,000, and the top 142% above 14,000.
- The top's static drop is 0.600%, within its share of 1.5%, and the held
  rails' current density and the kept stacks' electromigration were not
  judged.
- Crosstalk through the floating fill, couplings between top and partition
  wires across the partition's outline, noise pulses and the typical corner
  were not timed (*Serandite-RPO constraints*, section *Timing with
  switching neighbours*). No tool on the machine computes a noise pulse.
- The fill's load is bounded by a copy with the fill joined to VSS, which
  takes flat setup from +0.703 to +0.659 ns and keeps hold met; the case of
  fill on a capture clock only was not bounded.
- The Activ margin is 0.47 points: 35.47% against 35% on the merged GDS.
  The partition's own Activ is 33.46%, met only in the block.
- Mutant 95 of the partition survives every test; the pending list gives
  the reason.
- The band's routed utilization is measured in run records and not checked
  on every run, and the partition clock pins are not reached at one latency.
- The layout stages read the constraints on estimated wires (the top) or
  before the extraction (the partition's repair stage after routing), so
  their repairs may count the port delays from another register than
  sign-off's. Sign-off and every own check read the extracted wires first.

Rebuilding
~~~~~~~~~~

.. code-block:: text

   git checkout 4aabb54
   make signoff HANDOFF_RUN=name

Release 1.3 is rebuilt from d33ef99, 1.2 from f597dc2 and 1.1 from 93efee3,
each with ``make signoff HANDOFF_RUN=name``, and 1.0 from 98fabfa with
``make signoff``. The flow repeats exactly at a fixed thread count
(``PNR_THREADS``, 8 in these releases).

Release 1.3
-----------

Release 1.3 mends the top's layout at its causes and keeps release 1.2's
partition, RTL, constraints, testbench and model. The partition's GDS is
1.2's byte for byte (sha256 dede7a57...), and the RTL is 1.2's, so no
lockstep test against 1.2's RTL was needed. The lockstep test against 1.1's
RTL ran in the release run and passed as in 1.2.

Release 1.3 is commit d33ef99. ``make signoff HANDOFF_RUN=signoff-10``
from a clean checkout of it with an empty build folder, beside the locked
limits, testbench and model, passed (run record *Release 1.3 runs
(signoff-9, signoff-10)*): SIGNOFF PASS at ``rpo_strip`` (30 checks) and
``rpo_top`` (31), with the lock check and the record check passed at both,
and every own step of the project. Hand-off 1.3 holds 35 files, each naming
release 1.3, run signoff-10 and commit d33ef99. CI passed on a clean clone
of the release's flow. The record check compares with the figures that run
signoff-9 wrote, a ``make signoff RECORD=1`` of the same layouts.

What changed
~~~~~~~~~~~~

Each change was measured on 1.2's top first, and the band's rule and the
outline were written into *Serandite-RPO plan* and reviewed
(*Serandite-RPO design review*, findings C1 to C9 and D1 to D9).

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Change
     - Cause and measurement
     - Cells of the top, 1.2 to 1.3
   * - no blanket diodes at the partition boundary; the antenna repair
       works from the abstract's figures
     - 950 diodes whether a net needed one or not (run record *Stricter
       antenna deck on the first top without blanket diodes (antenna-1)*)
     - diodes 960 to 42
   * - the top's hold repair reads the partition's own hold figures, and
       charges the estimate's error only on nets over 100 um and their
       drivers; ends that it leaves failing get the smallest delay cell
     - 345 boundary hold cells answered the budget views only, and the
       error sits on the long nets (run records *Hold cells of the top by
       path class (hold-1)* and *Hold cells of the top by path class on the
       release layout (hold-2)*)
     - hold cells 1,889 to 580
   * - the reset pins of the 4,386 registers without a reset tied in groups
       of eight by place, held against buffering
     - placement built a tree of 755 buffers on one tie net of 4,441 pins
     - tie cells and tie trees 835 to 630
   * - the band sized from the top's cells as routed; the die grows by
       whole rows
     - the die grew one row more than its band needed (run record *Band,
       outline and global route of the 1.3 top (route-2)*)
     - die 6.047 to 6.021 mm2
   * - a new global route after the route stage's repairs
     - the incremental update left the repaired nets around the rest
     - none

The top holds 29,193 cells in its final layout against 32,046, 559,628 um2
against 581,744 (run record *Cells of the top before and after the layout's
mending (area-3)*). The design holds 101,737 cells, 4 x 18,136 + 29,193.

- Without the diodes' load, no net to or from a partition broke sign-off's
  slew, capacitance or fanout limits (electrical check, 19 of 19 items on
  the first layout without them and in the release run), so the repair's
  slew, capacitance and wire-length settings stay as they were.
- The stricter antenna deck on the merged GDS got a failing case of a
  partition input on a long top wire with no diode
  (``antenna-partition-fails``), and *Serandite-RPO integration guide*
  tells what you must check at the partition pins.
- The hold table, the unit table and the hold-buffer share count the new
  delay cells and register ties, each stopping on a name it cannot explain.
- The floor's outline, 3,432.24 x 1,716.12 um, was tried over three
  placement seeds in two rounds and routed worse on average (mean 69 and 61
  tracks against 27 and 45), so the die keeps the band's need.

Targets
~~~~~~~

The README's targets table gives the figures of the release run. The main
ones: setup slack +0.953 ns at the partition and +0.774 ns at the top
(+0.466 in 1.2), hold slack +0.063 ns flat at the fast corner (+0.042 in
1.2), clock insertion 2.143 ns and skew 0.314 ns over both levels (2.262 and
0.358 in 1.2), the partition at 51.79% as routed, die areas of 1.173 and
6.021 mm2, static IR drop 0.079% and 0.444% (0.360% in 1.2), hold cells
2.23% and 0.94% of the cell area (3.19% at the top in 1.2), solve latency
1,068 cycles, frame interval 1,088 cycles, every input at most 9.61 fF,
every port within 14 ps of sign-off through the top's views, and 101,737
cells as placed. With the same workload activity, the sign-off's power of
the top is 161.2 mW, against 161.7 mW in 1.2. The partition's figures are
1.2's, since its layout is.

Listed misses
~~~~~~~~~~~~~

- The top's global route ends 42 tracks over, in single columns under the
  band's straps where the lateral stage's buses cross them (9 in 1.2).
  Over three placement seeds it ends 6 to 87 tracks over, against 9 to 36
  for 1.2's flow, every such edge over its adjusted capacity only. The
  detailed router routes it without a violation. A new global route after
  the repairs took the mean of three seeds from 62 to 30 tracks on the
  first flow without diodes, but the figure of one seed moves by an order
  of magnitude with small changes (route-2).
- The die is 6.021 mm2, not the 5.89 mm2 of the floor's outline, where the
  band would hold the top's routed cells at 72% and routed worse on
  average. The band needs 301.08 um of its 302.40 um.
- The design is 24% above the planned 82,000 cells: the partition 6.7%
  above 17,000 and the top, whose RTL is 1.0's, 109% above 14,000 with
  29,193 cells. What holds the top there is its 5,184 registers, the scan
  enable's tree (908 cells), the clock tree (982), the repair buffers of the
  band's long buses and the 630 tie cells (area-3).
- 325 of the top's 580 hold cells serve ends that read above the 0.1 ns
  margin on extraction without them, 205 with a guard band and the slow
  corner: 140 placed at global route on partition outputs, where the
  estimate reads the capture clock late, and scan and store paths that the
  long nets' charge takes below the margin (hold-2). A hold repair on
  extracted wires after routing was not built.
- The band's routed utilization (66.0%) is measured in run records and not
  checked on every run (design review, finding D4).
- The top's static drop rose from 0.360% to 0.444%, within its share of
  1.5%. Its cause was not traced.
- The partition clock pins are reached up to 80 ps apart (86 in 1.2).
- Mutant 95 of the partition survives every test; the pending list gives
  the reason.
- The kit's density rules were not run. Its extra DRC rules passed on the
  1.3 top's GDS (862 rules, no marker), with the partitions and the kit's
  SRAMs as black boxes.
- The top's views, the hand-off and the own checks follow file dates.
- Crosstalk was not analyzed.

Rebuilding
~~~~~~~~~~

.. code-block:: text

   git checkout d33ef99
   make signoff HANDOFF_RUN=name

Release 1.2 is rebuilt from f597dc2, 1.1 from 93efee3, both with ``make
signoff HANDOFF_RUN=name``, and 1.0 from 98fabfa with ``make signoff``.
The repository has no tags, so these commits name the releases. The flow
repeats exactly at a fixed thread count (``PNR_THREADS``, 8 in these
releases).

Release 1.2
-----------

Release 1.2 takes out logic and buffering that the function does not need,
lays out both levels again and signs them off with every target of 1.1. The
behaviour at every port of ``rpo_top`` and ``rpo_strip`` is 1.1's, cycle
for cycle, the slot phase from reset included: the testbench and the
reference model of 1.1 are held unchanged and pass, and the lockstep test
against 1.1's RTL passes at both levels (*Serandite-RPO verification*,
section *Release 1.2 against release 1.1*).

Release 1.2 is commit f597dc2. ``make signoff HANDOFF_RUN=signoff-8`` from a
clean checkout of it with an empty build folder, beside the locked limits,
testbench and model, passed (run record *Release 1.2 runs (signoff-7,
signoff-8)*): SIGNOFF PASS at ``rpo_strip`` (30 checks) and ``rpo_top``
(31), with the lock check and the record check passed at both, and every own
step of the project. The record check compares with the figures that run
signoff-7 wrote, a ``make signoff RECORD=1`` of commit dfc6dd0, whose
layouts are the same.

What changed
~~~~~~~~~~~~

Each change was measured on the 1.1 layouts first (run record *Cells by unit
and the layout's buffering (area-1)*), written into *Serandite-RPO plan*
and reviewed (*Serandite-RPO design review*, findings B1 to B8).

.. list-table::
   :header-rows: 1
   :widths: 46 18 12 24

   * - Change
     - Cells saved at synthesis
     - Flops saved
     - Cells saved as placed
   * - one recursion step shared by the down and up passes
     - 3,735 a partition
     - 257
     - see below
   * - tie cells shared by up to 8 SRAM pins
     - none
     - none
     - 524 a partition, 342 at the top
   * - run-time SRAM views with the read data's capacitance limit as
       sign-off reads it
     - none
     - none
     - about 200 a partition
   * - setup repair on the routes only where a path misses its margin
     - none
     - none
     - 199 a partition in area-1

The partition places 18,136 cells against 22,843 in 1.1, and the design
104,590 against 122,915 (run record *Cells by unit after the area recovery
(area-2)*).

- The partition is as wide as its bank column and the 120 um gaps beside it
  (836.64 um) and grows shorter at 52% as routed: 836.64 x 1,402.38 um
  (1.173 mm2, 1.281 in 1.1). Its banks stand on even rows, so that no
  flipped row faces a bank's top edge.
- The top's band takes the height that the partitions leave. That is
  17 um less than its cells need, so the die grows at 2:1 to
  3,477.60 x 1,738.80 um (6.047 mm2, 6.393 in 1.1).
- The boundary is designed into the top's flow: each input but ``clk``
  has a ``sg13g2_buf_4`` beside its pin, held with the pin's net against
  repair, where 1.1 mended the 1.0 layout by ECO.
- The layout's estimates give the vias the technology LEF's resistance, a
  tenth of which the platform's values gave them (run record *Estimates
  against extraction (rc-1)*). The top's setup repair aims at 0.1 ns in
  place of 0.3 ns, and its hold repair at 0.1 ns with early wire delays
  counted at 0.8 of the estimate. The partition repairs hold to 0.10 ns in
  place of 0.15 ns.
- The top's band straps stand 285.6 um apart, and the global router may use
  80% of Metal3 (run record *Global route overflow of the top on the 1.2
  outline (route-1)*).
- Own checks added: the lockstep test against 1.1, the partition bench of
  both passes that kills five surviving mutants, the shared step's
  assertions alone, the input capacitance of the final top
  (``top-inputs``) and the stricter antenna deck on the top's GDS, each
  with a case that must fail.

What becomes of ECO 1
~~~~~~~~~~~~~~~~~~~~~

ECO 1 was made for the 1.0 netlist, which main no longer builds. ``eco/``,
its scripts and its sign-off configurations (``rpo_top-eco1`` and
``rpo_top-eco1-extra``) are removed from main, and its targets, the input
capacitance and the per-port agreement of the views, are now checked on the
final top by ``make top-inputs`` and ``make handoff-ports``. Release 1.1,
ECO included, is rebuilt from its own commit (see below). No stage of 1.2 changes
a routed layout: each level is routed once from its placement, so no stage
moves wires that it was not asked to, as ECO 1's reroute did on 25 nets
beside the 72 of its ports.

Targets
~~~~~~~

The README's targets table gives the figures of signoff-8. The main ones:
setup slack +0.953 ns at the partition and +0.466 ns at the top, hold slack
+0.042 ns flat at the fast corner (+0.021 ns in 1.1), clock insertion
2.262 ns and skew 0.358 ns over both levels, the partition at 51.79% as
routed, die areas of 1.173 and 6.047 mm2, static IR drop 0.079% and
0.360%, hold cells 2.23% and 3.19% of the cell area, solve latency 1,068
cycles, every input at most 9.05 fF, every port within 14 ps of sign-off
through the top's views, and 104,590 cells as placed. With the same workload
activity, the sign-off's power of the top is 161.7 mW, against 163.8 mW in
1.1 (163.6 mW in 1.0).

The design synthesizes to 84,351 cells at the window of 12 (4 x 15,129 +
23,835) and to 106,727 at 16 (4 x 19,396 + 29,143), one synthesis each of
commit 04b88b3; only 12 was laid out, and 1.2 keeps it.

Listed misses
~~~~~~~~~~~~~

- The top's global route ends 9 tracks over, in columns under the band
  straps across the lateral stage (735 in 1.1). The detailed router routes
  it without a violation.
- The design is 28% above the planned 82,000 cells: the partition 6.7%
  above 17,000 and the top, whose RTL did not change, 129% above 14,000.
  Three changes took the partition toward its estimate (the shared step,
  shared tie cells, the SRAM views' limit); at the top the tie cells and the
  hold repair's change took it from 31,543 cells to 32,046 with its input
  buffers and a hold repair that no longer leaves 21 ps. What holds the top
  there is its 5,184 registers, of which the lateral stage holds 3,645, and
  the trees of ``scan_en`` (900 cells) and of the tie that holds the reset
  pins of 4,441 registers without a reset (750).
- The die is 6.047 mm2, not the 5.87 mm2 that the bank column allows,
  because the band left under the partitions is 17 um short of the top's
  need.
- The partition clock pins are reached up to 86 ps apart.
- Mutant 95 of the partition survives every test; the pending list gives
  the reason. The partition's mutants check passes at its bar (26 of 30).
- The kit's density rules were not run. Its extra DRC rules passed on the
  top's GDS of signoff-7, which is byte for byte signoff-8's (862 rules, no
  marker), with the partitions and the kit's SRAMs as black boxes.
- The top's views, the hand-off and the own checks follow file dates.
- Crosstalk was not analyzed.

Rebuilding
~~~~~~~~~~

.. code-block:: text

   git checkout f597dc2
   make signoff HANDOFF_RUN=name

Releases 1.1 and 1.0 are rebuilt from their commits, 93efee3 and 98fabfa,
with ``make signoff HANDOFF_RUN=name`` on 1.1 and ``make signoff`` on 1.0.
The repository has no tags, so these commits name the releases. The flow
repeats exactly at a fixed thread count (``PNR_THREADS``, 8 in these
releases).

Release 1.1
-----------

Release 1.1 is commit 93efee3. It changes only the top's layout, by ECO 1
on the routed 1.0 database (run record *ECO 1 on the routed top
(eco1-1)*): one buffer beside each input that presented more than 20 fF at
the slow corner, 36 inputs in all. The RTL, the constraints, the testbench
and the scripts that build 1.0's databases are unchanged, the partition is untouched, and
make rebuilds 1.0's GDS of both levels byte for byte on the way.

``make signoff HANDOFF_RUN=signoff-6`` from a clean checkout of 93efee3
with an empty build folder, beside the locked limits so that sign-off's
lock check ran, passed (run record *Release 1.1 run (signoff-6)*): SIGNOFF
PASS at ``rpo_strip`` (30 checks), ``rpo_top`` (31) and ``rpo_top-eco1``
(32), and every own step of the project.

What changed
~~~~~~~~~~~~

- ECO 1 (``eco/eco1.tcl``, run by ``make eco``) on a copy of the routed
  top: each buffer stands exactly on fill cells of its width, 24 to 72 um
  from its pin, with no other cell moved; only the changed nets were routed
  again, with no router or antenna violation. The ECO layout is extracted,
  timed and streamed as the final stage is.
- Its sign-off, ``rpo_top-eco1``, with the locked limits of the top and a
  frozen table on the 1.0 layout that keeps ports, pins, pin order,
  outline, logic, placement and clock tree: 36 cells added, none removed,
  resized or moved, 97 nets rerouted.
- Every input but ``clk`` presents 3.3 to 18.1 fF at the slow corner, where
  26 presented over 0.2 pF. Through the top's LEF and timing views every
  port lies within 20 ps of sign-off at slow, typical and fast, where 26
  ports differed by more, up to 0.178 ns. Setup slack at the top went from
  +0.250 to +0.248 ns; hold stayed at +0.021 ns.
- ``make signoff`` runs the own checks that the layout change can move on
  the ECO layout too: flat timing in both modes at both corners, the clock
  table, the hold-buffer share, budgets in all four placements, channels,
  chains, scan shift, four-state and the whole-hierarchy simulation.
- The hand-off is built from the ECO layout, and its manifest names release
  1.1 and its run. The partition's files and budgets are 1.0's.
- ``make signoff`` also runs a stricter copy of the kit's antenna deck on
  the ECO layout's merged GDS (``eco-antenna-strict``): a gate whose net
  reaches diffusion only through a higher metal no longer counts as
  protected. Its failing case is a layout that the kit's deck passes and
  the stricter copy marks.
- The manifest names the layout in the top's steps (``rpo_top-eco1-gds``,
  ``top-views-eco1``) and the sign-off configuration that passed each
  signed file.
- The top's budget view stops on a partition clock report without its
  corner, the clock table gives flops, SRAM clock pins and partition clock
  ports rows of their own, and the whole-hierarchy failing case picks its
  gate by query in the fan-in of a partition output register that the
  workload loads.

Listed misses
~~~~~~~~~~~~~

Those of release 1.0 below, except the heavy inputs, the view
differences, the budget view's fallback and the clock table's rows, which
1.1 mends. The kit's extra DRC rules ran once on the ECO layout's GDS, on
their own (``signoff/rpo_top.eco1-extra.toml``, ``--only drc``), and passed:
862 rules, no marker, in 24 minutes, with the partitions and the kit's
SRAMs as black boxes, as at 1.0 (run record *Release 1.1 candidate run
(signoff-5)*). That GDS (SHA-256 ``3931c036...``) is the one the release
run made. The kit's density rules were not run. The stricter antenna deck
ran on the ECO layout only, not on release 1.0's. The top's and the ECO's
make rules, the hand-off's and the own checks' follow file dates rather
than content, as in 1.0, so a fresh checkout beside an old build folder
reruns them.

Rebuilding
~~~~~~~~~~

.. code-block:: text

   git checkout 93efee3
   make signoff HANDOFF_RUN=name

This builds 1.0's databases unchanged, then the ECO, and writes hand-off
1.1 with ``name`` as its run. To rebuild release 1.0 and its hand-off, check
out 98fabfa and run ``make signoff``. The kit's extra DRC rules on the ECO
layout run on their own:

.. code-block:: text

   signoff run signoff/rpo_top.eco1-extra.toml --only drc --out build/signoff/rpo_top-eco1-extra

Release 1.0
-----------

Release 1.0 is commit 98fabfa. It is the first release of Serandite-RPO, the
road-profile optimizer, as one hard block ``rpo_top`` on IHP SG13G2 at
135 MHz, with four instances of the hardened partition ``rpo_strip`` and 18
SRAMs. ``make signoff`` from a clean checkout with an empty build folder
passed on it (run record *Release sign-off (signoff-3)*): SIGNOFF PASS at both
levels and every own check of the project.

Contents
~~~~~~~~

============================== ==============================================
Part                           Where
============================== ==============================================
specification and documents    ``doc/``
RTL, frozen since d2ad74b      ``rtl/``, with ``designs/*.json``
reference model and testbench  ``model/``, ``tb/``, ``tests/``
constraints, by mode           ``constraints/``
layout flow, per stage         ``flow/``, driven by ``Makefile``
tool-specific parts            ``tools/``
sign-off configuration         ``signoff/``
run records                    ``runs/``
hand-off views                 built into ``build/handoff`` by ``make
                               signoff``, listed in its ``manifest.csv``
============================== ==============================================

The hand-off holds the GDS and final netlists of both levels, their SPEF at
the slow, typical and fast corners, the LEF and the Liberty views of each
level at the three corners, standalone SDCs of ``rpo_top`` in ``func`` and
``shift``, the partition budgets, the flat clock table and the scan chain
reports. *Serandite-RPO integration guide* tells you which corner and mode
each file serves.

Figures
~~~~~~~

The targets table of the README gives the figures of signoff-3. The main
ones: setup slack +0.811 ns at the partition and +0.250 ns at the top, hold
slack +0.021 ns flat at the fast corner, clock insertion 2.055 ns and skew
0.454 ns over both levels, the partition at 52.05% as routed, die areas of
1.281 and 6.393 mm2, static IR drop 0.078% and 0.275%, solve latency 1,068
cycles and 122,879 cells as placed.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

- Global routing at the top ends 735 tracks over its adjusted capacity, in
  two columns where the shared lateral step gathers its buses. The detailed
  router routes them without a violation.
- Hold at the fast corner has 21 ps of margin at the top.
- The repairs before routing read long wires too fast against sign-off's
  extraction. The top's setup repair keeps 0.3 ns in hand, a calibration
  on the runs of this release.
- The design is 50% larger than the planned 82,000 cells.
- The partition clock pins are reached up to 85 ps apart.
- The kit's density rules and the stricter antenna deck were not run. The
  extra DRC rules ran at the top with the partitions as black boxes, whose
  own sign-off ran them.
- The partition's flow equivalence proof runs with the control rule off.
- Twenty-six top inputs present over 0.2 pF to the driver, up to 0.447 pF on
  ``disp_data[9]``.
- Partition mutant 22 (``u_vote.vote_select`` never reset) survives, with
  the reason in *Serandite-RPO verification*, section *Mutants*, as do the
  other listed survivors.
- Only the built window of 12 is simulated, and bit 3 of ``stat_error`` is
  never provoked.
- The integrator's check through the top's LEF and Liberty views passes on
  the worst boundary slack, within 8 ps of sign-off, but 26 of 174 ports
  differ by more than 20 ps at the slow corner, up to 0.178 ns on
  ``disp_data[9]``, where the view lumps a long port wire onto the driver.
- The top's budget views fall back to the partition view's own clock paths
  when the partition's clock report lacks a corner. Make now builds the
  report first, but the script itself does not refuse the fallback.
- The clock table's flop rows also count the SRAM clock pins.
- Crosstalk was not analyzed.

Rebuilding
~~~~~~~~~~

On a machine with the tools of ``tools/README.rst`` and the kit in
``$PDK_ROOT``:

.. code-block:: text

   git checkout 98fabfa
   make signoff

The flow repeats exactly at a fixed thread count (``PNR_THREADS``, 8 in this
release). The kit's extra DRC rules at the top run on their own:

.. code-block:: text

   signoff run signoff/rpo_top.extra.toml --only drc --out build/signoff/rpo_top-extra
