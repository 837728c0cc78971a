Hand-off to chip integration (handoff-1)
========================================

Superseded by *Hand-off to chip integration (handoff-2)*, the hand-off of the release layouts.

This was the first run of the hand-off rules in ``flow/handoff.mk``:
``make handoff handoff-check handoff-fails`` at 4 threads, on the layouts
that sign-off passed in signoff-1 (commit 3568dcc). The tree stood at commit
4b1813e with uncommitted changes to the layout flow, so the manifest records
``4b1813e+local`` (and ``71b261c+local`` for the last rewrite of the
manifest). Those changes do not reach the hand-off's inputs: the constraints
were those of the commit, and the settings that the hand-off scripts read
(the partition budgets and the clock limits) were unchanged.

While the run was prepared, the partition and the top in ``build/`` were
rebuilt with a new partition outline (873.12 x 1,466.64 um), on which
sign-off has not run. On that build the target refuses, as it must. Held
against the earlier sign-off, the top's timing views stop on the parasitics::

   flow: FAIL 13806 drivers only partly annotated

The hand-off was therefore built in ``build/h-handoff/snap``, given to make
as ``BUILD``, which holds the signed-off files: the partition's GDS and
views, the top's GDS and the final netlists that the shift test reads from
the copies of the earlier hand-off, and the sign-off folders of both levels.
The upstream files were named to make with ``-o``, so that nothing upstream
was rebuilt. Two inputs had to be remade. The top's database was read again
from the signed-off DEF, because sign-off's own database has a newer schema
than the layout tool reads. The partition's clock report of that layout,
from which the budget views take the insertion, was restored from a listing
taken before the rebuild. The manifest step held every GDS and every
partition view to sign-off's record of its inputs by SHA-256, and all of
them matched.

Results
-------

``make handoff`` took 134 s from an empty hand-off: about 20 s for the
top's abstract and its three timing views, about 12 s for each of the six
standalone SDCs, and 78 s for the flat clock table at both corners, which it
ran again because the top's sign-off folder was newer than the table. The
table came out equal to that of signoff-1 (insertion 2.372 ns and skew
0.385 ns slow, 1.142 ns and 0.288 ns fast). The scan chain reports were
traced again by ``make scan-shift-top`` on the signed-off netlists in 117 s,
and all 20 chains shifted with no wrong bit, at the lengths of signoff-1.
``make handoff-check`` took 100 s for nine timer sessions, and ``make
handoff-fails`` 19 s. The hand-off holds 35 files.

On the signed-off layout with its parasitics, the standalone SDCs give
sign-off's slack on every port, within 1 ps, in both modes and at all three
corners (174 ports for setup, 174 for hold in func and 173 in shift)::

   check handoff layout func slow setup worst 0.578 at prof_ready, sign-off 0.578 at prof_ready, difference +0.000, limit 0.001
   check handoff layout func slow setup 174 ports compared, 0 beyond 0.001, largest +0.000 at disp_data[32] PASS

Through the top's LEF and Liberty views, in a session that holds only them,
the kit's cells for the drivers and a wrapper netlist, the block's boundary
slack agrees with sign-off within 14 ps (func mode, figures in ns):

====== ====== ============= ========== ========== ==========
Corner Check  Worst port    Sign-off   Views      Difference
====== ====== ============= ========== ========== ==========
slow   setup  prof_ready    0.578      0.590      +0.012
slow   hold   scan_in[17]   0.221      0.207      -0.014
typ    setup  prof_ready    1.588      1.599      +0.011
typ    hold   scan_in[1]    0.152      0.141      -0.012
fast   setup  prof_ready    2.170      2.178      +0.008
fast   hold   scan_in[1]    0.090      0.081      -0.009
====== ====== ============= ========== ========== ==========

On most ports the views are about 10 ps optimistic for setup and 10 ps
pessimistic for hold. On ``prof_ready`` at slow the views' setup arc is
21 ps smaller than the path that it stands for, and the clock port's driver
is 9 ps faster into the view's lumped pin load (0.0497 against 0.0589 ns).
The cause of the first was not traced. Single ports differ by more, 16 of
174 at the slow corner, by up to 0.184 ns, and these are the ports whose
wire inside the block is long. ``disp_data[44]`` carries 0.458 pF in the view, and its
driver's delay differs between the two sessions::

   sign-off layout   0.4584 pF  slew 0.6644  delay 0.7698  ^ disp_data[44] (in)
   views             0.4584 pF  slew 0.7312  delay 0.5421  ^ disp_data[44] (in)

There the views are pessimistic for setup (0.874 against 1.058 ns) and
optimistic for hold (2.127 against 1.982 ns), with margins of about 1 ns
left in both.

The six failing cases were refused, each with its own message::

   handoff case: the project input is refused, as it must be
   handoff:   line 26 calls the sign-off procedures: source /opt/signoff/sdc.tcl
   handoff case: the short input is refused, as it must be
   handoff:   rpo_top_typ.lib is listed but missing
   handoff case: the stale input is refused, as it must be
   handoff: FAIL rpo_strip.lef is not the file that sign-off passed (build/h-handoff/snap/signoff/rpo_top/report.json)
   handoff case: the port input is refused, as it must be
   check handoff layout func slow setup 174 ports compared, 174 beyond 0.001, largest +2.157 at disp_data[38] FAIL

The other two are the hand-off SDC with a ``source`` line added, and the
partition SDC with the ``vsum_`` output budget at 3.9 ns. A hand-off whose
top sign-off folder lacks the typical parasitics stopped in make::

   make: *** No rule to make target '.../top_signoff/parasitics/typ_1p20V_25C.spef', needed by '.../handoff/rpo_top_typ_1p20V_25C.spef'.  Stop.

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
- The new partition outline has not been handed off.
