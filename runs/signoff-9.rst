Release 1.3 runs (signoff-9, signoff-10)
========================================

Run signoff-9 was ``make signoff RECORD=1 HANDOFF_RUN=signoff-9`` in the main
checkout at commit b4fa203, on 8 cores from 05:52 to 06:50 UTC on
2026-12-24, in a build folder that held release 1.2's partition. With
``RECORD=1`` sign-off wrote each level's main figures into
``runs/signoff.csv`` instead of comparing them, and commit d33ef99 holds
them. Run signoff-10 was ``make signoff HANDOFF_RUN=signoff-10`` in a clean
clone of commit d33ef99 with an empty build folder and an empty ``HOME``,
beside the locked limits, testbench and model, and is the release run of
1.3.

signoff-9
---------

================ ============================================ ====================
Level            Verdict                                      Setup, hold slack
================ ============================================ ====================
``rpo_strip``    SIGNOFF PASS, 29 checks, lock passed, record +0.953, +0.087 ns
                 written
``rpo_top``      SIGNOFF PASS, 30 checks, lock passed, record +0.774, +0.063 ns
                 written
================ ============================================ ====================

Every own step passed ("every step passed"), each failing case failing as it
must, and hand-off 1.3 was built. Its manifest names commit
``de6f1b2+local``, the documents' commit that the main checkout had reached
by then, with the record written into it.

Figures
-------

- GDS, SHA-256: ``dede7a57...`` for the partition, release 1.2's, and
  ``a533f688...`` for the top.
- Cells as placed, sign-off's count: 18,136 in the partition, 29,193 in the
  top (32,046 in 1.2), 101,737 in the design (104,590 in 1.2).
- Die 3,470.04 x 1,735.02 um, 6.021 mm2 (6.047 in 1.2).
- Flat timing: func setup +0.774 ns (slow), hold +0.063 ns (fast) and
  +0.150 ns (slow); shift hold +0.063 ns (fast). Clock table: insertion
  2.143 ns and spread 0.314 ns at slow, 0.942 and 0.154 ns at fast. The
  partition clock pins are reached at 0.642 to 0.722 ns (early, slow).
- Hold buffers: 2.23% of the partition's cell area (471 cells), 0.94% of
  the top's (580 cells, 3.19% and 1,889 in 1.2). The step's script counted
  545 cells, 0.85%, because it missed the 35 delay cells ahead of mended
  ends; commit b4fa203 mends it, and signoff-10 runs the mended script.
- Static IR drop: 0.079% in the partition, 0.444% in the top (0.360% in
  1.2). Power of the top at the workload: 161.2 mW (161.7 mW in 1.2).
- Inputs: 76 ports, the largest 9.61 fF (``disp_data[46]``); the case with
  25 fF added to ``disp_valid`` failed at 30.99 fF as it must.
- Views: 0 of 174 ports beyond 20 ps of sign-off for setup and hold at
  slow, typical and fast, the largest difference 14 ps (``prof_data[24]``,
  setup at slow).
- Global route of the top: 42 tracks over; of the partition: 1.
- Antennas: sign-off's check passed on both levels, and the stricter deck
  found no marker over 31 rules on the top's merged GDS. Both failing cases
  of the deck were marked, and the kit's deck passed them.
- Lockstep test against release 1.1: 10 seeds, 17.9 million comparisons, no
  difference; both one-cycle-late copies failed.

signoff-10
----------

Run signoff-10 ran from 06:52 to 07:43 UTC, 51 minutes on 8 cores, and
ended with "every step passed".

================ ============================================ ====================
Level            Verdict                                      Setup, hold slack
================ ============================================ ====================
``rpo_strip``    SIGNOFF PASS, 30 checks, lock and record     +0.953, +0.087 ns
                 passed
``rpo_top``      SIGNOFF PASS, 31 checks, lock and record     +0.774, +0.063 ns
                 passed
================ ============================================ ====================

Both GDS files are signoff-9's byte for byte (``dede7a57...`` and
``a533f688...``), and so are sign-off's figures, the flat timing, the clock
table, the input capacitance and the views' agreement given above. The
hold-buffer step ran the mended script and gave the top 0.94% (580 cells).
Every own step passed, each failing case failing as it must: the flat and
clock table cases, budgets, channels and chains with their cases, the
floorplan checks, the simulations and the lockstep test (10 seeds, 17.9
million comparisons), the input capacitance and its case, the stricter
antenna deck (no marker on the top) with both its cases, and the hand-off
checks. Hand-off 1.3 holds 35 files, each naming release 1.3, run
signoff-10 and commit d33ef99.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit
71a4a56, whose flow and checks are d33ef99's, and again on 7f98070, which
adds documents, a log excerpt in ``tools/`` and one comment of the top's
flow.

Not run
-------

The kit's density rules did not run at either level. The kit's extra DRC
rules ran on their own on signoff-9's top GDS (``signoff run
signoff/rpo_top.extra.toml --only drc``) from 06:23 to 06:50 UTC, beside
the end of signoff-9 and the start of signoff-10, and passed: 862 rules, no
marker, in 27 minutes, with the partitions and the kit's SRAMs as black
boxes.
