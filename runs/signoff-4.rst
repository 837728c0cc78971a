Release 1.1 run (signoff-4)
===========================

Run signoff-4 was ``make signoff HANDOFF_RUN=signoff-4`` in a clean clone of
commit 2ebaeee with an empty build folder, placed beside the locked limits
so that sign-off's lock check ran. It took 55 minutes on 8 cores.

================ ============================================ ====================
Level            Verdict                                      Setup, hold slack
================ ============================================ ====================
``rpo_strip``    SIGNOFF PASS, 30 checks, lock passed         +0.811, +0.113 ns
``rpo_top``      SIGNOFF PASS, 31 checks, lock passed         +0.250, +0.021 ns
``rpo_top-eco1`` SIGNOFF PASS, 32 checks, lock and record     +0.248, +0.021 ns
================ ============================================ ====================

The 1.0 GDS of both levels came out byte for byte equal to signoff-3's
(SHA-256 ``dea634bd...`` for the partition, ``d0885e56...`` for the top),
and the ECO's GDS equal to run eco1-1's (``3931c036...``). Sign-off's frozen
figures for the ECO: cells_added 36, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 97.

Every own step passed but two. The ECO's targets held (every input at most
18.13 fF at slow, 36 cells added for 36 buffered ports, no start cell moved),
and so did flat timing, the clock table (insertion 2.055 ns, skew 0.454 ns
at slow), hold share 1.16%, budgets, channels, chains, scan shift, four-state
and the whole-hierarchy runs on the ECO layout, and the hand-off 1.1 with its
checks and per-port targets (0 of 174 ports beyond 20 ps at slow, typical and
fast).

``handoff-ports-fails`` and ``handoff-ports-compare`` failed:

.. code-block:: text

   make[1]: *** No rule to make target 'build/rpo_top/views/rpo_top.lef', needed by
   'build/rpo_top/eco1/handoff/ports_case/rpo_top.lef'.  Stop.

The failing case reads release 1.0's top views, which a clean build no longer
makes, since the hand-off now takes 1.1's. Commit bf83eec adds their rule.
The two steps were then run again in the same clone on bf83eec and passed:
the 1.0 views fail at every corner on single ports (26, 26, 25, 22 ports
beyond 20 ps for slow setup, slow hold, fast setup and fast hold), and the
comparison shows 0 beyond for 1.1 at every corner.

Not done: one whole ``make signoff`` from a clean checkout of bf83eec, so
release 1.1 is not yet released; the kit's extra DRC rules on the ECO layout.
