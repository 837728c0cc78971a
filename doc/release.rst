Serandite-RPO release notes
===========================

Release 1.1 (in progress)
-------------------------

Release 1.1 changes only the top's layout, by ECO 1 on the routed 1.0
database: one buffer beside each input that presented more than 20 fF at
the slow corner (36 inputs, ``runs/eco1-1.rst``). The RTL, constraints and
the scripts that build 1.0 are unchanged, and make rebuilds 1.0's GDS byte
for byte. ``make signoff`` now builds 1.0, then the ECO, its sign-off
(``rpo_top-eco1``) and the checks it can move, and writes the hand-off from
the ECO database, with release 1.1 and its run in the manifest:

.. code-block:: text

   make signoff HANDOFF_RUN=name

In run signoff-4 (``runs/signoff-4.rst``), from a clean checkout of 2ebaeee
with the lock check, ``rpo_strip``, ``rpo_top`` and ``rpo_top-eco1`` gave
SIGNOFF PASS, the 1.0 GDS came out byte for byte equal to signoff-3's, and
every own step passed but the per-port failing case and its comparison,
which lacked a rule in a clean build. Commit bf83eec mends that and both
steps then passed in the same clone. Until one whole run on bf83eec passes,
1.1 is not released.

Listed misses of 1.1: those of 1.0 below, except the heavy inputs, the view
differences, the budget view's fallback and the clock table's rows, which
1.1 mends. The ECO layout was not run through the kit's extra DRC rules.

To rebuild 1.0, check out 98fabfa and run ``make signoff``. To rebuild 1.1,
run ``make signoff HANDOFF_RUN=name`` on the release commit; it builds 1.0's
databases unchanged on the way. Also
new: the budget view stops on a clock report without its corner, the clock
table gives flops, SRAM pins and partition clock ports rows of their own,
and the whole-hierarchy failing case picks its gate by query.

Release 1.0
-----------

Release 1.0 is commit 98fabfa. It is the first release of Serandite-RPO, the
road-profile optimizer, as one hard block ``rpo_top`` on IHP SG13G2 at
135 MHz, with four instances of the hardened partition ``rpo_strip`` and 18
SRAMs. ``make signoff`` from a clean checkout with an empty build folder
passed on it (run signoff-3, ``runs/signoff-3.rst``): SIGNOFF PASS at both
levels and every own check of the project.

Contents
~~~~~~~~

============================== ==============================================
Part                           Where
============================== ==============================================
specification and documents    ``doc/``
RTL, frozen since d2ad74b      ``rtl/``, with ``designs/*.json``
reference model and testbench  ``model/``, ``tb/``, ``tests/``
constraints, by mode           ``constraints/``
layout flow, per stage         ``flow/``, driven by ``Makefile``
tool-specific parts            ``tools/``
sign-off configuration         ``signoff/``
run records                    ``runs/``
hand-off views                 built into ``build/handoff`` by ``make
                               signoff``, listed in its ``manifest.csv``
============================== ==============================================

The hand-off holds the GDS and final netlists of both levels, their SPEF at
the slow, typical and fast corners, the LEF and the Liberty views of each
level at the three corners, standalone SDCs of ``rpo_top`` in ``func`` and
``shift``, the partition budgets, the flat clock table and the scan chain
reports. *Serandite-RPO integration guide* tells you which corner and mode
each file serves.

Figures
~~~~~~~

The targets table of the README gives the figures of signoff-3. The main
ones: setup slack +0.811 ns at the partition and +0.250 ns at the top, hold
slack +0.021 ns flat at the fast corner, clock insertion 2.055 ns and skew
0.454 ns over both levels, the partition at 52.05% as routed, die areas of
1.281 and 6.393 mm2, static IR drop 0.078% and 0.275%, solve latency 1,068
cycles and 122,879 cells as placed.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

- Global routing at the top ends 735 tracks over its adjusted capacity, in
  two columns where the shared lateral step gathers its buses. The detailed
  router routes them without a violation.
- Hold at the fast corner has 21 ps of margin at the top.
- The repairs before routing read long wires too fast against sign-off's
  extraction. The top's setup repair keeps 0.3 ns in hand, a calibration
  on the runs of this release.
- The design is 50% larger than the planned 82,000 cells.
- The partition clock pins are reached up to 85 ps apart.
- The kit's density rules and the stricter antenna deck were not run. The
  extra DRC rules ran at the top with the partitions as black boxes, whose
  own sign-off ran them.
- The partition's flow equivalence proof runs with the control rule off.
- Twenty-six top inputs present over 0.2 pF to the driver, up to 0.447 pF on
  ``disp_data[9]``.
- Partition mutant 22 (``u_vote.vote_select`` never reset) survives, with
  the reason in *Serandite-RPO verification*, section *Mutants*, as do the
  other listed survivors.
- Only the built window of 12 is simulated, and bit 3 of ``stat_error`` is
  never provoked.
- The integrator's check through the top's LEF and Liberty views passes on
  the worst boundary slack, within 8 ps of sign-off, but 26 of 174 ports
  differ by more than 20 ps at the slow corner, up to 0.178 ns on
  ``disp_data[9]``, where the view lumps a long port wire onto the driver.
- The top's budget views fall back to the partition view's own clock paths
  when the partition's clock report lacks a corner. Make now builds the
  report first, but the script itself does not refuse the fallback.
- The clock table's flop rows also count the SRAM clock pins.
- Crosstalk was not analyzed.

Rebuilding
~~~~~~~~~~

On a machine with the tools of ``tools/README.rst`` and the kit in
``$PDK_ROOT``:

.. code-block:: text

   git checkout 98fabfa
   make signoff

The flow repeats exactly at a fixed thread count (``PNR_THREADS``, 8 in this
release). The kit's extra DRC rules at the top run on their own:

.. code-block:: text

   signoff run signoff/rpo_top.extra.toml --only drc --out build/signoff/rpo_top-extra
