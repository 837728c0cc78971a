Strip partition, first placement (strip-p2)
===========================================

This run took ``rpo_strip`` from the RTL through the floorplan, the power
grid, the scan swap, global placement, the scan stitch and detailed placement,
and then ran a global route to judge the channels and side gaps beside the
bank column. You can repeat it with ``make ci-flow equiv-strip strip-groute
strip-views strip-pictures strip-early``. The RTL and the constraints were the
working copies of 22 December, on top of commit 324b5f8. Its row in
``runs.csv`` was written by ``make strip-record``, from the stage reports.
Nothing was routed in detail, so the DRC column reads "not run".

Results
-------

Timing is at the slow corner (1.08 V, 125 C) with 5% derates, 0.22 ns setup
and 0.05 ns hold uncertainty, and an ideal clock, because no clock tree is
built yet.

=============================== ================= ================= =================
Figure                          strip-p1          strip-p2          strip-p3
=============================== ================= ================= =================
Synthesized cells (logic only)  25,259 (22,996)   24,778 (23,341)   24,659 (22,967)
Registers                       3,371             3,659             3,589
Synthesized cell area           370,526 um2       375,842 um2       373,206 um2
Outline                         890.88 x 1,735.02 890.88 x 1,753.92 890.88 x 1,746.36
Utilization, detailed placement 53.18%            53.45%            53.35%
Cells, detailed placement       28,490            28,111            27,977
Setup WNS, global route         +0.896 ns         +0.936 ns         +0.968 ns
Setup TNS                       0                 0                 0
Hold WNS                        -0.720 ns         -0.702 ns         -0.731 ns
Global route overflow           0                 0                 0
Scan chains (flops)             842 to 843        914 to 915        897 to 898
=============================== ================= ================= =================

Runs strip-p1 and strip-p3 used the same flow on earlier and later RTL, and
decided nothing new. Outlines are in um.

The outline follows from the synthesized area. The width is the bank width
plus two side gaps of 53 um, and the height brings the cells (with the scan
swap's 53,111 um2 added) and the four banks to 52% of the core. In strip-p2
the partition is 9% taller than the first estimate of 1,610 um, because the
synthesized netlist holds about 24,800 cells against the 17,000 planned.

Channels and side gaps
----------------------

The global route left no overflow on any layer in any of the three runs,
which answers the question of the 60 um channels and the 53 um side gaps.
These lines are from strip-p3::

   Metal2          290662         35698           12.28%             0 /  0 /  0
   Metal4          289290         65618           22.68%             0 /  0 /  0
   Total          1425008        211757           14.86%             0 /  0 /  0
   Tightest area (43.2, 1065.6) (72.0, 1094.4) um: 101% of what detailed routing can fill

In strip-p1 the tightest spot (110%) lay in the west side gap beside the
south-west corner of bank 0, where the upper banks' traffic meets bank 0's own
pins. In strip-p2 it moved into the logic at 101%, and in strip-p3 it was
back beside bank 0 at 101%. The interface registers of banks 1 to 3 were
placed in the channel below each bank, as planned.

Kit views
---------

The first early sign-off of a placed layout stopped on every check:

::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The layout had been made with the kit's own technology LEF, whose via rule
``viaTop1Array`` is missing from the flow platform's copy that sign-off reads.
The flow now reads the platform's LEF and Liberty files for cells and banks.

======================= ================================ =====================
Early sign-off check    Kit LEF                          Platform LEF
======================= ================================ =====================
sdc                     error, DEF not read              pass, 20 of 20
constrained             error, DEF not read              pass, 19 of 19
exceptions              error, DEF not read              pass, 3 of 3
======================= ================================ =====================

Equivalence
-----------

The stitched netlist and the netlist after detailed placement were both
proved equal to the RTL, with ``scan_en`` held at 0 and the scan outputs
removed. The proof leaves out its rule on glitches at clocks and resets (see
*Tools*, section *Notes*), because the kit has no plain flop with a set pin.
The 206 registers that reset to 1 are clear flops that hold the complement,
and that rule stopped the proof at the first of them. Glitches on clocks and
resets are therefore not judged by this proof. A netlist with one NAND gate
turned into a NOR was found not equal, as it must be.

Open items
----------

- Hold fails at 275 endpoints in strip-p2 and 271 in strip-p3, all of them
  bank inputs (``A_DIN``, ``A_ADDR``, ``A_MEN``, ``A_WEN``, ``A_REN``). The bank's hold time at the slow corner is
  0.956 ns against an ideal clock. No hold repair was run, because that waits
  for the clock tree.
- The banks' ``A_DOUT`` pins carry a capacitance limit of 6.4e-14 pF in the
  platform's Liberty, which no load meets, so 244 pins stay over it after
  repair in both runs. These pins need an entry of their own before sign-off.
- In strip-p2 the worst setup end was a reset recovery:
  ``u_reset.held_reset`` reaches the bank 3 interface registers through 29
  buffers (+0.584 ns at detailed placement, +1.240 ns in strip-p3). The worst
  logic path runs from ``u_config.active[2]`` through 3.3 ns of fan-out
  buffers (strip-p2) into ``u_down.u_step.side`` (+0.930 ns in strip-p2, +0.959 ns in
  strip-p3). No timing repair beyond slew, load and fan-out was run.
- The timing views are of the placed partition with an ideal clock. The clock
  pin shows the whole unbuffered clock net (4.93 pF in strip-p3) and no
  insertion delay, so the top must not budget its skew by them.
- Clock tree, routing, DRC, antenna, IR drop and the shift mode were not run.
