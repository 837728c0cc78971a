Clock nets' routing rule of the partition (clock-1)
===================================================

Release 1.3 leaves the clock nets' routing rule to the tree builder. These
runs read what the final layouts of both levels carry, and laid the
partition out again under three rules, to see what the rule changes under
switching neighbours. The rule is now a setting of each level's tree stage
(``clock_ndr`` and ``clock_leaf_spacing``), and still holds 1.3's values.

What 1.3 carries
----------------

Both levels' final databases hold one rule, ``CTS_NDR_0``. It keeps the
default widths and spaces the wires wider than the default on every level.

========== ========== ============
Layer      Width (um) Spacing (um)
========== ========== ============
Metal1     0.16       0.52
Metal2     0.20       0.56
Metal3     0.20       0.44
Metal4     0.20       0.56
Metal5     0.20       0.44
TopMetal1  1.64       1.64
TopMetal2  2.00       4.00
========== ========== ============

In the partition, 23 of its 664 clock nets carry it, the upper half of the
tree's levels. In the top, 302 of its 1,006 clock nets carry it, every level
but the register nets, the nets into the partitions included, because the
partitions cover more than a quarter of the core. The register nets of both
levels have the default rule.

What was run
------------

Each run laid out the partition from its floorplan to its final database
(about a minute on four cores), in a build folder that began as a copy of the
main build's synthesis and libraries:

- clock-1a: 1.3's rule, ``clock_ndr half``. Its GDS equals 1.3's (dede7a57).
- clock-1b: ``clock_ndr full``, every level but the register nets.
- clock-1c: ``clock_ndr full`` and ``clock_leaf_spacing 2``, the register
  nets at twice the default spacing.

Each layout was then extracted by the layout tool with the couplings kept by
pairs of nets (threshold 0.1 fF, capacitance scaled by corner as the flow
does) and timed, once with every coupling grounded and once with the layout
tool's timing of switching neighbours, which uses timing windows. These are
scratch scripts of the run, not the project's, and time the partition alone
with its own constraints.

======== ========== ========== ========== ========== ========== ========== ======== ========
Run      Setup,     Setup,     Hold,      Hold,      Hold,      Hold,      Latest   Clock
         slow,      slow,      slow,      slow,      fast,      fast,      clock    coupling
         grounded   windows    grounded   windows    grounded   windows    arrival
======== ========== ========== ========== ========== ========== ========== ======== ========
1a       +0.951     +0.282     +0.207     +0.007     +0.092     -0.029     1.361    48.7%
1b       +0.946     +0.270     +0.207     +0.056     +0.079     -0.009     1.355    47.2%
1c       +0.844     +0.245     +0.213     +0.038     +0.093     -0.016     1.360    45.7%
======== ========== ========== ========== ========== ========== ========== ======== ========

Slacks and arrivals are in ns. The last two columns give the latest arrival at a register
clock pin at the slow corner and the clock nets' coupling over their total
capacitance. The flow's own final timing read setup +0.952, +0.950 and
+0.917 ns for the three runs (rows clock-1a to 1c of the table of runs).

Findings
--------

No rule moved a clock arrival under the windows: the arrivals at the
registers were the same grounded and windowed in every run. Spacing the
register nets took the clock's coupling share down by 3 points and cost
33 ps of setup in the flow's timing. The one end below zero with windows in
every run is the same kind of path, the bank SRAMs' write data (``A_DIN``),
whose hold the windows take 0.12 ns from. Clock-1b's better windowed hold is
within what any change of the layout moves it by on one seed.

The rule is therefore not the lever for the partition's crosstalk, and 1.3's
rule stays. The windowed misses are on data nets, listed as open in the
README.

Not checked
-----------

The top was not laid out under another rule. The runs used one placement
seed. The scratch timing read the layout tool's extraction, not sign-off's.
No sign-off was run on clock-1b or 1c.
