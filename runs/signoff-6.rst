Release 1.1 run (signoff-6)
===========================

Run signoff-6 was ``make signoff HANDOFF_RUN=signoff-6`` in a clean clone of
commit 93efee3 with an empty build folder, placed beside the locked limits
so that sign-off's lock check ran. It took 83 minutes on 8 cores, from
17:32 to 18:55 UTC on 2026-12-23, 15 of them in the stricter antenna deck.
Release 1.1 is this commit and this run.

================ ============================================ ====================
Level            Verdict                                      Setup, hold slack
================ ============================================ ====================
``rpo_strip``    SIGNOFF PASS, 30 checks, lock passed         +0.811, +0.113 ns
``rpo_top``      SIGNOFF PASS, 31 checks, lock passed         +0.250, +0.021 ns
``rpo_top-eco1`` SIGNOFF PASS, 32 checks, lock, frozen and    +0.248, +0.021 ns
                 record passed
================ ============================================ ====================

All 54 own steps passed, each failing case among them failing as it must,
and ``make signoff`` ended with "every step passed".

- GDS, SHA-256: ``dea634bd...`` for the partition and ``d0885e56...`` for
  the 1.0 top, byte for byte release 1.0's (signoff-3), and ``3931c036...``
  for the ECO layout, as in eco1-1, signoff-4 and signoff-5.
- ECO: 36 buffers (35 ``sg13g2_buf_4``, one ``sg13g2_buf_2``) on 37 fill
  cells, no fill added, no router or antenna violation; sign-off's frozen
  figures cells_added 36, cells_removed 0, cells_resized 0, cells_moved 0,
  nets_rerouted 97.
- The ECO's targets: every input but ``clk`` at most 18.13 fF at the slow
  corner (limit 20 fF); 36 cells added for 36 ports buffered; through the
  top's LEF and timing views 0 of 174 ports beyond 20 ps of sign-off for
  setup and hold at slow, typical and fast, against 26, 26, 26, 25, 25 and
  22 in release 1.0's views; largest difference 11 ps.
- Flat timing of the ECO layout: func setup +0.248 ns (slow), hold
  +0.021 ns (fast); shift hold +0.021 ns (fast). Clock table: insertion
  2.055 ns and spread 0.454 ns at slow, 0.926 and 0.228 ns at fast, equal to
  1.0's table row for row. Hold buffers 1.16% of the top's cell area.
- The stricter antenna deck on the ECO layout's merged GDS: no marker over
  31 rules, 6.39 mm2 read; its failing case marked (7 markers) and the
  kit's deck passed it.
- Hand-off 1.1: 35 files, each naming release 1.1, run signoff-6 and commit
  93efee3; the top's files name ``rpo_top-eco1-gds``, ``rpo_top-eco1-signoff``,
  ``top-views-eco1`` and ``top-clock-table-eco1`` with sign-off
  ``rpo_top-eco1`` PASS. Its checks passed, and the integrator's timing with
  the hand-off's SDCs gave sign-off's slack within 1 ps on the layout.

Every report of the ECO that the documents quote (the ECO's own report and
check, flat timing, the clock tables, the hold-buffer share, the top's
timing views, the per-port comparison and the flow's final timing of all
three layouts) is byte for byte equal to the one in the working build from
which the documents were drafted, and to signoff-5's.

Not run in this run: the kit's extra DRC rules and density rules. The
extra rules passed on the same ECO GDS on their own (*Release 1.1 candidate
run (signoff-5)*); the density rules were not run.
