Release 1.2 runs (signoff-7, signoff-8)
=======================================

Run signoff-7 was ``make signoff HANDOFF_RUN=signoff-7 RECORD=1`` in a clean
clone of commit dfc6dd0 with an empty build folder, beside the locked
limits, testbench and model, on 8 cores from 00:28 to 01:23 UTC on
2026-12-24. With ``RECORD=1`` sign-off wrote each level's main figures into
``runs/signoff.csv`` instead of comparing them. Run signoff-8 was
``make signoff HANDOFF_RUN=signoff-8`` in a clean clone of commit f597dc2,
which holds those figures, the two mended checks below and the library
paths of the partition's equivalence proof in CI, with an empty build
folder, and is the release run of 1.2.

signoff-7
---------

================ ============================================ ====================
Level            Verdict                                      Setup, hold slack
================ ============================================ ====================
``rpo_strip``    SIGNOFF PASS, 29 checks, lock passed, record +0.953, +0.087 ns
                 written
``rpo_top``      SIGNOFF PASS, 30 checks, lock passed, record +0.466, +0.042 ns
                 written
================ ============================================ ====================

Three own steps failed, none of them a check of the design:

- ``check-floorplan`` and ``check-floorplan-routed`` found the bank column
  13.52 um below the core's north edge, against at most its gap and one
  row (11.35 um). The banks stand on even rows since commit 04b88b3, which
  can take one more row, so the check now allows two.
- ``handoff-ports-fails`` passed where it must fail. It moved only the first
  of ``prof_ready``'s setup slacks in sign-off's record by 50 ps, and the
  port's next path, 4 ps away, kept the port within the tolerance. The case
  now moves every setup slack of the port.

Both were rerun on signoff-7's build with the changes of commit 376d518 and
passed, the two failing cases failing at every corner as they must.

The hand-off manifest of signoff-7 names commit ``dfc6dd0+local``, because
the record was written into the clone before the hand-off was assembled.

Figures
-------

- GDS, SHA-256: ``dede7a57...`` for the partition and ``612b5bd2...`` for
  the top.
- Cells as placed, sign-off's count: 18,136 in the partition, 32,046 in the
  top, 104,590 in the design (122,915 in 1.1).
- Partition 836.64 x 1,402.38 um at 51.79% as routed; die
  3,477.60 x 1,738.80 um.
- Flat timing: func setup +0.466 ns (slow), hold +0.042 ns (fast); shift
  hold +0.042 ns (fast). Clock table: insertion 2.262 ns and spread
  0.358 ns at slow, 0.982 and 0.171 ns at fast. The partition clock pins are
  reached at 0.701 to 0.787 ns (early, slow).
- Hold buffers: 2.23% of the partition's cell area (471 cells), 3.19% of
  the top's (1,889 cells).
- Static IR drop: 0.079% in the partition, 0.360% in the top. Power of the
  top at the workload: 161.7 mW.
- Inputs: 76 ports, the largest 9.05 fF (``disp_data[41]``); the case with
  25 fF added to ``disp_valid`` failed at 33.22 fF as it must.
- Views: 0 of 174 ports beyond 20 ps of sign-off for setup and hold at
  slow, typical and fast, the largest difference 14 ps.
- Global route of the top: 9 tracks over; of the partition: 1.
- The stricter antenna deck: no marker over 31 rules on the top's merged
  GDS; its failing case marked and the kit's deck passed it.
- Lockstep test: 10 seeds, 17.9 million comparisons, no difference from
  release 1.1; both one-cycle-late copies failed.
- Mutant tests: the partition bench passed three seeds and stopped on each
  of the five mutated copies; the step's assertions stopped both bad cases.

signoff-8
---------

Run signoff-8 ran from 01:41 to 02:32 UTC, 50 minutes on 8 cores, and
ended with "every step passed".

================ ============================================ ====================
Level            Verdict                                      Setup, hold slack
================ ============================================ ====================
``rpo_strip``    SIGNOFF PASS, 30 checks, lock and record     +0.953, +0.087 ns
                 passed
``rpo_top``      SIGNOFF PASS, 31 checks, lock and record     +0.466, +0.042 ns
                 passed
================ ============================================ ====================

Both GDS files, every sign-off figure but the simulation time, the flat
clock table and the flow's final timing reports are byte for byte those of
signoff-7, so the figures above are signoff-8's too. Every own step passed,
each failing case failing as it must: the floorplan checks on the partition
(bank column 13.52 um from the north edge, within two rows), the per-port
view check's case at all three corners, the lockstep test and its two late
copies, the mutant and step-assertion tests, the input capacitance and its
case, and the stricter antenna deck. Hand-off 1.2 holds 35 files, each
naming release 1.2, run signoff-8 and commit f597dc2.

CI (``.ci/run`` with an empty ``HOME``) passed on a clone of 376d518 with
the Makefile change of f597dc2, after it had failed at ``equiv-strip`` on
376d518 alone.

Not run
-------

The kit's density rules did not run at either level. The kit's extra DRC
rules ran on their own on signoff-7's top GDS (``signoff run
signoff/rpo_top.extra.toml --only drc``), which is signoff-8's byte for
byte, and passed: 862 rules, no marker, in 52 minutes, with the partitions
and the kit's SRAMs as black boxes.
