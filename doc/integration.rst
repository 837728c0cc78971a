Serandite-RPO integration guide
===============================

Serandite-RPO is delivered to chip integration as one hard block,
``rpo_top``, on IHP SG13G2. It runs from one clock, ``clk``, at 135 MHz in
functional mode and 25 MHz in scan shift. Inside it are four instances of the
hardened partition ``rpo_strip`` and 18 SRAMs, all of which you receive
already merged into the block's GDS. This guide tells you how to place,
supply, clock, reset, constrain and test the block. What the ports carry is
in *Serandite-RPO interface*.

This guide describes release 1.3. It keeps release 1.2's partition byte for
byte and its top RTL, and lays out the top anew. The top places a diode
only on a net that needs one, repairs hold against the partition's own
figures and ties the reset pins of its registers without a reset in groups,
on a die grown by whole rows to what its band needs. The top's own flow
still places a buffer beside every input pin (section *Pins*). The release
run is signoff-10, in which ``make signoff`` builds both levels on commit
d33ef99 in a clean clone, signs them off, runs every own check and assembles
and checks the hand-off from the final top (*Serandite-RPO release notes*,
section *Release 1.3*). It rebuilds the same layouts as run signoff-9, and
the figures on this page come from signoff-9 unless another run is named. A
figure marked *estimate* rests on the block's abstract timing views and not
on its layout. The corners are those of sign-off:

============ ===================== ==============================
Corner       Cells and parasitics  SRAM models
============ ===================== ==============================
slow         ``slow_1p08V_125C``   ``slow_1p08V_125C``
typ          ``typ_1p20V_25C``     ``typ_1p20V_25C``
fast         ``fast_1p32V_m40C``   ``fast_1p32V_m55C``
============ ===================== ==============================

Note that the kit characterizes its SRAMs for the fast corner at -55 °C,
against -40 °C for the cells.

Outline and orientation
-----------------------

The block is 3,470.04 x 1,735.02 um (LEF ``CLASS BLOCK``, origin at its
lower left corner), against 3,477.60 x 1,738.80 um in 1.2. As drawn (R0),
the four partitions, each 836.64 x 1,402.38 um with its south edge at y =
321.30 um, stand side by side across the northern part. The block's own
logic fills a band along the south edge, with the two store SRAMs in the
east half of the band. Only R0 was timed and checked, and the figures below
hold for it.

Releases 1.2 and 1.3 have no ECO. Release 1.1's block was the routed
layout of release 1.0 with ECO 1, which placed 36 buffers beside its
heaviest inputs. In 1.3 the top is placed and routed anew around 1.2's
partition, so the outline, the pins on the east and south edges, the band's
vertical straps and the clock tree have moved. Release 1.2's layout is
rebuilt from commit f597dc2, and release 1.1's layout and its ECO from
commit 93efee3 (*Serandite-RPO release notes*, sections *Release 1.2* and
*Release 1.1*).

The LEF obstructs every metal layer from Metal1 to TopMetal2 over the whole
outline. No wire of yours may cross the block, and you connect to it only
at its pins.

Pins
----

Every signal pin is on the west, east or south edge. The north edge has
none. The LEF gives the place of each pin, and the spans below run from the
centre of the first pin to that of the last.

====== ======== ==================== =============================================
Edge   Layer    Span                 Ports
====== ======== ==================== =============================================
west   Metal3   y = 242.34-303.66 um ``disp_data[47:0]``, ``disp_valid``,
                                     ``disp_sof``, ``disp_eol``, ``disp_cfg``,
                                     ``scan_en``, ``test_mode``, ``scan_in[19:0]``
east   Metal3   y = 160.86-244.86 um ``prof_data[63:0]``, ``prof_row[7:0]``,
                                     ``prof_valid``, ``prof_last``,
                                     ``prof_ready`` (input), ``stat_busy``,
                                     ``stat_done``, ``stat_error[3:0]``,
                                     ``scan_out[19:0]``
south  Metal4   x = 1,675.68 um      ``rst_n``
south  Metal4   x = 1,794.72 um      ``clk``
====== ======== ==================== =============================================

The side pins are 0.72 x 0.20 um and the south pins 0.20 x 0.72 um. The scan
ports lie among the others, each with a register of its own chain beside it.

Every input other than ``clk`` presents at most 20 fF at the slow corner.
Each drives one ``sg13g2_buf_4`` within 27 um of its pin, which the top's
flow places at detailed placement and holds against repair, and the buffer
drives the wire into the band (*Serandite-RPO top-level floorplan*, section
*Input registers and port buffers*). On sign-off's parasitics at the slow
corner the 76 inputs present 5.04 to 9.61 fF, the largest on
``disp_data[46]``, against 5.11 to 9.05 fF in 1.2 and 3.28 to 18.13 fF in
1.1. The timing views give 5.0 to 9.6 fF at slow and 5.2 to 8.8 fF at fast,
where 1.2's gave 5.1 to 9.0 and 5.3 to 8.4 fF. In release 1.0, 26 inputs
presented over 0.2 pF, up to 0.447 pF on ``disp_data[9]``. Sign-off assumes
``sg13g2_buf_4`` on every input and ``sg13g2_buf_8`` on ``clk``, and a load
of 20 fF on every output. Drive the inputs at least that strongly.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal2: horizontal straps 10 um wide that
run across the whole width of the block, from x = 0 to 3,470.04 um. Each net
has a strap every 90 um, and the two nets alternate 45 um apart:

====== ======= ============================ ============================
Net    Straps  First                        Last
====== ======= ============================ ============================
VSS    19      y = 28.84-38.84 um           y = 1,648.84-1,658.84 um
VDD    19      y = 73.84-83.84 um           y = 1,693.84-1,703.84 um
====== ======= ============================ ============================

Release 1.1 had a twentieth ``VSS`` strap at the north edge of its taller
die. Connect every strap at both the west and the east edge with TopMetal2
of your grid. Inside the block the straps feed the partitions' own supply
pins and the band's vertical TopMetal1 straps, which are 5 um wide with one
``VDD`` and ``VSS`` pair every 285.6 um, as in 1.2 (``VDD`` centred at x =
16.60 um and every 285.6 um after it, ``VSS`` 10 um east of each). The pairs
in the three channels between the partitions run on up to the partitions'
north edge, and the westmost ``VDD`` and eastmost ``VSS`` straps run up
beside the outer partitions to the core's north edge.

With the supply held at these pins, sign-off measured a static drop of
0.444% (5.33 mV) in the top's grid and 0.079% (0.95 mV) in the partition's,
at its workload power of 161.2 mW in functional mode at the typical corner,
of which 124.3 mW are in the partitions and the store SRAMs. Release 1.2 had
0.360% (4.32 mV) in the top's grid at 161.7 mW, and release 1.1 0.275%
(3.30 mV) at 163.8 mW. The top's drop rose in 1.2 because its band straps
stand twice as far apart as in 1.1 (*Serandite-RPO top-level floorplan*,
section *Power grid*). Its rise in 1.3, at the same pitch, was not traced.
*Serandite-RPO plan*, section *Power*,
allows 1.5% for each of the two levels. Sign-off holds every strap at the
supply over its whole length, so the drop along the straps from your
connections is yours to count.

Clock
-----

``clk`` enters at the south pin. The block's own tree drives the four
partition clock pins, the top's registers and clock gates and the two store
SRAMs, and each partition drives its own registers and SRAMs. The pin
presents 0.070 pF at slow and 0.061 pF at fast (estimate), against 0.097
and 0.082 pF in 1.2.

The flat clock table times both levels cell by cell on sign-off's
parasitics. Its arrivals from the ``clk`` pin are, in ns:

============================================== =============== ===============
Point                                          slow            fast
============================================== =============== ===============
partition clock ports, first cell, early       0.642-0.722     0.293-0.347
partition clock ports, first cell, late        0.709-0.798     0.324-0.383
store SRAM clock pins, late                    1.848, 1.851    0.803, 0.806
partition SRAM clock pins, late                1.813-1.921     0.781-0.872
top flops (5,184), midway                      1.828-2.041     0.769-0.897
partition flops (2,732 each), midway           1.742-1.946     0.743-0.876
store SRAM clock pins, midway                  1.760-1.763     0.765-0.767
partition SRAM clock pins, midway              1.727-1.830     0.744-0.831
insertion, latest arrival at any sink          2.143           0.942
spread over flops and SRAM pins                0.314           0.154
============================================== =============== ===============

A midway row gives the least and the most of the sinks' arrivals taken
midway between early and late. Release 1.2 had an insertion of 2.262 ns and
a spread of 0.358 ns at slow, and 0.982 and 0.171 ns at fast.

The block's targets are 5.1 ns of insertion and 0.7 ns of spread. The mean
arrival at the top's registers, from which its port budgets count, is
1.934 ns at slow, 1.228 ns at typical and 0.830 ns at fast (2.024, 1.282
and 0.861 ns in 1.2).

If your tree balances the block's clock pin against your own registers,
take the block's insertion from its timing view, which gives the clock tree
paths from the pin. At zero input slew, for a rising edge, they are 1.670
to 1.969 ns at slow, 1.071 to 1.274 ns at typical and 0.730 to 0.878 ns at
fast (estimate).

Port timing
-----------

The block's budgets count from the mean clock arrival at its registers
(*Serandite-RPO constraints*, section *Top level*). The first figure of each
pair is the minimum delay (hold) and the second the maximum (setup):

=================================================== ============== ==============
Ports                                               Input          Output
=================================================== ============== ==============
``disp_*``, ``rst_n``, func                         0.1, 3.3 ns
``prof_ready``, func                                0.1, 4.0 ns
``prof_*`` outputs, ``stat_*``, func                               0.0, 3.7 ns
``scan_en``, ``test_mode``, ``scan_in``, func       0.1, 3.3 ns
``scan_out``, func                                                 0.0, 3.7 ns
every port, shift                                   1.0, 10.0 ns   0.0, 10.0 ns
=================================================== ============== ==============

The hand-off's SDC files give the same budgets as numbers from the clock
edge at the ``clk`` pin, one file for each mode and corner. Each input delay
is its budget plus the clock arrival at a register nearest the mean, late for
``-max`` and early for ``-min``, and each output delay is its budget minus
that arrival:

====== ============== ============== ==============================================
Corner Early arrival  Late arrival   Example, func
====== ============== ============== ==============================================
slow   1.838 ns       2.031 ns       ``disp_*`` input -max 5.331, -min 1.938 ns;
                                     outputs -max 1.669, -min -1.838 ns
typ    1.167 ns       1.290 ns       ``disp_*`` input -max 4.590, -min 1.267 ns
fast   0.789 ns       0.872 ns       ``disp_*`` input -max 4.172, -min 0.889 ns
====== ============== ============== ==============================================

If your clock reaches the block's ``clk`` pin at the same time as it reaches
the registers that launch and capture these ports, the files apply as they
stand. If not, add the difference to the delays.

With these budgets, the block's own side of its ports had this worst slack
in sign-off of run signoff-9, in func mode:

====== ========================= ============================ =========================
Corner Input setup               Input hold                   Output setup, hold
====== ========================= ============================ =========================
slow   0.948 ns (``prof_ready``) 0.229 ns (``scan_in[2]``)    1.341 ns, 0.614 ns
typ    1.808 ns (``prof_ready``) 0.177 ns (``scan_in[1]``)    2.247 ns, 0.362 ns
fast   2.285 ns (``prof_ready``) 0.139 ns (``scan_in[1]``)    2.761 ns, 0.224 ns
====== ========================= ============================ =========================

Release 1.2 had 0.798 ns of input setup slack at slow and 0.138 ns of input
hold slack at fast, and release 1.1 0.280 and 0.098 ns.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and it is timed as a data
input with the budgets above. Drive it from a register on ``clk``. The block
registers it once and passes it down pipelines of up to 4 stages. Hold it low
for at least 8 consecutive rising edges of ``clk``. A beat in the first cycle
in which ``rst_n`` is sampled high is accepted. *Serandite-RPO interface*,
section *Reset*, gives what a reset clears.

Test mode and scan
------------------

In functional operation ``scan_en`` and ``test_mode`` are low. In scan shift
both are high and ``clk`` runs at 25 MHz. With ``test_mode`` high the reset
pipeline is bypassed and every register's reset pin is held inactive, so the
chains shift without being reset, and the reset registers hold scan data.
After ``test_mode`` falls, hold ``rst_n`` low for the minimum reset before
functional use. The clock gates take their test enable from ``scan_en``.

The block has 20 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 15 pass through the partitions, strip s holding
chains 4s to 4s + 3, and chains 16 to 19 run through the top only. Every
chain starts and ends at a top register beside its port. The hand-off's
``rpo_top.chains.rpt`` lists the top's registers of every chain in order
from ``scan_in`` to ``scan_out``, with the partition chain that it passes
through, and ``rpo_strip.chains.rpt`` lists the registers of the
partition's four chains. The shift test traced them on the signed-off
netlists and shifted every bit through every chain with no wrong bit:

============== ============== ================ ============
Chains         Top flops      Partition flops  Length
============== ============== ================ ============
0 to 11        123            683              806
12 to 15       122            683              805
16 to 19       805            none             805
============== ============== ================ ============

The chains hold 16,112 flops, and a pattern takes 806 shift cycles, as in
1.2, where 1.1 took 857.

The constraints cover functional operation (``func``) and shift
(``shift``). Capture with ``test_mode`` high and ``scan_en`` low is timed by
neither, and neither times the change of ``scan_en`` between shift and
capture.

Hand-off files
--------------

``make handoff HANDOFF_RUN=name`` writes the hand-off of release 1.3 into
``build/handoff``, from the final top, and ``make signoff`` passes the
run's name on. Its ``manifest.csv`` lists every file with its level, kind,
corner and mode, the step and sign-off run that made it, the file's date,
the release and the run that made the release, the commit of the tree that
assembled the hand-off and the file's SHA-256. The top's files come from
its final layout and its sign-off (``rpo_top-final``), and the partition's
from the partition and its own sign-off. In run signoff-9 the hand-off held
35 files with the names of 1.2's, each naming release 1.3 and run
signoff-9. The release run, signoff-10, writes its own name and commit into
its manifest.

============================================ ================ ===========================================
File                                         Corner, mode     Use
============================================ ================ ===========================================
``rpo_top.gds``                              all              layout, partitions and SRAMs merged in
``rpo_top.lef``                              all              abstract: pins, supply pins, obstructions
``rpo_top_slow.lib``, ``_typ``, ``_fast``    one each, func   timing views, each written alone at its
                                                              corner and without input drivers
``rpo_top.func.slow.sdc`` and the other five one each         standalone constraints, no file sourced
``rpo_top.v``, ``rpo_top.pg.v``              all              netlists without fill, the second with
                                                              supply pins; names match the SPEF
``rpo_top_slow_1p08V_125C.spef`` and two     one each         sign-off's extracted parasitics
``clock_slow.rpt``, ``clock_fast.rpt``       slow, fast; func flat clock table
``rpo_top.chains.rpt``                       shift            scan chains of the top, naming the
                                                              partition chains
``rpo_strip.chains.rpt``                     shift            the partition's four chains
``rpo_strip.*`` (GDS, LEF, .v, .lib, .spef)  as for the top   the partition, for hierarchical checks
``rpo_strip.budgets.tcl``                    func, shift      the partition's port budgets by pin group
                                                              (3.7 ns on every group), for a flow that
                                                              rebuilds the top
``budget/ideal/``, ``budget/built/``         slow, fast; func budget views of the partition that the
                                                              top's flow times against, before and
                                                              after the top's clock tree
============================================ ================ ===========================================

The partition's timing views and budget views matter only if you rebuild or
re-time the top at its own level. For the chip, ``rpo_top``'s files are
enough.

Antennas at the partition pins
------------------------------

The merged GDS has each partition's own wires, so its nets are checked whole
where you run the kit's antenna deck on ``rpo_top.gds``. The rest of this
section matters if you route to the partition pins yourself, that is, if you
rebuild the top from ``rpo_strip.lef``.

Since release 1.3 the top places no blanket diode at the partition boundary.
Its antenna repair works from the figures in the partition's abstract, and
puts a diode only on a net over the ratio. Each partition input that reaches
a gate carries its gate area (``ANTENNAGATEAREA``) with the partition's own
metal on the path to it (``ANTENNAPARTIALMETALAREA``), and each output its
diffusion (``ANTENNADIFFAREA``). The 13 inputs ``cfg_data[39:36]``,
``pix_data[2:0]``, ``pix_prior[2:0]`` and ``upr_prior[2:0]`` carry no gate
area, because the partition leaves them unread, so a router counts no gate
on them.

Before you sign off a top of your own, you must check two things:

- Your router's antenna check reads the abstract's figures. A check that
  ignores ``ANTENNAGATEAREA`` on a macro pin passes every net into a
  partition.
- The kit's deck counts any diffusion on a net as a diode, also a driver that
  joins the gate only through a higher metal, so it can pass a partition
  input on a long top wire. Run the stricter copy of the deck on the merged
  GDS (``make top-antenna-strict``). ``make antenna-partition-fails`` shows
  it marking a partition input on 600 um of Metal5 with no diode, which the
  kit's deck passes, and passing the same input once a diode stands at the
  pin.

In run signoff-9 the top held 42 diodes against 960 in release 1.2, and
sign-off's antenna check and the stricter deck found no marker.

Metal fill and density
----------------------

The flow on main fills both levels, and a block built by it comes filled.
The partition fills Metal1 to TopMetal1 within its outline, and the top
fills Metal1 to TopMetal1 in its band, channels and edges and TopMetal2 over
the whole block. The fill is floating, is drawn on datatype 22 in each
level's top cell, and is part of the routed database, so that it is streamed
with the wires. The top also draws Activ fill (datatype 22) where no cell,
partition or SRAM lies, because the cells alone give 32.53% Activ against
the kit's 35%. GatPoly is not filled.

Global density of each layer, in percent of the outline (run record *Metal
fill, Activ fill and density of both levels (fill-2)*, on release 1.3's
routes):

========== ========== ========== ==========
Layer      Limits     Partition  Block
========== ========== ========== ==========
Activ      35 to 55   33.46      35.29
GatPoly    15 min     25.18      23.31
Metal1     35 to 60   43.56      43.20
Metal2     35 to 60   38.72      37.33
Metal3     35 to 60   38.86      38.03
Metal4     35 to 60   45.53      44.44
Metal5     35 to 60   51.35      49.38
TopMetal1  25 to 70   42.36      41.12
TopMetal2  25 to 70   none       47.21
========== ========== ========== ==========

The partition owns Metal1 to TopMetal1 inside its outline, and its Activ and
GatPoly are its cells'. Its Activ is under 35% on its own and is met only
in the block, which is where the kit's density rules are judged. The
block's 800 um windows lie between 28.11% (Metal2) and 56.35% (Metal5) on
the metal layers, within 25 to 75%.

Keep every shape of yours off the block's outline, fill included, on every
layer from Activ to TopMetal2. The block's metal fill stays 0.6 um from its
edge on Metal1 to Metal5 and 4.9 um on TopMetal1 and TopMetal2, and its
Activ fill 2 um, so your fill must keep the kit's fill spacing from the
outline itself. Count the block at the figures above in your chip's density.

Sign-off's extraction does not read the fill. With every fill shape joined
to VSS instead, which bounds its load, the block's flat setup
slack at the slow corner falls from +0.774 to +0.617 ns, flat hold stays met
(+0.078 ns at the fast corner), and the clock's insertion rises from 2.143 to
2.254 ns and its skew from 0.314 to 0.331 ns (fill-2).

What was checked
----------------

``make handoff`` fails if any input is missing, if a view fails to be
written, or if a file does not pass its check:

- every GDS and partition view is the file that sign-off passed, by its
  SHA-256 in sign-off's record, the top's DEF is the one that its sign-off
  read, and the partition's and the top's sign-off gave PASS;
- the LEF of each level has the same signal pins and directions as its three
  timing views, ``VDD`` and ``VSS`` pins on its top layer and obstructions on
  every metal layer;
- each SDC reads no other file and sets clocks, uncertainty, derates, case
  analysis and port delays as numbers;
- the partition's budgets in its SDC equal those in the top's settings;
- the flat clock table meets both its limits at both corners.

``make handoff-check`` then timed the block with the hand-off's SDC files.
In run signoff-9, on the signed-off layout with its parasitics, every port
gave sign-off's slack within 1 ps in both modes at all three corners.
Through ``rpo_top.lef`` and the timing views alone, as you would load them,
the block's worst boundary slack came within 11 ps of sign-off's at every
corner (estimate), in func mode:

====== ============================== ==============================
Corner Setup, views against sign-off  Hold, views against sign-off
====== ============================== ==============================
slow   0.958 against 0.948 ns         0.218 against 0.229 ns
typ    1.817 against 1.808 ns         0.167 against 0.177 ns
fast   2.292 against 2.285 ns         0.132 against 0.139 ns
====== ============================== ==============================

The worst setup is at ``prof_ready`` in both at every corner, and the worst
hold at a ``scan_in`` port. ``make handoff-ports`` compares every port
alone, setup and hold, at the three corners. In run signoff-9 none of the
174 differs from sign-off by more than 20 ps at slow, typical or fast, and
the largest difference is 14 ps (``prof_data[24]``, setup at slow). Release
1.0's views, checked the same way, had 26 ports beyond 20 ps at slow (setup
and hold) and 25 and 22 at fast, up to 0.178 ns on ``disp_data[9]``,
because they held each long input wire as a lumped load on your driver.
``make handoff-fails`` showed that these checks refuse a bad input.

The kit's extra DRC rules at the top run on their own
(``signoff/rpo_top.extra.toml``, ``--only drc``). On run signoff-9's top
GDS, which signoff-10 rebuilds, they passed with 862 rules and no marker,
with the partitions and the kit's SRAMs as black boxes. In run signoff-9 a
stricter copy of the kit's antenna deck found no marker in the top's merged
GDS.

What was not checked
--------------------

- The shift mode through the timing views, which are written in func.
- The LEF against the GDS, and the abstract in a chip-level placement and
  routing.
- The power and leakage data of the timing views.
- Capture in test mode, which neither SDC times.
- The flat clock table at the typical corner, which was not made.
- Crosstalk through the floating fill, which no extractor on the machine
  reads, and the kit's extra DRC rules on the Activ fill (its width and
  spacing, which the fill script checks itself). The crosstalk margin that
  the block's pins take from outside wires was not measured.
- Inside the kit's SRAMs, which every deck takes as a black box. The top's
  extra rules took the partitions as black boxes too, and the partition's
  own sign-off ran them inside it.
