Release 1.4 runs on the corrected timing with neighbours (signoff-14, signoff-15)
==================================================================================

Run record *Port budgets in the timing with switching neighbours (xtalk-4)*
found that the flat timing with neighbours picked the register of the port
delays before it read the parasitics. Commits e949480 and 4aabb54 correct
the step, hold its grounded column to the flat timing and add the port
table to ``make signoff``; they change no layout step. These runs rebuild
release 1.4 from clean clones with empty build folders, beside the locked
limits, testbench and model, on 8 cores (``PNR_THREADS=8``):

- signoff-14: ``make signoff PNR_THREADS=8 HANDOFF_RUN=signoff-14`` on
  commit c2e09a8, the state before the correction, from 21:33 to 22:56 UTC
  on 2026-12-24.
- signoff-15: ``make signoff PNR_THREADS=8 HANDOFF_RUN=signoff-15`` on
  commit 4aabb54, from 22:15 to 23:41 UTC, 86 minutes, beside the end of
  signoff-14 on the same machine. It is the release run of 1.4.

Results
-------

================ ============================================ ====================
Level            Verdict, both runs                           Setup, hold slack
================ ============================================ ====================
``rpo_strip``    SIGNOFF PASS, 30 checks, lock and record     +0.953, +0.087 ns
                 passed
``rpo_top``      SIGNOFF PASS, 31 checks, lock and record     +0.682, +0.072 ns
                 passed, density rules in
================ ============================================ ====================

Both runs ended with "every step passed". In both, the GDS files are
signoff-12's and signoff-13's byte for byte (SHA-256 ``4ed1a5e2...`` for the
partition, ``c8d27d8f...`` for the top), and the record check found
sign-off's figures equal to those that signoff-12 wrote. Hand-off 1.4 holds
35 files, each naming release 1.4, run signoff-15 and commit 4aabb54::

   SIGNOFF PASS rpo_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rpo_top: 31 passed; not applicable: frozen, rebuilt, faults
   check crosstalk windows below_zero 0 clock_beyond 0 flat_disagree 0 PASS
   crosstalk flat case: a flat timing 10 ps off the grounded column is refused, as it must be
   crosstalk ports case: constraints without port delays stop the table, as they must
   handoff: build/handoff holds the 35 files of its manifest, every one unchanged, release 1.4, run signoff-15, commit 4aabb54

The flat timing, the clock table and every other own check give
signoff-13's figures. In signoff-15 the tables by class of the timing with
neighbours, and the port table, equal those of xtalk-4 line for line: the
grounded column equals the flat timing in all six modes, corners and
checks (within 1.3 ps), no end is below zero with windows or in the
reference, and so no path fails only in the reference. With windows, flat
setup is +0.032 ns, flat hold +0.031 ns at the fast corner and +0.053 ns
at the slow one; of the class ``top``, grounded, windows and reference:

====== ====== ======== ======== ========= ===============
Mode   Corner Check    Grounded Windows   Reference
====== ====== ======== ======== ========= ===============
func   slow   setup    +0.703   +0.032    +0.412
func   slow   hold     +0.154   +0.136    +0.143
func   fast   hold     +0.072   +0.063    +0.057
shift  slow   hold     +0.301   +0.272    +0.248
shift  fast   hold     +0.072   +0.063    +0.057
====== ====== ======== ======== ========= ===============

``make top-crosstalk-fails`` raised the setup uncertainty by 0.683 ns, and
the step then failed with 908 ends below zero with windows, as it must
(770 in signoff-13, whose port ends counted from another register).

The port table is in *Serandite-RPO integration guide*, section *Couplings
at the pins*. The kit's extra DRC rules were not run again: they read only
the top's GDS, which is the same file as signoff-12's, on which they passed
(run record *Release 1.4 runs (signoff-12, signoff-13)*).

CI (``.ci/run`` with an empty ``HOME``) passed in 10 minutes on a clean
clone of commit d72f762, which adds documents and run records to 4aabb54.
