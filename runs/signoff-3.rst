Release sign-off (signoff-3)
============================

This was the release run of Serandite-RPO 1.0: ``make signoff`` on commit
98fabfa, in a clean clone with an empty build folder, with 8 threads for the
layout tool and 8 sign-off jobs. It rebuilt both levels from the RTL, ran
the flow's final timing, the whole sign-off of the partition and then of the
top, every own check with its failing case, and the hand-off. It took
39 minutes. Both levels passed, and so did every step::

   SIGNOFF PASS rpo_strip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rpo_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: every step passed

The lock check is not applicable in a clone outside the project's own
folder, where the locked limits can't be compared. In the project's own
folder the copies in ``signoff/`` equal the locked files: the lock check
passed at both levels in signoff-2, and ``signoff lock`` passes.

Layouts
-------

The layouts are those of runs strip-r3 and top-r16, and of the whole
``make signoff`` of signoff-2 on the working copy before commit cc1347a. The
GDS of both levels came out byte for byte equal to signoff-2's (SHA-256
``dea634bd...`` for the partition, ``d0885e56...`` for the top), so the run of
the kit's extra DRC rules below, made on signoff-2's files, holds for them.

Two earlier attempts at this run did not count. The first, on commit f931f02
with ``HOME`` unset, stopped in the partition's LVS, where Magic ends with a
segmentation fault when ``HOME`` is unset (it runs with ``HOME`` set, even to
an empty folder). The second, on the same commit with ``HOME`` set, passed
the partition but failed the top's ``record`` check: setup slack 0.027 ns
against 0.250 ns recorded. No step of a clean ``make signoff`` ran the
partition's final timing, so its clock report was missing, and the top's
budget views took the partition's insertion from the view's own tree paths.
The top's tree then came out differently. Commit 98fabfa makes the report a
prerequisite of the views, and ``make signoff`` runs the final timing of
both levels.

Results
-------

The run's rows in ``runs.csv`` were written by ``make strip-record`` and
``make top-record`` in the release clone after the run. The second row read
``98fabfa+local`` there only because the first had just changed
``runs.csv``, and was copied with the commit alone. Slacks are sign-off's, at 135 MHz with 5% derates, 0.22 ns setup and
0.05 ns hold uncertainty. The flow's column is its final timing on the same
layout, with sign-off's extractor.

=================================== ============== ============== ==========
Figure                              Partition      Top            Limit
=================================== ============== ============== ==========
setup slack, slow, sign-off         +0.811 ns      +0.250 ns      0
setup slack, slow, flow             +0.809 ns      +0.230 ns
hold slack, fast, sign-off          +0.113 ns      +0.021 ns      0
hold slack, fast, flow              +0.111 ns      +0.021 ns
die area, mm2                       1.281          6.393          1.3, 6.5
utilization, routed                 52.05%                        52 +- 1
placed cells                        22,843         31,507
static IR drop                      0.078%         0.275%         1.5%
hold buffers of cell area           2.06%          1.16%          10%
DRC, LVS                            clean          clean
=================================== ============== ============== ==========

The own checks of the release layouts gave:

- Flat timing over both levels: setup +0.250 ns and hold +0.076 ns at slow,
  setup +2.093 ns and hold +0.021 ns at fast in ``func``, and hold +0.190 /
  +0.021 ns in ``shift``.
- Clock table: insertion 2.055 ns and skew 0.454 ns at slow, 0.926 and
  0.228 ns at fast, over every flop and SRAM pin of both levels.
- Partition budgets, in all four placements (worst setup slack of any pin
  group): setup +0.713, +0.844, +0.365 and +0.230 ns
  and hold +0.104, +0.133, +0.123 and +0.096 ns for ``u_strip0`` to
  ``u_strip3``, no group missed.
- Channels 20.16 um; chains 20 of 857 flops, each port with a top flop
  beside it; the partition at 50.00% placed against 49.99% predicted and
  52.05% routed.
- Scan shift through every chain of both final netlists, four-state,
  the output cut assertion in every bench run, and the whole hierarchy at
  gate level: all passed, and each failing case failed as it must.
- The hand-off was built, held to its manifest and timed by the integrator's
  check (``runs/handoff-2.rst``).

Extra DRC rules
---------------

The kit's extra rules ran once at the top on the release GDS, on their own
(``signoff run signoff/rpo_top.extra.toml --only drc``), in 26 minutes::

   PASS  drc          3 of 3 items passed, 1546 s
   note: black boxes, not checked inside: rpo_strip (passed in .../signoff/rpo_strip/report.json)

The partitions are black boxes there because their own sign-off, which runs
the extra rules at the partition, passed on the same GDS. No marker was
found, so nothing had to be fixed.

Not checked
-----------

- The kit's density rules and the stricter antenna deck were not run.
- Crosstalk was not analyzed.
- The top's hold margin at the fast corner is 21 ps.
