Release 1.5 runs (signoff-18, signoff-19)
=========================================

These runs took the design with the no-vote tie, the framing flags' clear
and the partition's hold budget mended through layout and sign-off, after
run signoff-17 had left release 1.5 one step short.

What was found first
--------------------

The locked testbench and reference model were copied again with the new
rules. On the earlier RTL every bench run failed: the no-vote tie showed as
a wrong entry in the first frame of each run (for example ``frame 0 row
30: got 3:3bc 8:3ac 0:3a0 0:3a0, expected 3:3bc 8:3ac 0:3a8 0:3a8``). With
only the tie mended, the framing and config runs still failed on the clear
(``stat_error bits 1:0 are 00, expected 01``). The own test ``make novote``
failed on the earlier RTL at windows 12, 13 and 16 (frame 6 at 52.0 px,
frame 8 at 46.0 px and frame 10 at 40.0 px at window 12). With both mends the
bench passed at the top (14 of 14, coverage and mutants too).

The first layout of the mended RTL (main build, commit 023eebe's RTL with
the budget views mended) passed sign-off at both levels but for the record,
which the new layout had to write again. Its timing with switching
neighbours met every end with windows and agreed with the flat timing,
because the step now reads the flat timing's port delays as numbers
(commit dc2d7f6). Its reference with doubled couplings, which lists but
fails nothing, put the active set's clock gate enable at -0.111 ns::

   u_front_end.in_valid$_DFF_P_/Q -> u_config.u_active.u_gate.u_cell/GATE
   grounded +1.144 ns, reference -0.111 ns

Four inverters of the path drive long band nets whose load nearly doubles
with the couplings (``rebuffer15032``, 0.160 to 0.275 pF). The repair stage
after routing now reads the routed slow wires with every coupling doubled
and sizes up the cells of the ends below 0.1 ns there (commit 16e3f52)::

   flow: u_strip0/upr_prior[11]: -0.167 ns with doubled couplings
   flow: u_config.u_active.u_gate.u_cell/GATE: -0.112 ns with doubled couplings
   flow: u_strip0/upr_prior[11]: 0.162 ns with doubled couplings after sizing
   flow: u_config.u_active.u_gate.u_cell/GATE: 0.159 ns with doubled couplings after sizing
   flow: 18 cells sized up for doubled couplings

The first ``make signoff`` in the main build on these layouts stopped one
own step: the four-state case's edit no longer found the reset of
``stat_busy`` after the clear's register changed its alignment, and was
mended (commit 68e9335). The mended RTL also changed sign-off's draw of top
mutants; the new survivor 5 is stopped by a lockstep copy (commit 0ac2e5d).

signoff-18
----------

``make top-signoff RECORD=1`` on commit 68e9335's layouts in the main build
wrote sign-off's figures into ``runs/signoff.csv``::

   SIGNOFF PASS rpo_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's layout is that of signoff-16, and its record stands.

signoff-19
----------

A clean clone of commit 344d28e, with an empty build folder beside the
locked limits, testbench and model, on eight threads beside the kit's extra
DRC rules and a hand-off run of the main build, in 107 minutes::

   make signoff PNR_THREADS=8 HANDOFF_RUN=signoff-19

Both levels passed, with the lock and record checks::

   SIGNOFF PASS rpo_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rpo_top: 31 passed; not applicable: frozen, rebuilt, faults

Every one of the 62 steps passed (``signoff: every step passed``). The GDS
files are those of the main build byte for byte (SHA-256 83616e7a for the
top, e891dc4d for the partition, which is signoff-16's). Hand-off 1.5 was
built: 37 files, release 1.5, run signoff-19, commit 344d28e.

============================== ============= ==============
Figure                         Partition     Top
============================== ============= ==============
setup slack, slow              +0.926 ns     +0.676 ns
hold slack, fast               +0.091 ns     +0.064 ns
static IR drop                 0.063%        0.522%
power, workload                30.05 mW      160.8 mW
routed utilization             52.29%
die                            1.173 mm2     6.313 mm2
hold cells, share of area      2.20%         0.79%
global route overflow          1             5
============================== ============= ==============

Own checks, from the run's log::

   check flat func slow setup wns_ns 0.676 tns_ns 0.000 failing_ends 0 PASS
   check flat func fast hold wns_ns 0.064 tns_ns 0.000 failing_ends 0 PASS
   check windows func slow setup worst_ns 0.2909 below_zero 0 PASS
   check windows func fast hold worst_ns 0.0255 below_zero 0 PASS
   check reference func slow setup worst_ns 0.1569 below_zero 0 PASS
   crosstalk report: build/rpo_top/crosstalk/signoff/classes.rpt, 36 class rows, 0 ends below zero in the reference only
   check crosstalk windows below_zero 0 clock_beyond 0 flat_disagree 0 PASS
   check clock_table slow insertion_ns 1.741 limit 5.1 PASS
   check clock_table slow skew_ns 0.271 limit 0.7 PASS
   check: partition budgets PASS
   budgets: the check failed on the minimum side of u_strip3's 5 input groups, as it must
   check inputs 76 ports, 0 over 20.0 fF, largest 8.76 fF at disp_data[3] PASS
   lockstep: PASS 10 seeds (1 2 3 4 5 6 7 8 9:13 10:16), 1278451 cycles, 17898314 comparisons, ...
   lockstep: the lateral_cap copy fails (first mismatch rpo_top prof_data at cycle 71586), as it must
   antenna: 0 markers over 31 rules in build/antenna/rpo_top.lyrdb
   check handoff abstract func slow setup 174 ports compared, 0 beyond 0.020, largest -0.007 at prof_data[47] PASS

The no-vote test passed its six runs and failed its six copies as it must,
and every other case of ``make signoff`` failed as it must.

Not run in ``make signoff``
---------------------------

The kit's extra DRC rules ran on their own on the same top GDS in the main
build (``signoff run signoff/rpo_top.extra.toml --only drc``, 36 minutes):
the check passed, with one M2.d marker at (422.30, 363.58) um, inside
``u_strip0``'s black box at its south edge, as in 1.4. The ten placement
seeds of run record *Spare cells and the band of release 1.5 (spares-1)*
were not run again on the mended RTL.
