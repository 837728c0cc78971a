Release 1.6 runs (signoff-20 to signoff-22)
===========================================

These runs took the top with every strip-row's tie mended (commit a3afcc1)
through layout and sign-off. The top's layout and its repair are those of
run record *Top layout with the strip-row tie mended (tie-1)*. The
partition's layout is release 1.5's.

What was found first
--------------------

The locked reference model was copied again with the new tie rule. The
locked bench, its coverage and sign-off's mutants check passed at both
levels on the mended RTL (``signoff run ... --only
lock,design,bench,coverage,mutants``), with the solve latency at 1,068
cycles. The own test ``make novote`` failed on release 1.5's RTL in its two
new variants at every window, as the fault report predicts::

   novote: FAIL window 12, variant level, seed 1, 20344 cycles, 4096 of 12288 entries mismatch
     (first: frame 4 strip 0 row 255: got 0x03a0 (58.00 px, confidence 0), expected 0x0400 (64.00 px, confidence 0))
   novote: FAIL window 16, variant map, seed 1, 20344 cycles, 4096 of 12288 entries mismatch
     (first: frame 4 strip 0 row 255: got 0x0380 (56.00 px, confidence 0), expected 0x0400 (64.00 px, confidence 0))

On the mended RTL all twelve runs pass. No pending row was needed for the
bench, gatesim, mutants or coverage.

signoff-20
----------

A clean clone of commit 4afa9a8, with an empty build folder beside the
locked limits, testbench and model, on eight threads, in 82 minutes::

   make signoff PNR_THREADS=8 HANDOFF_RUN=signoff-20

The partition passed. The top failed the record check alone, because its
routed wire length had risen 5.8% over release 1.5's record::

   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 3.2163e+06, recorded as 3.0408e+06 (within 6.08e+04)
   SIGNOFF FAIL rpo_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every own step passed but the hand-off's five, which refuse a top whose
sign-off failed. Its top GDS is the main build's byte for byte (SHA-256
c07513e6).

signoff-21
----------

``make strip-signoff`` and then ``make top-signoff RECORD=1`` on the same
layouts in the main build wrote sign-off's figures into
``runs/signoff.csv`` (commit 7223a9d)::

   SIGNOFF PASS rpo_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rpo_top: 30 passed; not applicable: frozen, rebuilt, faults, record

signoff-22
----------

A clean clone of commit fed38bf, in the same way, on eight threads beside
the kit's extra DRC rules and a hand-off run of the main build, in 89
minutes::

   make signoff PNR_THREADS=8 HANDOFF_RUN=signoff-22

Both levels passed, with the lock and record checks::

   SIGNOFF PASS rpo_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rpo_top: 31 passed; not applicable: frozen, rebuilt, faults

Every one of the 62 steps passed (``signoff: every step passed``). The GDS
files are those of the main build and of signoff-20 byte for byte (SHA-256
c07513e6 for the top, e891dc4d for the partition, which is release 1.5's).
Hand-off 1.6 was built: 37 files, release 1.6, run signoff-22, commit
fed38bf.

============================== ============= ==============
Figure                         Partition     Top
============================== ============= ==============
setup slack, slow              +0.926 ns     +0.595 ns
hold slack, fast               +0.091 ns     +0.078 ns
static IR drop                 0.063%        0.843%
power, workload                30.05 mW      161.3 mW
routed utilization             52.29%
die                            1.173 mm2     6.286 mm2
hold cells, share of area      2.20%         0.86%
global route overflow          1             4
============================== ============= ==============

Own checks, from the run's log::

   check flat func slow setup wns_ns 0.595 tns_ns 0.000 failing_ends 0 PASS
   check flat func fast hold wns_ns 0.078 tns_ns 0.000 failing_ends 0 PASS
   check windows func slow setup worst_ns 0.1690 below_zero 0 PASS
   check windows func fast hold worst_ns 0.0104 below_zero 0 PASS
   check reference func slow setup worst_ns 0.0738 below_zero 0 PASS
   crosstalk report: build/rpo_top/crosstalk/signoff/classes.rpt, 36 class rows, 0 ends below zero in the reference only
   check crosstalk windows below_zero 0 clock_beyond 0 flat_disagree 0 PASS
   check clock_table slow insertion_ns 1.957 limit 5.1 PASS
   check clock_table slow skew_ns 0.331 limit 0.7 PASS
   check: partition budgets PASS
   check inputs 76 ports, 0 over 20.0 fF, largest 8.97 fF at disp_data[3] PASS
   lockstep: PASS 10 seeds (1 2 3 4 5 6 7 8 9:13 10:16), 1278451 cycles, 17898314 comparisons, ...
   lockstep: the lateral_cap copy fails (first mismatch rpo_top prof_data at cycle 68894), as it must
   antenna: 0 markers over 31 rules in build/antenna/rpo_top.lyrdb
   check handoff abstract func slow setup 174 ports compared, 0 beyond 0.020 per port, largest -0.014 at prof_data[6] PASS

The no-vote test passed its twelve runs and failed its eighteen copies as
it must, and every other case of ``make signoff`` failed as it must. The
partition's worst input against its 0.1 ns hold budget keeps 0.066 ns
(``u_strip2/pix_keep``).

Not run in ``make signoff``
---------------------------

The kit's extra DRC rules ran on their own on the same top GDS in the main
build (``signoff run signoff/rpo_top.extra.toml --only drc``, 29 minutes):
the check passed, with no marker in any rule of its logs, the partitions and
the kit's SRAMs as black boxes. The ten placement seeds of run record
*Spare cells and the band of release 1.5 (spares-1)* were not run again on
this RTL.
