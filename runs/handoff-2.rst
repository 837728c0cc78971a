Hand-off to chip integration (handoff-2)
========================================

This is the hand-off of the release layouts: the partition of run strip-r3
(873.12 x 1,466.64 um) and the top of run top-r16 on the same 3,575.88 x
1,787.94 um die. It was made by the last three steps of ``make signoff``
(``handoff``, ``handoff-check`` and ``handoff-fails``) in run signoff-3, on
commit 98fabfa in a clean clone with an empty build folder. The whole run
took 39 min. Every input came from that run's own layouts and sign-off
folders, so nothing had to be restored or named to make by hand as in
handoff-1, and the manifest records commit ``98fabfa`` for every file.

A first start of the run on commit f931f02 rebuilt a different top. In the
clean clone the top's budget views were written before the partition's
clock report existed, so they took the partition's insertion from its
timing view (0.863 to 1.060 ns at slow) instead of its clock report (0.922
to 1.225 ns). The top's sign-off then failed its record check, and that run
was stopped::

   fail setup_slack_ns: 0.026756, recorded as 0.24967 (within 0.148)
   SIGNOFF FAIL rpo_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Commit 98fabfa makes the clock report a prerequisite of the budget views,
and signoff-3 was run again on it from an empty build folder.

Against signoff-2
-----------------

An earlier whole run on the same layouts, signoff-2, had been made in the
working tree at c42dcf8 with uncommitted changes. Its outputs were compared
with those of signoff-3 file by file:

- The 35 files of the two manifests have the same names, levels, kinds,
  corners, modes and runs. 29 have the same SHA-256. The six SPEF files
  differ only in their ``*DATE`` line.
- The partition's and the top's GDS, DEF, netlists, views and budget views
  in the two build folders have the same SHA-256.
- Both levels' sign-off reports give the same verdict and the same 82
  figures. Their items differ only in folder names, in the lock check, which
  had no locked limits to compare in the clean clone, and in the record
  check, which signoff-3 ran and passed (16 of 16 at each level).
- The flat clock tables at slow and fast, the nine hand-off check reports
  and their logs are the same byte for byte.
- The check lines of the two logs are the same, scan shift, flat timing,
  chain, channel and budget checks included. Only the order of the sign-off
  checks differs, and the lines of the top's budget views, which signoff-2
  did not rebuild.

Results
-------

Both levels passed sign-off, and the hand-off holds the 35 files of
handoff-1, now from the new layouts. ``make handoff`` took about 65 s,
``make handoff-check`` about 100 s and ``make handoff-fails`` about 20 s::

   handoff: rpo_top LEF 3575.88 x 1787.94 um, 177 signal pins, VDD and VSS on TopMetal2, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2; 3 Liberty views with the same pins
   handoff: wrote build/handoff/manifest.csv, 35 files, commit 98fabfa
   handoff: build/handoff holds the 35 files of its manifest, every one unchanged

On the signed-off layout with its parasitics, the standalone SDCs give
sign-off's slack on every port, within 1 ps, in both modes and at all three
corners (174 ports for setup, 174 for hold in func and 173 in shift)::

   check handoff layout func slow setup worst 0.280 at prof_ready, sign-off 0.280 at prof_ready, difference +0.000, limit 0.001
   check handoff layout func slow setup 174 ports compared, 0 beyond 0.001, largest +0.000 at disp_data[20] PASS

Through the top's LEF and Liberty views alone, the block's boundary slack
agrees with sign-off within 8 ps at every corner (func mode, figures in ns):

====== ====== ============= ========== ========== ==========
Corner Check  Worst port    Sign-off   Views      Difference
====== ====== ============= ========== ========== ==========
slow   setup  prof_ready    0.280      0.288      +0.008
slow   hold   scan_in[19]   0.189      0.181      -0.008
typ    setup  prof_ready    1.422      1.429      +0.007
typ    hold   scan_in[19]   0.135      0.127      -0.008
fast   setup  prof_ready    2.051      2.056      +0.005
fast   hold   scan_in[19]   0.096      0.091      -0.006
====== ====== ============= ========== ========== ==========

At the slow corner the views are about 8 ps optimistic for setup and 8 ps
pessimistic for hold on the inputs with a short wire, and about 10 ps
pessimistic for setup and 8 ps optimistic for hold on the outputs. The
ports whose wire runs far into the band differ by more. At the slow corner
26 of 174 ports differ by more than 20 ps, and they are exactly the inputs
of more than 0.18 pF that func times (``test_mode``, the 27th, is held by
case analysis). The largest is ``disp_data[9]``, which carries 0.447 pF in
the view::

   disp_data[9]     input  setup    2.107    2.285   -0.178
   disp_data[9]     input  hold     1.146    1.004   +0.142

There the views are pessimistic for setup and optimistic for hold, with
more than 1 ns of margin left in both.

The six failing cases were refused, each with its own message::

   handoff case: the project input is refused, as it must be
   handoff:   line 26 calls the sign-off procedures: source /opt/signoff/sdc.tcl
   handoff case: the sourcing input is refused, as it must be
   handoff:   line 1 reads another file: source /opt/signoff/sdc.tcl
   handoff case: the short input is refused, as it must be
   handoff:   rpo_top_typ.lib is listed but missing
   handoff case: the stale input is refused, as it must be
   handoff: FAIL rpo_strip.lef is not the file that sign-off passed (build/signoff/rpo_top/report.json)
   handoff case: the budget input is refused, as it must be
   budgets: FAIL 1 pin groups differ between the partition's SDC and the top's settings
   handoff case: the port input is refused, as it must be
   check handoff layout func slow setup 174 ports compared, 174 beyond 0.001, largest +1.908 at scan_in[2] FAIL

Figures against handoff-1
-------------------------

The figures of *Serandite-RPO integration guide* that changed with the
reshaped outline:

======================================== ==================== ====================
Figure                                   handoff-1            handoff-2
======================================== ==================== ====================
partition outline                        836.64 x 1,451.52 um 873.12 x 1,466.64 um
west pins, span of centres               y = 242.34-303.66 um y = 227.22-288.54 um
east pins, span of centres               y = 173.46-257.46 um y = 168.42-252.42 um
band TopMetal1 straps, pitch of a net    71.4 um              148.88 um
static drop, top and partition           0.079%, 0.060%       0.275%, 0.078%
``clk`` pin capacitance, slow            0.086 pF             0.063 pF
inputs over 0.2 pF, slow                 14, up to 0.458 pF   26, up to 0.447 pF
insertion, slow and fast                 2.372, 1.142 ns      2.055, 0.926 ns
spread, slow and fast                    0.385, 0.288 ns      0.454, 0.228 ns
mean arrival at top registers, slow      2.054 ns             1.817 ns
worst input setup, slow (prof_ready)     0.578 ns             0.280 ns
worst input hold, fast (scan_in)         0.090 ns             0.096 ns
chain lengths                            749, 750 and 1,288   857 on all 20
views against sign-off, worst ports      within 14 ps         within 8 ps
======================================== ==================== ====================

The die, the pins' layers and sizes, the south pins, the TopMetal2 supply
pins (19 ``VDD`` and 20 ``VSS`` straps at a 90 um pitch), the top's port
budgets and the hand-off's file list are unchanged. The partition's scan
pins now take 3.7 ns like its other pins. The top's static drop rose with
the band's straps at about twice the pitch, and stays far below the 1.5%
allowed.

Not checked
-----------

- The shift constraints were held to the layout only, because the timing
  views are written in func.
- The LEF's pins and obstructions were compared with the Liberty views and
  with the expected layers, not with the GDS. No chip-level placement and
  routing used the abstract.
- The power and leakage groups of the views were not read.
- ``rpo_strip.budgets.tcl`` is read by no flow yet.
- The flat clock table exists at slow and fast only.
- The abstract check judges the worst boundary slack only, so the 26 ports
  beyond its 20 ps limit do not fail it.
- The locked limits were not compared in the clean clone.
