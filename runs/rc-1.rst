Estimates against extraction (rc-1)
===================================

This run compared the wire parasitics that the layout flow's repairs see before
routing with those that sign-off's extraction gives on the final layout, found
why long wires read too fast, and tried a correction and new repair margins in
six builds of both levels.

What was run
------------

``scripts/rc_compare.tcl`` opens a routed database as the flow's final timing
does and times it under each source of parasitics in turn. It writes the
estimates to SPEF and compares every net with the extraction, by its
capacitance, its resistance and the Elmore delay from its driver to its latest
load, with the load pins' library capacitance. It also fits shares of the
technology LEF's wire and via values to each source, and writes the slack of
the 500 ends nearest to failing under every source. The make targets are in
``flow/calibration.mk`` (``make rc-strip``, ``make rc-top`` and the failing case
``make rc-compare-fails``). They read a build folder and write only under
``RC_OUT``.

The script ran on the final databases of run base-12, a make signoff of
ba10497, with the extraction of that run (the three SPEF files of each level,
scaled by 1.12, 1.0 and 0.88 for the slow, typical and fast corners). The
sources are the placement estimate and the global route estimate as the flow
reads them, the layout tool's own extraction, the same two estimates with the
vias at the LEF's resistance (the candidate below), and estimates on fitted
values. The global route estimate read the guides that the database keeps, and
a second run that routed again in the session gave the same figures.

Estimates against extraction
----------------------------

Each figure is the sum over the nets of a group under the flow's global route
estimate, divided by the same sum under extraction, at the slow corner, on the
final layouts of run base-12. The placement estimate reads within 5% of the
global route estimate in these groups.

========================== ====== =========== ========== ======= =========== =========
Nets                        Count Capacitance Resistance Elmore  Resistance, Elmore,
                                                         delay   candidate   candidate
========================== ====== =========== ========== ======= =========== =========
Partition, all             23,118 0.877       0.233      0.330   1.147       0.960
Partition, clock              492 0.981       0.220      0.299   1.051       1.016
Partition, 100 to 300 um    2,602 0.862       0.272      0.305   1.077       0.908
Partition, 300 to 1,000 um    517 0.903       0.423      0.458   1.028       0.862
Partition, over 1,000 um       43 0.996       0.548      0.560   0.919       0.863
Top, all                   31,307 0.929       0.296      0.387   1.082       0.755
Top, clock                    986 0.934       0.243      0.336   0.919       0.867
Top, 100 to 300 um          3,813 0.929       0.295      0.351   1.108       1.019
Top, 300 to 1,000 um        1,853 0.947       0.451      0.458   0.962       0.840
Top, over 1,000 um            651 0.885       0.426      0.378   0.746       0.627
========================== ====== =========== ========== ======= =========== =========

By the layer that carries most of a net, the resistance reads 0.20 to 0.43 of
the extraction's on Metal2 to Metal5 at both levels, and the capacitance 0.83 to
0.99, or 1.26 on the top's Metal1. The estimates give both corners the same
capacitance, so at the fast corner the capacitance reads 1.12 (partition) and
1.18 (top) of sign-off's. The layout tool's own extraction reads the resistance
as low as the estimates do (0.22 and 0.28 of sign-off's), which the estimates
follow.

On the same final layouts the worst slacks read as follows, in ns.

=============================== =========== =========== =========== ===========
Source                          Partition   Partition   Top setup,  Top hold,
                                setup, slow hold, fast  slow        fast
=============================== =========== =========== =========== ===========
Placement estimate               +0.839      +0.147      +0.366      +0.098
Global route estimate            +0.831      +0.150      +0.335      +0.081
Candidate, global route          +0.829      +0.114      +0.307      +0.046
Extraction                       +0.809      +0.111      +0.230      +0.021
=============================== =========== =========== =========== ===========

The global route estimate on the final partition gives exactly the hold slack
that its global route stage reported (+0.150 ns), so the whole loss to +0.111 ns
in the final timing is the estimate, not a change of layout.

Cause
-----

Vias. The platform's ``setRC.tcl`` gives Via1 to Via4 a resistance of 2 ohm
(TopVia1 0.4, TopVia2 0.22), a tenth of the 20 ohm (4, 2.2) of the technology
LEF, and the layout tool's estimates take the vias from it. The extraction takes
the LEF's values. At 20 ohm the router's vias make up 87% of the extracted
resistance of the partition (181,160 vias, 3.6 of 4.2 Mohm) and 80% at the top,
and the metal about 0.45 ohm a micron at both. A fit of shares of the LEF's
values gives the vias 0.10 (partition) and 0.11 (top) of the LEF's resistance
in the flow's estimate, and 0.79 and 0.72 in the extraction.

Vias of long routes. The detailed routes of long nets take about twice the vias
of their global routes, so with the LEF's vias the top's nets over 1 mm still
read 0.75 of their resistance. The longest top net, ``net5383`` (2,616 um),
has 93 vias against 51 and reads::

   long     net                                      length_um   C_ext_fF  C_glob_fF  C_cand_fF  R_ext_ohm R_glob_ohm R_cand_ohm   D_ext_ps  D_cand_ps
   long     net5383                                      2616      550.9      506.8      506.3       3022       1267       2239      761.0      584.5

On the partition input ``u_strip3/cfg_data[32]``, the worst setup end of
base-12's top, the candidate estimate reads the last wire at 0.435 ns where
extraction reads 0.859 ns, and the end's slack at +0.924 ns against +0.230 ns.

Corners. Sign-off scales the capacitance by corner and the estimates do not.
The layout tool offers no scale by corner for its rules. Values that differ
between corners, given by ``set_layer_rc -corner`` or ``set_wire_rc -corner``,
make it estimate global routes from gcell centers instead of taut routes,
without a message. On the final partition that gave a 5 um net 3.3 fF in place
of 0.86 fF and took 0.79 ns off the worst setup slack.

Hold at the top. On long routes over sparsely used layers the estimates read
up to twice the extracted capacitance, for example 157 fF against 95 fF on
``u_store.write_data[56]`` at the fast corner in run rc-1b. Such ends read hold
up to 0.17 ns better than extraction, and since the repair mends the other ends,
the worst end after routing tends to be one of them.

Fitted values were tried as well. One share of the LEF's values for all layers,
one for all vias and one wire value for the placement bring the partition's
signal nets within 2% of extraction in capacitance, resistance and delay, and
the top's within 21%. But the clock nets' capacitance reads 1.24 (partition)
and 1.27 (top), and the worst slacks then
read 0.12 to 0.27 ns pessimistic for setup and 0.06 to 0.11 ns for hold. The
layout tool's rules judge the clock nets' neighbours better, so only the vias
are changed.

Clock tree. From the tree stage to sign-off, the partition's latest clock
arrival at the slow corner grows from 1.096 to 1.225 ns and its skew from 0.128
to 0.206 ns, the top's from 1.781 to 2.055 ns and from 1.216 to 1.411 ns. On the
final layouts the global route estimate gives 1.128 ns and 0.159 ns (partition)
and 1.871 ns and 1.283 ns (top), so two thirds to three quarters of the growth
comes from the parasitics and the rest from the layout.
The candidate gives 1.180 and 0.191 ns, and 1.968 and 1.349 ns.

Fix and margins
---------------

The vias take the LEF's resistance after the platform's values and before the
layout tool's rules, in a new ``flow/common/vias.tcl`` that ``flow_read_rc``
sources. Six builds of both levels then ran from copies of ba10497, each with
``make top-final`` on four cores and the detailed router on four threads.
Run rc-1a, the unchanged flow, gave base-12's figures to the picosecond. The
slacks are those of the flow's final timing on the extraction, in ns.

====== ====== ========= ========= ========= ========= ========= ========= =========
Run    Vias   Partition Top       Partition Partition Top       Top       Top cell
              hold      setup and setup     hold      setup     hold      area, um2
              margin    hold
                        margins
====== ====== ========= ========= ========= ========= ========= ========= =========
rc-1a  2 ohm  0.15      0.3, 0.1  +0.809    +0.111    +0.230    +0.021    575,940
rc-1b  LEF    0.15      0.3, 0.1  +0.861    +0.130    +0.403    -0.004    577,527
rc-1c  LEF    0.10      0.1, 0.15 +0.810    +0.083    +0.252    +0.041    580,975
rc-1d  LEF    0.10      0.0, 0.12 +0.810    +0.083    +0.374    +0.019    574,005
rc-1e  2 ohm  0.15      0.3, 0.1  +0.769    +0.100    +0.414    +0.022    570,242
rc-1f  LEF    0.10      0.1, 0.15 +0.879    +0.087    +0.517    +0.020    582,018
====== ====== ========= ========= ========= ========= ========= ========= =========

Runs rc-1e and rc-1f repeat rc-1a and rc-1c with the placement seed 2 at both
levels. With the LEF's vias the top's setup no longer falls between global
route and extraction (+0.410 to +0.403 ns in rc-1b, where rc-1a fell from
+0.432 to +0.230 ns), so its setup margin can go from 0.3 to 0.1 ns. The
partition's hold estimate reads within 0.02 ns of extraction, so its margin can
go from 0.15 to 0.10 ns, and rc-1c's partition has 0.8% less cell area than
rc-1a's. The top's hold cannot lose margin. At 0.1 ns it failed by 4 ps
(rc-1b), and it needs 0.15 ns to end at +0.02 to +0.04 ns, with 0.9% and 2.1%
more cell area than rc-1a and rc-1e.

Proposed settings, with the vias file and ``flow_read_rc`` as in rc-1c::

   flow/strip/settings.tcl   set hold_margin 0.10
   flow/top/settings.tcl     set hold_margin 0.15
                             set setup_margin 0.1

On the 1.2 flow
---------------

The flow took the vias file and the partition's margin as proposed. The
top's 0.15 ns hold margin, in run record-1 (commit 04b88b3), ended at
+0.043 ns of hold but took 2,237 hold cells against 624 in release 1.1, 484
of them on the register copy from ``u_lateral.cost_0`` to ``cost_1``. That
path meets hold by 0.114 ns at the fast corner without them (launch clock
0.756 ns, capture 0.883 ns), so the margin went to paths whose estimate was
right. The estimate's error lies in the wires of long routes, so the top's
hold repair now counts early wire delays at 0.8 of the estimate and aims at
0.1 ns (``hold_wire_share``). A trial of the 1.2 flow with it ended at
+0.042 ns of hold on the extraction, with 1,889 hold cells. The release
run's figures are in *Serandite-RPO release notes*, section *Release 1.2*.

Not checked
-----------

- Sign-off did not run on the builds of this run. Their slacks are the flow's
  final timing on the extraction that sign-off also reads.
- The margins were tried on the flow of ba10497, not with the changes since.
- Two placement seeds are few to bound the top's hold. A capacitance scale by
  corner through scaled rule files was tried on final layouts only, where it
  moved hold by 0.01 to 0.02 ns.
- Crosstalk was not analyzed.
