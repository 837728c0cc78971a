ECO 1 on the routed top (eco1-1)
================================

Run eco1-1 applied ECO 1 (``eco/eco1.tcl``) to the top's routed release 1.0
database in the working build folder, on commits 696fb62 and e65149d, and
ran the ECO's sign-off and the project's checks on the changed layout. The
1.0 databases were first rebuilt by make from the committed files: the GDS
of both levels came out byte for byte equal to signoff-3's (SHA-256
``dea634bd...`` for the partition, ``d0885e56...`` for the top).

Cause and fix
-------------

The front end's input registers sit near the middle of the band, about
1.3 mm east of their pins, so 27 inputs presented 0.18 to 0.45 pF to the
matcher's driver, and the top's timing views, which lump a port's wire on
the driver, differed from sign-off by up to 0.178 ns. The ECO put one buffer
beside each input above 20 fF at the slow corner and rerouted only the two
nets of each port.

====================================== ================== ==================
Figure                                 Release 1.0        ECO 1
====================================== ================== ==================
inputs above 20 fF, slow               36                 0
largest input capacitance, slow        447.3 fF           18.1 fF
                                       (``disp_data[9]``) (``disp_data[0]``)
``disp_data[9]``, ``disp_valid``,      447.3, 355.4,      11.4, 15.0,
``test_mode``, slow                    385.3 fF           15.4 fF
ports beyond 20 ps through the views,  26, 26              0, 0
slow setup, hold
the same at typical, fast              26/25, 25/22        0/0, 0/0
largest view difference, slow setup    -0.178 ns          +0.008 ns
setup, hold slack (sign-off)           +0.250, +0.021 ns  +0.248, +0.021 ns
====================================== ================== ==================

The buffers are 35 ``sg13g2_buf_4`` and one ``sg13g2_buf_2``, 24 to 72 um
from their pins, on 37 fill cells of their width. The router left no
violation and no antenna violation, so no bridge, diode or new fill cell was
needed. Sign-off's frozen figures: cells_added 36, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 97 (the 72 nets of the ports
and 25 neighbours that the router touched).

Sign-off and checks
-------------------

``signoff run signoff/rpo_top.eco1.toml --record``: SIGNOFF PASS
``rpo_top-eco1``, 31 checks passed, rebuilt and faults not applicable. The
first run failed only ``record``, because ``runs/signoff.csv`` had no row for
the new name; the second run wrote it.

These own checks passed on the ECO layout: the ECO's targets (``eco-check``,
and ``eco-check-fails`` refusing the 1.0 layout and a record with a wrong
count), flat timing in both modes at both corners and the clock table
(insertion 2.055 ns, skew 0.454 ns at slow), hold-buffer share 1.16%,
partition budgets, channels, chains (20 of 857), scan shift through all 20
chains, four-state and the whole-hierarchy simulation (10 of 10 runs), and
the hand-off 1.1 with ``handoff-check``, ``handoff-fails``,
``handoff-ports`` and ``handoff-ports-fails``. ``eco-check-fails`` first
stopped on a parse error of its own bad record, fixed in e65149d.

Not run here: a ``make signoff`` from a clean checkout on the ECO commits,
with the lock check; the kit's extra DRC rules on the ECO layout.
