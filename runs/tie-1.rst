Top layout with the strip-row tie mended (tie-1)
================================================

The strip-row stage now gives every tie to the candidate nearest
``floor(W / 2)`` (commit a3afcc1), which removes the select between the two
candidate orders in front of the minimum trees. The top was laid out again
from synthesis by the flow, on commit 34ee936 in the working build folder,
with the partition's layout unchanged. A change in metal only was not tried:
the select feeds 16 tree inputs of 11 bits, far beyond what the top's spare
groups hold.

Cause and fix
-------------

Synthesis gave 23,899 cells in place of 24,283, and the band, derived from
the synthesized area, came out 90 rows tall in place of 91. The layout met
setup with 0.595 ns grounded after routing, but the list of ends with
switching windows named 15 setup ends below zero, and the repair stage
stopped on them::

   window ends: grounded setup 0.595 hold -0.006, windows setup -0.165 hold -0.028,
     doubled couplings setup -0.393, 56 ends named

Fourteen are bits of the lateral stage's east smoothing register, the
fifteenth ``u_strip0/cfg_data[35]``. Their paths run 6 ns from
``u_lateral.timing_late`` through long band wires and fan-out trees of
``buf_1`` and ``inv_1`` cells, and windows slow them by up to 0.93 ns
(0.768 ns grounded, -0.165 ns with windows at
``u_lateral.u_east.smooth[17]``). The 1.5 layout met the same check with
0.291 ns to spare, so no stage had been written to mend it.

The repair stage now sizes cells with windows on, to 0.1 ns
(``window_setup_aim`` in the top's settings), before the sizing for doubled
couplings and the hold cells, and stops if a named end stays below zero. A
trial of the sizing alone on the routed database sized 13 cells and took the
worst end to +0.060 ns. In the flow the named ends came to +0.116 ns and
more, and 46 cells were sized for both aims.

Result
------

======================================== ================ ================
Figure                                   Release 1.5      tie-1
======================================== ================ ================
top cells, synthesis                     24,283           23,899
band rows, die                           91, 6.313 mm2    90, 6.286 mm2
global route overflow                    5 tracks         4 tracks
top cells, final                         34,252           33,887
cells sized after routing                18               46
hold cells added after routing           25               21
setup, grounded, slow                    +0.676 ns        +0.595 ns
setup with windows, slow                 +0.291 ns        +0.169 ns
hold with windows, fast                  +0.026 ns        +0.010 ns
reference setup, doubled couplings       +0.157 ns        +0.074 ns
routed wire length (sign-off)            3.041 m          3.216 m
power, workload                          160.8 mW         161.4 mW
======================================== ================ ================

The timing with windows is the crosstalk step's on sign-off's parasitics,
from run signoff-20 on a clean checkout of commit 4afa9a8, whose layouts are
byte for byte the working build's (top GDS ``c07513e6...``, partition
``e891dc4d...`` as in 1.5). Sign-off's figures are those of signoff-20.

The routed wire length rose 5.8%, past the 2% that sign-off's record check
allows, so signoff-20's top failed that check alone. The timing repair
after the tree put in more buffers and fewer resized gates than in 1.5
(10,020 buffers against 7,456), and the band is one row shorter. The
record was written again on these layouts in run signoff-21.

Not run: the ten placement seeds of the overflow study were not run again
on this RTL. The windows sizing was not tried at the partition, whose list
names no setup end.
