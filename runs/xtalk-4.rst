Port budgets in the timing with switching neighbours (xtalk-4)
==============================================================

Release 1.4's integration guide listed, as not checked, a difference at the
block's outputs: the flat timing's grounded hold at ``prof_data[57]`` at the
fast corner was +0.068 ns, against +0.138 ns in sign-off. These runs traced
it. They ran on 2026-12-24 in the build folder of run signoff-12, whose GDS
files equal release 1.4's (run signoff-13), with 4 threads, at commits
c2e09a8 (before) and 4aabb54 (after).

Rows xtalk-4a (before) and xtalk-4b (after) of the table of runs give the
grounded worst setup at the slow corner and hold at the fast corner of the
class tables, functional mode.

Cause
-----

The constraints of both levels set their port delays with
``at_mean_arrival clk`` (*Serandite-RPO constraints*, section *Port
budgets*), which picks the register closest to the mean clock arrival of
the design as loaded when the constraints are read, and counts the port
delays from its clock pin. Sign-off reads the parasitics first. The flat
timing with neighbours (``tools/crosstalk_design.tcl``) read the
constraints first, so it picked the register from clock arrivals on wires
without load, and then timed the ports against that register's arrival on
the extracted wires. Its grounded column therefore differed from the flat
timing of ``make top-flat-timing`` at the port ends, though both read the
same parasitics.

Which register is picked also depends on what is loaded. The port hold at
``prof_data[57]`` at the fast corner, grounded, with the register that each
session picked:

=================================== ======================================= ==========
Session                             Register of the port delays             Slack, ns
=================================== ======================================= ==========
Sign-off, top with the partitions'  ``u_lateral.cost_1[356]``, 0.767 ns      +0.138
timing views                        early and 0.847 ns late
Flat timing, open timer             ``u_store.read_data_1[12]``, 0.744 ns    +0.161
Flat with neighbours, parasitics    ``u_strip3/u_up.path[88]``, behind a     +0.099
read first                          clock gate, 0.823 ns
Flat with neighbours, constraints   not printed                              +0.068
read first (release 1.4 as run)
Flat with neighbours, hand-off      none: port delays from the ``clk`` port  +0.138
constraints
=================================== ======================================= ==========

The hand-off's constraints (``build/handoff/rpo_top.func.fast.sdc``) write
sign-off's register arrival into every port delay, so that they count from
the clock edge at the ``clk`` port as an integrator's do. With them, the flat
timing gives sign-off's port slacks: +0.1384 ns of hold at ``prof_data[57]``
(sign-off +0.138455), +0.1227 ns at ``scan_in[14]`` (+0.123) and +0.6822 ns
of setup at ``prof_ready`` at the slow corner (+0.682).

What changed
------------

- Commit e949480 reads the parasitics before the constraints in the timing
  with neighbours, as sign-off and the flat timing do, and adds
  ``tools/crosstalk_ports.tcl``: the worst slack from each input and to each
  output, grounded and with timing windows, against the hand-off's
  constraints of each corner.
- Commit 4aabb54 holds the report's grounded column to the flat timing: the
  step fails where the worst grounded slack of a mode, corner and check
  differs from the flat timing's by more than 2 ps on sign-off's
  parasitics. ``make top-crosstalk-flat-fails`` gives it a flat timing 10
  ps off, which it must refuse. ``make top-crosstalk-ports`` writes the port
  table, and ``make top-crosstalk-ports-fails`` gives it constraints without
  port delays, on which it must stop. All three are steps of ``make
  signoff``.

The new agreement check was seen to fail on the old reading order: with the
functional tables of the old order and the flat timing of signoff-12, three
of the six worst slacks differ (``python3 scripts/crosstalk_report.py`` on
a copy of the tables)::

   crosstalk report: grounded func slow setup +0.6692 against flat +0.703
   crosstalk report: grounded func slow hold +0.2142 against flat +0.154
   crosstalk report: grounded func fast hold +0.0681 against flat +0.072
   check crosstalk windows below_zero 0 clock_beyond 0 flat_disagree 3 FAIL

With the new order all six agree, within 1.3 ps (shift mode's setup at the
slow corner, +26.9293 against +26.928 ns).

Tables by class
---------------

Only the class ``top``, which holds the port paths, moved. Functional mode,
slacks in ns, ends below the 0.10 ns hold margin grounded/windows/reference:

====== ====== ===================== ===================== ===============
Check  Corner Old order: grounded,  New order: grounded,  Below margin,
              windows, reference    windows, reference    old; new
====== ====== ===================== ===================== ===============
setup  slow   +0.669 +0.032 +0.412  +0.703 +0.032 +0.412  -
hold   slow   +0.247 +0.217 +0.143  +0.154 +0.136 +0.143  0/0/0; 0/0/0
hold   fast   +0.068 +0.058 +0.057  +0.072 +0.063 +0.057  134/252/244;
                                                          90/198/244
====== ====== ===================== ===================== ===============

No end is below zero with windows or in the reference in either order, and
the clock's insertion and skew are unchanged. The worst slacks of the whole
design with windows stay +0.032 ns of setup and +0.031 ns of hold at the
fast corner, both away from the ports.

Ports against the hand-off's constraints
----------------------------------------

``make top-crosstalk-ports``, functional mode, the worst port of each group
with windows and, in parentheses, the same port grounded, in ns:

============== ===================== ===================== =====================
Pins           Setup, slow           Hold, slow            Hold, fast
============== ===================== ===================== =====================
``disp_data``  +0.788 (+0.946)       +0.221 (+0.235)       +0.121 (+0.124)
``disp_cfg``   +0.983 (+1.136)       +1.150 (+1.866)       +0.513 (+0.714)
``disp_sof``   +1.242 (+1.361)       +0.980 (+1.655)       +0.470 (+0.665)
``disp_eol``   +1.415 (+1.536)       +0.888 (+1.497)       +0.454 (+0.622)
``disp_valid`` +1.340 (+1.468)       +1.093 (+1.683)       +0.633 (+0.779)
``prof_ready`` +0.523 (+0.682)       +0.465 (+0.634)       +0.229 (+0.275)
``rst_n``      +2.217 (+2.296)       +0.572 (+0.951)       +0.296 (+0.396)
``scan_in``    +2.998 (+3.054)       +0.217 (+0.235)       +0.118 (+0.123)
``prof_data``  +2.351 (+2.537)       +0.401 (+0.439)       +0.128 (+0.138)
``prof_row``   +2.350 (+2.541)       +0.491 (+0.566)       +0.165 (+0.186)
``prof_valid`` +2.796 (+2.872)       +0.440 (+0.487)       +0.142 (+0.155)
``prof_last``  +2.407 (+2.572)       +0.598 (+0.746)       +0.207 (+0.247)
``stat_busy``  +2.288 (+2.510)       +0.607 (+0.799)       +0.212 (+0.266)
``stat_done``  +2.319 (+2.549)       +0.585 (+0.760)       +0.203 (+0.251)
``stat_error`` +0.935 (+1.439)       +0.565 (+0.738)       +0.198 (+0.246)
``scan_out``   +2.623 (+2.746)       +0.400 (+0.446)       +0.129 (+0.141)
============== ===================== ===================== =====================

``scan_en`` and ``test_mode`` are held by case analysis in functional mode
and have no timed path; the table lists them as untimed. The largest loss to
neighbours is at ``stat_error[3]``'s setup, 0.50 ns, which still leaves
+0.935 ns.

Against the table that release 1.4's integration guide gave from the old
session, the hold margins at the fast corner are 3 ps larger at the inputs
(``disp_data`` +0.121 against +0.118, ``scan_in`` +0.118 against +0.115)
and about 70 ps larger at the outputs (``prof_data`` +0.128 against
+0.058), and the setup margins at the inputs far larger (``disp_data``
+0.788 against +0.178, ``prof_ready`` +0.523 against +0.277). The old
figures counted from a register picked on unloaded wires, and are
withdrawn.

Not changed
-----------

The layout stages read the constraints on the placement's estimated wires
(the top) or before the extraction (the partition's repair stage after
routing), so their repairs count the port delays from a register picked
there, which can differ from sign-off's. Sign-off and every own check read
the extracted wires first. The layouts stay release 1.4's; this is listed
in *Serandite-RPO release notes*, section *Release 1.4*.
