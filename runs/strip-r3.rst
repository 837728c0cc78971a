Strip partition on its final outline (strip-r2, strip-r3)
=========================================================

These runs took ``rpo_strip`` through the whole flow on an outline derived
from its routed area and from the shape of the die, and then ran the whole
sign-off. You can repeat them with ``make strip-final strip-views strip-gds``
and ``make strip-signoff``. Their rows in ``runs.csv`` were written by ``make
strip-record``.

Outline
-------

In strip-r1 the outline was drawn at 52% for the synthesized and scan-swapped
cells, and the clock tree and the repairs then added 10.4% to the cell area,
so the routed partition stood at 54.86%. The floorplan script now adds that
growth, measured on strip-r1 and kept in ``flow/strip/settings.tcl``, before
it divides by the target, and writes both the placed and the routed figure
that it predicts into ``floorplan.rpt``. The partition's width no longer
follows the bank column and fixed side gaps. It is solved so that the row
of four partitions spans a 2:1 die above the top's band, as derived in
*Serandite-RPO top-level floorplan*, section *Die and band*. Strip-r2 took
the band that the top needed beside partitions of 836 um, which made the
partition 876.48 um wide. The top then needed only 287.35 um beside
partitions that wide, and strip-r3 took 291.06 um, which gives 873.12 um.

=============================== =================== ===================
Figure                          strip-r1            strip-r3
=============================== =================== ===================
Outline                         836.64 x 1,451.52   873.12 x 1,466.64
Die area                        1.214 mm2           1.281 mm2
Side gaps beside the banks      120.0 um            138.3 um
Predicted utilization, placed   not predicted       49.99%
Utilization, global placement   52.7%               50.00%
Predicted utilization, routed   not predicted       51.99%
Utilization, routed             54.86%              52.05%
Cells, routed                   22,769              22,843
Cell area, routed               373,289 um2         373,875 um2
Global route overflow           751                 5
Setup WNS, slow, sign-off       +0.635 ns           +0.811 ns
Hold WNS, fast, sign-off        +0.085 ns           +0.113 ns
=============================== =================== ===================

The placed figure is taken after the scan stitch, where CI checks it. The
growth in strip-r3 came out at 10.6%, so the routed figure lies 0.06 points
above the prediction.

Checks
------

The floorplan check now holds the placed partition to the predicted figure
within 0.5 points (``make check-floorplan``, in CI) and the routed one to
52% within 1 point (``make check-floorplan-routed``, in ``make signoff``).
``make check-floorplan-fails`` shows both failing on a copy of the layout in
which every ``sg13g2_buf_1`` is turned into ``sg13g2_buf_8``::

   check: the grown layout fails utilization (FAIL 52.58% against 49.99% +- 0.5), as it must
   check: the grown_routed layout fails utilization (FAIL 55.41% against 52.00% +- 1.0), as it must

Run on the routed layout for the first time, the check's chain tracer
stopped at inverter pairs that the repairs had put on 14 scan paths, and
reported 1,795 flops off any chain. It now follows inverters and fails on a
chain that inverts. Its count of wires above Metal5 reads the DEF's routes,
because the database's wire objects could not be read in that session.

The scan pins' budget went from 5.0 to 3.7 ns between strip-r2 and
strip-r3, because their top flops now stand along each chain's way to the
partition (*Serandite-RPO constraints*, section *Partition port budgets*).

Not checked
-----------

- Crosstalk was not analyzed.
- The growth figure is a measurement on one run. A change that adds much
  repair, such as a tighter clock, would move the routed figure off 52%
  until the figure is measured again.
