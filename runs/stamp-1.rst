Content stamps for the top and the ECO (stamp-1)
================================================

The top's and the ECO's layout rules followed their inputs' file dates, so
a fresh checkout beside an existing build folder laid out the top again.
The change after release 1.1 makes them depend on content stamps, as the
partition's rules already did: synthesis, every layout stage, the chain
lengths, extraction, final timing and GDS of the top, the ECO's copy, run,
extraction, timing and GDS, and the top's budget views.

Run stamp-1 was ``make signoff HANDOFF_RUN=stamp-1`` on 93efee3 with the
change applied, in a checkout of its own with an empty build folder, on
2026-12-23 from 18:57 to 20:10 UTC (73 minutes on 8 cores, beside the CI
run of 85f7d5e). Every step passed: SIGNOFF PASS at ``rpo_strip`` (30),
``rpo_top`` (31) and ``rpo_top-eco1`` (32), and all 54 own steps. The GDS
were those of release 1.1: ``dea634bd...`` for the partition,
``d0885e56...`` for the 1.0 top and ``3931c036...`` for the ECO.

Then in the same checkout:

- Every committed file touched, as a fresh checkout leaves them, and
  ``make top-final top-gds eco eco-gds strip-final strip-gds``: nothing was
  run again, in 4 s.
- A comment appended to ``eco/eco1.tcl`` and ``make eco-gds``: the ECO ran
  again (6 s), gave the same database and so ran no extraction, timing or
  GDS; the GDS stayed ``3931c036...``. The comment taken out again: the
  same.

Not done: a second whole run from a clean clone of the commit itself.
