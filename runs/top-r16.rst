Top level on the reshaped outline (top-r6 to top-r16)
=====================================================

These runs took ``rpo_top`` through the whole flow on the partition of run
strip-r2 (873.12 x 1,466.64 um), whose shape lets the row of four partitions
span the 2:1 die. They cleared most of the global route's overflow, found why
the flow's timing had not foretold sign-off's, and rebalanced the scan chains.
Each run redid the top from its floorplan, which takes about a minute. You can
repeat the last one with ``make top-final top-gds`` on the committed flow.
Top-r16 is top-r15 on the partition of strip-r3, whose scan pins take the
same budget as its other pins, and is the layout that the whole sign-off
passed (*Serandite-RPO sign-off run 2*).

Global route overflow
---------------------

On the new outline the band is 15 um lower than before, and the first run
(top-r6) left 19,121 tracks of global route overflow, 14,089 of them on
Metal3. The detailed router still routed it without a violation. The map of
that run shows the overflow in the west half of the band, from x = 500 to
2,000 um, where the lateral stage gathers its buses, and not over the store
SRAMs, whose Metal1 to Metal3 obstructions the global router already counts.

.. image:: pictures/congestion-top-r6.png

The maps are drawn by ``scripts/congestion_map.py`` from the router's
congestion report and the layout, with full red at 6 tracks over in a
gcell, for example::

   python3 scripts/congestion_map.py build/rpo_top/groute/congestion.rpt \
     build/rpo_top/groute/rpo_top.def runs/pictures/congestion-top-r16.png \
     --lef build/rpo_strip/views/rpo_strip.lef --scale 6 --width 1000

From the routed DEF of top-r6, the share of each horizontal layer's tracks
that the detailed router filled in bins of 250 x 50 um reached 80% on Metal3
and 77% on Metal5 in that region. The global router had been told to leave
half of Metal3 free (the partition's adjustment of 0.5, set there to speed up
detailed routing among dense cells), so it saw 50% where the router used 80%.
At the top, Metal3 takes an adjustment of 0.25.

The map of the next runs showed the rest of the overflow in narrow columns,
one under every TopMetal1 strap pair of the band. Each strap's via stacks down
to the Metal1 rails took a 5 um wide column of Metal2 to Metal5 at every row.
The straps went to twice the pitch, and their vias to four cuts.

=========== ========================================== ========= ==========
Run         Change                                     Overflow  Setup at
                                                       (tracks)  global route
=========== ========================================== ========= ==========
top-r6      new outline                                19,121    +0.367 ns
top-r7      Metal3 adjustment 0.25                      2,544    +0.378 ns
top-r8      and routability-driven placement            2,452    +0.235 ns
top-r9      as top-r7, to the final layout              2,019    not noted
top-r10     band straps at 151.2 um                     1,266    +0.330 ns
top-r11     vias under the straps at four cuts            837    +0.242 ns
top-r12     and minimum-width via metal                   999    +0.347 ns
top-r15     as top-r11, setup repair margin 0.3 ns      1,184    +0.173 ns
top-r16     on the partition of strip-r3                  735    not noted
=========== ========================================== ========= ==========

Routability-driven placement (top-r8) hardly moved the overflow and cost
0.14 ns of setup, because the band holds its cells at 60% before repair and
has no room to spread them. Via metal of minimum width (top-r12) left single
cuts between every rail and strap and gained nothing over top-r11, so neither
was kept. Every run routed in detail without a violation.

.. image:: pictures/congestion-top-r16.png

What remains in top-r16, 735 tracks (296 on Metal3, 309 on Metal5, 104 on
Metal2), lies in two columns about 60 um wide. One is under the strap pair at
x = 1,486 um, below the ``vsum_`` pins of ``u_strip1``, where the lateral
stage's east step gathers the buses of all four partitions. The other is at
the channel between ``u_strip1`` and ``u_strip2``. The step is shared by the
four strips (*Serandite-RPO design review*, row A1), so its buses meet in one
place whatever the placement. The detailed router fills these columns
without a violation.

Timing against sign-off
-----------------------

The flow's timing on routed wires had read the layout tool's own extraction.
On top-r9, sign-off read a setup slack of 0.150 ns where the flow read
0.311 ns. With sign-off's scaling of the capacitance by corner (1.12 slow,
0.88 fast) taken into the flow, the wire capacitances of the two extractions
agree to 4% at the median, but resistance does not. On the longest net of
sign-off's worst setup path, 336 fF of wire, the layout tool's extraction
gave 849 ohm and sign-off's 2,012 ohm. The extra resistance also slows some
branches of the clock tree, so hold moved as well: on top-r13 the flow read
a hold slack of 0.061 ns and sign-off 0.030 ns, on a scan path between two
gated branches of the lateral stage.

The flow now extracts the final layout with the same extractor and rules as
sign-off, outside the layout tool (``flow/common/extract.tcl``), writes the
three scaled copies, and times and writes the partition's views from them.
The repairs before routing still run on the layout tool's estimates, which
read long wires too fast, so the top's setup repair keeps 0.3 ns in hand.

=============================== ============== ============== ==============
Figure                          Flow, own      Flow, sign-off Sign-off
                                extraction     extraction
=============================== ============== ============== ==============
Partition setup, slow           +0.847 ns      +0.897 ns      +0.897 ns
Partition hold, fast            +0.133 ns      +0.121 ns      +0.121 ns
Top setup, slow (top-r14)       not run        -0.175 ns      not run
Top setup, slow (top-r15)       not run        +0.128 ns      +0.129 ns
Top hold, fast (top-r15)        not run        +0.017 ns      +0.017 ns
Top setup, slow (top-r16)       not run        +0.230 ns      +0.250 ns
Top hold, fast (top-r16)        not run        +0.021 ns      +0.021 ns
=============================== ============== ============== ==============

The sign-off column is from ``signoff run --only slack`` on the same layouts,
and for top-r16 from the whole sign-off. The partition's rows are those of
strip-r2.
The top's hold margin is thin. The hold repair before routing aims at 0.1 ns
on the layout tool's estimates and reaches 0.017 ns on extracted wires.

Scan chains
-----------

The chains through the partitions now take top flops along their way to and
from the partition, so that all twenty hold 857 flops, where the four top
chains held 1,288 and the sixteen others 749 or 750. ``make top-chains``
checks the lengths and the flops beside the ports.

Not checked
-----------

- Crosstalk was not analyzed.
- The repairs before routing do not see the extra resistance of long wires,
  so the setup margin of 0.3 ns is a calibration on these runs, not a bound.
