Strip partition, clock tree to sign-off (strip-r1)
==================================================

This run took ``rpo_strip`` from the placed checkpoint through the clock
tree, repair at the slow and fast corners, global and detailed routing, fill,
the GDS and the views for the top, and then ran the whole sign-off. You can
repeat it with ``make ci-flow strip-views strip-gds strip-pictures`` and
``make strip-signoff``. The RTL and constraints were the working copies of 23
December on top of commit 9626f66. The same flow from an empty build folder
gave the same DEF and GDS.

Results
-------

Timing before routing is on estimated wires, and in the final column on
wires extracted with the platform's rules. Sign-off extracts again and takes
12% more wire capacitance at the slow corner and 12% less at the fast one.
Slacks are in ns.

======================== ============ ========= ========= ========= =========
Figure                   detail_place cts       groute    final     sign-off
======================== ============ ========= ========= ========= =========
Setup WNS, slow          +0.149       +0.696    +0.646    +0.673    +0.635
Setup WNS, fast          not timed    +1.718    +1.733    +1.773    +1.835
Hold WNS, slow           -0.742       +0.295    +0.320    +0.322    +0.292
Hold WNS, fast           not timed    +0.150    +0.150    +0.140    +0.085
Setup and hold TNS       0, -110.0    0, 0      0, 0      0, 0      0, 0
Cells                    21,708       22,639    22,769    22,769    22,769
Cell area (um2)          356,352      372,019   373,289   373,289   373,289
Utilization              53.45%       54.76%    54.86%    54.86%    54.86%
======================== ============ ========= ========= ========= =========

The detail_place column has an ideal clock and the slow corner alone. Cells
and area leave out fill. The sign-off column is from the whole sign-off run of
this layout.

Clock tree
----------

The tree has 488 buffers in seven levels, 405 of them at the leaves, with at
most 8 sinks each. It drives 2,989 flops and the clock pins of the four banks.
The tree builder reported this line::

   [INFO CTS-0901]  Latency 1062.6 - 1166.2 ps, skew 103.6 ps, largest slew at a register 93.4 ps, wire 63040 um

The table gives the late arrival at every flop and bank clock pin together.
Skew is the spread of the late arrivals. Spread runs from the earliest early
to the latest late arrival, with the 5% derates.

========== ======= ====================== ========= ========= ===============
Corner     Stage   Insertion, mean (ns)   Skew      Spread    Banks (late)
========== ======= ====================== ========= ========= ===============
slow       cts     1.000 to 1.214, 1.131  0.110     0.215     1.100 to 1.116
slow       final   1.043 to 1.351, 1.167  0.198     0.308     1.153 to 1.219
fast       cts     0.440 to 0.564, 0.495  0.077     0.124     0.487 to 0.508
fast       final   0.453 to 0.638, 0.516  0.137     0.185     0.506 to 0.585
========== ======= ====================== ========= ========= ===============

The banks are clocked near the early end of the flops, which helps hold at
their inputs. Skew grew by about 90 ps at the slow corner from the tree to
the routed layout, against the 42 ps that the builder had allowed for
routing. Sign-off passed the clock checks (port registers within 0.091 ns of
the mean at the slow corner, limit 0.5 ns, and a clock slew of 76 ps at the
typical corner).

Hold repair put in 676 cells of 8,689 um2, which is 2.33% of the cell area
(``make check-hold-share``, limit 10%). Of these, 626 came at the tree and 50
at global route.

Routing
-------

======================================== ======================================
Figure                                   Value
======================================== ======================================
Global route usage                       25.31% of the reduced capacity
Global route overflow                    751 tracks on the reduced capacity
Tightest area                            106%, 0.3% of the die above 100%
Antenna violations after global route    0
Detailed route violations                0, 2.9 s on 8 threads
Antenna violations after detailed route  0 (38 nets mended with jumpers)
Wire length                              1,282,676 um
======================================== ======================================

The layer adjustments are 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
and Metal5. The overflow is counted against that reduced capacity. The router
reported that every such gcell edge still had free tracks, and detailed
routing closed without a violation. Two other settings were tried from the
same clock tree checkpoint, on an earlier pass of this run with a hold margin
of 0.1 ns:

=========================== ========== ============= ============== =========
Adjustments (M2, M3, above) Overflow   Tightest      Detailed wire  DR time
=========================== ========== ============= ============== =========
none                        0          113%, 0.7%    1,276,011 um   2.8 s
0.3, 0.3, 0.15              6          113%, 0.5%    1,275,994 um   2.5 s
0.65, 0.5, 0.15 (kept)      678        106%, 0.2%    1,280,289 um   2.9 s
=========================== ========== ============= ============== =========

All three routed without a violation and within 0.03 ns of setup slack of one
another at global route. The kept setting was chosen because it gives the
lowest local peak, where the upper banks' traffic passes the south-west
corner of bank 0.

Estimates and extraction
------------------------

The first pass of this run read a hold slack of -0.40 ns at the bank inputs
of the final layout. The final stage had extracted the wires without
handing the result to the timer, which then timed the clock with no wire
load at all. The final stage and the views now extract with ``-for_timing``.

The estimates of the router then differed from extraction. With the
platform's wire values alone, the global route read setup 0.14 ns worse than
the extracted layout. The flow now reads the platform's extraction rules for
its estimates as well (``tools/pnr_hooks.tcl``). The comparison run was made
with ``make BUILD=... PNR_HOOKS= strip-final`` on an earlier pass of the flow.

=============================== ========================= =========================
Figure, global route / final    Platform wire values      Extraction rules
=============================== ========================= =========================
Setup WNS, slow                 +0.588 / +0.725           +0.646 / +0.673
Hold WNS, fast                  +0.100 / +0.083           +0.150 / +0.140
Insertion, slow                 1.049-1.337 / 0.987-1.246 1.054-1.373 / 1.043-1.351
=============================== ========================= =========================

Hold margin
-----------

With a hold margin of 0.1 ns, sign-off read a hold slack of 0.017 ns at the
fast corner, on a scan path from ``u_up.word[143]`` into the scan input of
``u_port2.read_word[35]``. The launching flop sits behind the clock gate of
``u_up`` and is clocked 0.25 ns before the capturing flop. Sign-off's fast
corner takes 12% less wire capacitance than the extraction of the flow, which
cost about 0.08 ns there. With a margin of 0.15 ns, sign-off reads +0.085 ns
and the hold cells rose from 490 (1.83%) to 676 (2.33%).

Sign-off
--------

The first whole run failed on the configuration as well as on the bench:

::

   FAIL  equiv        fail registers: 2979 of 2989 registers' next states differ from the synthesised netlist
   FAIL  rtl          fail outputs: 4 of 154 outputs differ from the RTL: scan_out[0], ...
   FAIL  structure    fail unread_input: 13 unread inputs not listed under [[allow]] ...
   FAIL  design       fail macros: 1 macros of the RTL are missing from "macros": RM_IHPSG13_1P_256x48_c2_bm_bist

The scan swap and stitch were added to the configuration under
``[[inserted]]``, with ``scan_en`` held at 0, after which equiv and rtl
passed. The 13 unread inputs are bits 2 to 0 of ``pix_data``, ``pix_prior``
and ``upr_prior``, which the rounding ``(d + 8) >> 4`` never reads, and bits
39 to 36 of ``cfg_data``, above the partition's widest register. They are
listed under ``[[allow]]``. The banks were added under ``[[macro]]``. The
design check passed once the design file listed the banks.

The whole run with ``RECORD=1`` wrote ``runs/signoff.csv``. The last whole
run, ``make strip-signoff`` with gatesim and mutants listed in
``signoff/pending``, ended in SIGNOFF OPEN with 27 checks passed, the record
among them.

=============== ========= ==================================================
Check           Result    Figure or cause
=============== ========= ==================================================
slack           pass      setup +0.635 ns, hold +0.085 ns
clocks          pass      see above
electrical      pass      bank ``A_DOUT`` loads 4.4 fF against 64 fF
routing         pass      0 violations, 0 opens, 0 shorts
antenna         pass      0 nets
drc             pass      0 markers from 862 rules, density not run
lvs             pass      70,344 instances, 23,059 nets, 252 ports
power           pass      31.0 mW on test=workload, typical corner
ir              pass      0.060% on VDD, 0.044% on VSS, limit 1.5%
equiv, rtl      pass      with ``scan_en`` at 0, scan outputs not compared
bench, coverage pass      lines 96.1%, branches 92.8%
gatesim         open      assertion in ``rpo_lateral`` from random starts
mutants         open      83.3% of all mutants (25 of 30), limit 85%
=============== ========= ==================================================

The gatesim runs stop at 4 ns on the check of ``rpo_lateral.v`` line 109
(lateral rows closer than four cycles). They stop so on the synthesized
netlist too, from seeds 1 and 3 and from all ones, so the cause lies before
the layout. The check is not held off while the top's reset pipeline
settles, and from a random start the partitions' ``vsum_valid`` and the row
timing register of ``rpo_lateral`` hold random values at the first edge.
Mutants passed with 86.7% in one whole run and failed with 83.3% in the next
three, with the same RTL and bench. Mutant 22 (``u_vote.vote_select`` never
reset) was set aside by rule in the first and survived in the others, beside
survivors 6, 16, 24 and 32.

The flow's own repair reports 192 capacitance violations at the bank
``A_DOUT`` pins, because the platform's Liberty gives their limit as
6.4e-14 pF. Sign-off reads that limit as 64 fF and passes them.

Views
-----

The abstract (``rpo_strip.lef``, 252 signal and supply pins, antenna areas on
each signal pin) and one Liberty file for each of the slow, typical and fast
corners were written from the final database, each corner in a session of its
own and from the constraints without driving cells. The slow view gives a
clock latency of 0.946 to 1.244 ns and the fast one 0.423 to 0.605 ns.

Not checked
-----------

- The views are timed on the nominal extraction at every corner, not on the
  12% wider and narrower capacitance that sign-off takes.
- The kit's density rules were not run, and the inside of the banks is not
  checked by drc or lvs.
- Crosstalk was not analyzed.
- Shift mode was timed by sign-off (it passed), but the scan chains were not
  simulated, and sign-off did not search shift mode for crossings.
