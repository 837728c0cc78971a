Crosstalk on the 1.3 layouts, first look (xtalk-1)
==================================================

Sign-off and every timing run of the project count each coupling
capacitance as grounded. These runs timed release 1.3's final layouts of
both levels with switching neighbours, on copies of the layouts of a
``make signoff`` of commit a66491c, which builds release 1.3's GDS. They are
a first look, not the analysis that a release needs: the list of what was
not run is at the end.

What was run
------------

- The routing rule of every clock net, by tree level, with
  ``scripts/clock_rules.tcl`` (run record *Clock nets' routing rule of the
  partition (clock-1)* gives the rule).
- An extraction of both levels by the layout tool with the couplings kept by
  pairs of nets, threshold 0.1 fF (``make top-coupling-extract``, 12 s).
- The layout tool's timing of switching neighbours, which uses timing
  windows (``tools/crosstalk.tcl``), on the partition alone and on the whole
  design flat, the two levels' final layouts and parasitics joined into one
  by ``scripts/flat_layout.py``. The tool finds a net's neighbours from the
  layout's wires: with every coupling taken out of the parasitics file the
  partition's result moved by less than 3 ps, so the flat run needs the flat
  layout, not only the flat parasitics.

Results
-------

The pairs extraction's totals are within 5% of sign-off's typical
parasitics (partition +2.6%, median net +3.9%; top +1.1%, median +3.0%), and
its resistance within 0.5%. It keeps far more of the capacitance as
couplings, 63% at the partition against 28% in sign-off's file. Its largest
difference is the top's clock net ``clknet_1_0__f_clk``, 158.8 fF against
109.2 fF.

================================ ========== ========== ========== ==========
Run                              Setup,     Setup,     Hold,      Hold,
                                 grounded   windows    grounded   windows
================================ ========== ========== ========== ==========
partition alone, slow            +0.953     +0.399     +0.214     +0.007
flat, slow libraries, unscaled   +0.920     -0.244     +0.098     -0.167
================================ ========== ========== ========== ==========

Slacks are in ns, functional mode. The flat run used the pairs extraction
without the slow corner's capacitance scaling, so its figures show the size
of the effect and are not sign-off's. Its worst setup ends are the lateral
stage's ``u_subbin.group_value_1[*]`` registers, fed by the band's long
buses, and its worst hold ends are the store SRAM's write data
(``A_DIN[2]``, ``[31]`` and ``[47]``), whose nets run up to 854 um beside
other buses. In the partition the one end below zero at the fast corner is a
bank SRAM's write data, as in clock-1.

So release 1.3 does not meet setup and hold once neighbours switch, by about
a quarter of a nanosecond on the top's long buses. The clock arrivals did not
move under the windows in the partition's runs.

A repair stage on the partition's routed database was tried in a scratch
copy: the windowed timing named the ends below 0.02 ns, and delay cells were
put ahead of them by the ordinary timing (one cell, ``A_DIN[44]`` of a bank
SRAM). The incremental route left both changed nets open at their Metal1
pins, so the stage is not part of the flow.

Not run
-------

- The reference timing in the open timer with the couplings doubled on the
  late side and dropped on the early side, the table by path class, the
  clock's insertion and skew under both analyses, and the worst twenty
  paths with their aggressors. ``make top-crosstalk`` and
  ``top-crosstalk-reference`` are written and have not run through make.
- The shift mode, hold at the slow corner in the flat run, and the flat run
  at the slow corner's scaled capacitance.
- The 20 nets with the largest coupling share. No tool on this machine was
  found to compute a noise pulse; the search was not exhaustive.
- A repair: the windowed misses stand in the 1.3 layouts.
