First whole sign-off of both levels (signoff-1)
===============================================

This was the first ``make signoff`` from the RTL to GDS at both levels, on
commit 3568dcc. It rebuilt the partition from synthesis, ran its whole
sign-off, built the top on the partition's routed views, ran the top's whole
sign-off, and then the project's own checks. The layouts are those of runs
strip-r1 and top-r5; the RTL changes since those runs touched only
simulation checks, and synthesis gave the same netlists.

The partition passed::

   PASS  slack        36 of 36 items passed, 85 s
   PASS  lvs          10 of 10 items passed, 237 s
   PASS  drc          3 of 3 items passed, 585 s
   SIGNOFF PASS rpo_strip: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top failed on one item only, a pending row left from before the
partition passed::

   FAIL  levels       1 of 2 items passed, 0 s
   fail pending/*: nothing fails under the pending row rpo_top:levels: remove the row

With the row removed, ``make top-signoff`` on the same layout passed::

   PASS  slack        42 of 42 items passed, 116 s
   PASS  lvs          11 of 11 items passed, 443 s
   PASS  drc          3 of 3 items passed, 475 s
   SIGNOFF PASS rpo_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks in the same run:

=================================== ======================================
Check                               Result
=================================== ======================================
flat timing, func, slow             setup +0.348 ns, hold +0.151 ns
flat timing, func, fast             setup +2.151 ns, hold +0.013 ns
flat timing, shift, slow and fast   setup +26.928 ns, hold +0.013 ns
clock table, slow                   insertion 2.372 ns, skew 0.385 ns
clock table, fast                   insertion 1.142 ns, skew 0.288 ns
partition budgets                   every pin group met
channels                            20.16 um each (limit 40 um)
hold buffers                        2.33% (partition), 1.32% (top)
floorplan and scan of the partition 14 of 14 passed, 52.7% placed
scan shift                          4 partition and 20 top chains shifted
four-state simulation               no unknown control output
=================================== ======================================

Each check's own failing case failed as it must in this run. Not run: the
kit's extra DRC rules and density at the top, and the stricter antenna deck.
The partition's utilization is 54.9% as routed against the 52% target, which
stays listed in ``signoff/pending``.
