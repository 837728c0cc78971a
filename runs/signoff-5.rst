Release 1.1 candidate run (signoff-5)
=====================================

Run signoff-5 was ``make signoff HANDOFF_RUN=signoff-5`` in a clean clone of
commit bf78236 with an empty build folder, placed beside the locked limits
so that sign-off's lock check ran. It took 54 minutes on 8 cores, from
15:53 to 16:47 UTC on 2026-12-23.

================ ============================================ ====================
Level            Verdict                                      Setup, hold slack
================ ============================================ ====================
``rpo_strip``    SIGNOFF PASS, 30 checks, lock passed         +0.811, +0.113 ns
``rpo_top``      SIGNOFF PASS, 31 checks, lock passed         +0.250, +0.021 ns
``rpo_top-eco1`` SIGNOFF PASS, 32 checks, lock, frozen and    +0.248, +0.021 ns
                 record passed
================ ============================================ ====================

All 52 own steps passed, each failing case among them failing as it must.
The GDS came out byte for byte equal to the earlier runs': SHA-256
``dea634bd...`` for the partition and ``d0885e56...`` for the 1.0 top, as
in signoff-3 (release 1.0), and ``3931c036...`` for the ECO layout, as in
eco1-1 and signoff-4. Every report of the ECO that the documents quote
(the ECO's own report and check, flat timing, the clock tables, the
hold-buffer share, the top's timing views and the per-port comparison) is
byte for byte equal to the one in the working build from which the
documents were first drafted.

The hand-off's manifest named release 1.1, run signoff-5 and commit
bf78236 on all 35 files. Reading it showed one fault: the step column named
the top's files by the 1.0 steps (``rpo_top-gds``, ``rpo_top-signoff``,
``top-views``, ``top-clock-table``), and the sign-off verdict beside them
did not say which configuration passed them, so a reader could not tell
from the manifest that the top's files are the ECO layout's. The SHA-256
check already tied them to ``rpo_top-eco1``'s record. Commit fb6b295 names
the layout in the top's steps (``rpo_top-eco1-gds``, ``top-views-eco1``)
and the sign-off configuration in the verdict. Release 1.1 is taken from a
whole run after it (*Release 1.1 run (signoff-6)*), so this run's
hand-off is not the release's.

Besides the run, on the ECO layout's GDS of the working build (the same
SHA-256):

- The kit's extra DRC rules, ``signoff run signoff/rpo_top.eco1-extra.toml
  --only drc``: PASS, 862 rules, no marker, 1,426 s, with the partitions
  and the kit's SRAMs as black boxes.
- The kit's antenna deck made stricter, so that diffusion counts as a diode
  only at or below the metal that reaches it: no marker, in 12 minutes at
  3 threads. Commit 6fb6960 made this the own step
  ``eco-antenna-strict`` of ``make signoff``, with the failing case
  ``antenna-strict-fails``.
