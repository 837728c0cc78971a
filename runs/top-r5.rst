Top level, first routed runs (top-r1 to top-r5)
===============================================

These runs took ``rpo_top`` at a window of 12 from synthesis through the
floorplan, scan, placement, the clock tree, global and detailed routing and
fill to its final database, GDS and picture. Top-r5 is the run that stands.
It used the routed partition views, clock report and GDS that the partition's
flow wrote at 00:40 on 23 December, and the RTL of commit dd1bbe8, whose top
synthesizes to the same netlist as that of f5d15ed. You can
repeat it with ``make top-final top-gds top-picture``, then ``signoff run
signoff/rpo_top.toml`` and ``make top-flat-timing top-clock-table
top-budgets``. The checks' own failing cases are ``make top-flat-case
top-budgets-case top-budget-case top-channels-case``. The rows in
``runs.csv`` come from ``make top-record``, except top-r1, whose folder was
overwritten and whose row was copied from its reports.

Partition budget miss
---------------------

In the first top placement, the pixel bus to ``u_strip3`` arrived 1.0 ns
after the partition's input budget of 3.7 ns::

   u_strip3/pix_data[8] (rpo_strip)   6.33 required   4.70 arrival   1.63 slack (MET)

The path met the partition's Liberty view, whose setup arcs hold only what
the partition needs inside, so neither placement nor repair saw the miss.
The top's stages now time the partitions by budget views, written from the
partition's views with each boundary arc moved to the budget (see
*Serandite-RPO constraints*, section *Budget views*). Each stage from the
clock tree on reports the worst slack of every pin group of the four
partitions, and ``make top-budgets`` fails on any miss. In top-r5, with
extracted wires, every group meets its budget at both corners. The tightest
are the hold budgets of ``cfg_*`` (0.079 ns on ``u_strip2``) and the setup
budgets of ``cfg_*`` (0.750 ns on ``u_strip3``). ``u_strip3`` ``pix_*`` now
has 1.894 ns.

Floorplan
---------

The 2:1 die that the partition row spans leaves a band of 234 um, and the
band needs 349 um at 50% utilization or 301 um at 60%, so the die grows in
either case (*Serandite-RPO top-level floorplan*). Top-r1 used 50%, and the
later runs 60%, which routed as cleanly and gives a 5.3% smaller die.

The power grid script first stopped on the new partition pitch::

   [ERROR PDN-0191] Pitch of 77.8910 um does not fit the manufacturing grid of 0.0050 um.

It now takes the count of straps nearest the nominal pitch that divides the
partition pitch on the grid, twelve straps of 71.40 um.

Results
-------

Timing is from the flow's own extraction at the final stage. Top-r3 raised
the hold margin of the repairs from 0.05 ns to 0.1 ns, because top-r1 met hold
at the store SRAMs' data pins by only 0.015 ns in sign-off. Top-r4 took the
RTL of commit dd1bbe8, and top-r5 the partition of 00:40.

=============================== ========== ========== ========== ========== ==========
Figure                          top-r1     top-r2     top-r3     top-r4     top-r5
=============================== ========== ========== ========== ========== ==========
band utilization                50%        60%        60%        60%        60%
hold margin in repair           0.05 ns    0.05 ns    0.1 ns     0.1 ns     0.1 ns
cells, final (without fill)     31,172     31,411     31,380     31,636     31,423
setup WNS, slow                 +0.760 ns  +0.363 ns  +0.423 ns  +0.565 ns  +0.527 ns
hold WNS, fast                  +0.053 ns  +0.038 ns  +0.093 ns  +0.060 ns  +0.039 ns
global route overflow           942        2,587      2,174      6,686      8,437
router violations               0          0          0          0          0
sign-off setup slack            +0.593 ns  +0.358 ns  +0.379 ns  not run    +0.348 ns
sign-off hold slack             +0.015 ns  +0.021 ns  +0.049 ns  not run    +0.013 ns
partition budget misses         0          0          0          0          0
=============================== ========== ========== ========== ========== ==========

Top-r5 has 29,035 cells after detailed placement and 31,423 at the end, of
which 949 are the boundary diodes, 7,025 buffers and 796 hold buffers. With
the partition's 21,708 placed cells, the design holds 115,867 placed cells
against the 82,000 planned, and 122,499 at the end (4 x 22,769 and 31,423).

The worst setup path at sign-off runs from the solve configuration
(``u_config.u_solve``) into the lateral stage's ``spread`` registers, the
path that missed by 0.89 ns at synthesis. The worst hold path runs from
``u_store.write_data[57]`` to the store SRAM's ``A_DIN[57]``. Global route
overflow rose with the RTL of dd1bbe8 and the later partition, mostly on
Metal3 over the store SRAMs, and detailed routing still left no violation.

Trials not kept
---------------

Three changes were tried on top-r5's inputs and judged by sign-off timing.
Without the boundary diodes, three long nets to and from the partitions broke
the slew limit at sign-off (``u_strip3/test_mode`` 2.89 ns against 2.507 ns).
A hold margin of 0.15 ns took 1,426 hold buffers at the tree in place of 300
and cost 0.27 ns of setup. A hold guard of 0.1 ns on the store SRAMs' clock
pins moved the thinnest hold path elsewhere (0.018 ns). Slew margins of 20%
with a repair after setup repair passed the slew limit but left 0.073 ns of
setup slack. The flow was set back to top-r5's, and its rebuild gave the same
DEF, netlist and GDS.

Sign-off
--------

The first whole run of top-r5 (``--record``) failed drc and lvs, because the
partition's own run had not yet judged the partition's GDS, so its banks were
checked inside (12,288 ``metal1_pin_Offgrid`` markers). It also stopped in
gatesim on a partition RTL check that fired before the reset. With the RTL of
commit f5d15ed, which synthesizes to the same top netlist, and the
partition's run in place, the second whole run passed 29 checks:

========== ======= ====================================================================
Check      Verdict Cause
========== ======= ====================================================================
levels     open    the partition's own run ends open, and its RTL changed since
record     fail    power 164.4 mW against the 40.2 mW of the recording run, which
                   found no finished partition run and counted the partitions
                   by their Liberty views alone
========== ======= ====================================================================

A third whole run, with ``--record``, wrote the figures again (power
164.36 mW) and passed the same 29 checks. Its record check failed only on
the pending row for the old power figure, which was then removed, so levels
is the one open item.

The kit's extra DRC rules and density were not checked (``extra_rules =
false``, as at a release above 10,000 cells). Power was 164.4 mW, of which
the partitions count 31.05 mW each, and the static drop 0.079%.

Flat timing and clock table
---------------------------

Flat timing read the final netlists and extracted parasitics of both levels
from their sign-off runs, one session per mode and corner:

======= ====== ============= ============
Mode    Corner Setup WNS     Hold WNS
======= ====== ============= ============
func    slow   +0.348 ns     +0.151 ns
func    fast   +2.151 ns     +0.013 ns
shift   slow   +26.928 ns    +0.151 ns
shift   fast   +28.497 ns    +0.013 ns
======= ====== ============= ============

The clock table, over 17,158 flops and 18 SRAM clock pins of both levels:

======= ============== ========= ==========================================
Corner  Insertion      Skew      Partition clock pins, early
======= ============== ========= ==========================================
slow    2.372 ns       0.385 ns  0.743, 0.757, 0.774 and 0.810 ns
fast    1.142 ns       0.288 ns  0.336, 0.330, 0.355 and 0.381 ns
======= ============== ========= ==========================================

Both scripts failed, as they must, on the partition's parasitics with ten
times the capacitance (setup WNS -33.6 ns, insertion 7.59 ns, skew 5.31 ns).
The channel check passed on the placed top and failed on ``u_strip3`` moved
30 um east (50.16 um against 40 um).

Not run or not met
------------------

The four partition clock pins are reached up to 67 ps apart, not at one
latency. Hold at sign-off is 0.013 ns at the fast corner. The stricter
antenna deck for the partition edges was not run. The flat runs time the port
budgets from the mean of both levels' registers, where sign-off of the top
alone takes the top's own.
