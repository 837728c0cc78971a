Serandite-RPO integration guide
===============================

Serandite-RPO is delivered to chip integration as one hard block,
``rpo_top``, on IHP SG13G2. It runs from one clock, ``clk``, at 135 MHz in
functional mode and 25 MHz in scan shift. Inside it are four instances of the
hardened partition ``rpo_strip`` and 18 SRAMs, all of which you receive
already merged into the block's GDS. This guide tells you how to place,
supply, clock, reset, constrain and test the block. What the ports carry is
in *Serandite-RPO interface*.

This guide describes release 1.6, commit fed38bf. The release mends one
fault of 1.5, in which only a strip-row without votes gave its tie to the
candidate nearest ``floor(W / 2)``. Every strip-row's tie now goes to that
candidate, the lower of two equally near, so that a row whose totals are
level, with votes or without, keeps its prior (``rpo_subbin``,
*Serandite-RPO plan*, section *Disparity and confidence*). Only the top's
RTL changes. Release 1.6 keeps 1.5's constraints, the partition's RTL and
layout, and the spare cells in both levels, so that a later change can be
made in metal only (section *Spare cells*). It also keeps 1.5's other mends:
a clear of ``stat_error`` takes the framing flag of the beat just before the
clearing packet's last word, so bits 0 and 1 follow the stream
(*Serandite-RPO interface*, section *Status*), and the top delivers every
partition input at least 0.1 ns after the partition's mean clock arrival in
all four placements (section *Hand-off files*). The top was laid out again,
and its repair after routing now also sizes up the cells of setup ends that
switching windows take below zero. Its synthesized cells shrank a little, so
the band takes one row fewer, the die shrinks to 3,545.64 x 1,772.82 um, and
the partitions, pins and supply pins move. The release run is signoff-22, in
which ``make signoff HANDOFF_RUN=signoff-22`` builds both levels on commit
fed38bf in a clean clone with an empty build folder, signs them off, runs
every own check and assembles and checks hand-off 1.6 (*Serandite-RPO
release notes*, section *Release 1.6*). Its layouts are byte for byte those
of run signoff-21, a ``make top-signoff RECORD=1`` that wrote sign-off's
figures (run record *Release 1.6 runs (signoff-20 to signoff-22)*). The
figures on this page come from the layouts of signoff-21 and signoff-22,
with sign-off's figures as signoff-21 recorded them, unless another run or
release is named. A figure marked *estimate* rests on the block's abstract
timing views and not on its layout. The corners are those of sign-off:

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

The block is 3,545.64 x 1,772.82 um (6.286 mm2, LEF ``CLASS BLOCK``, origin
at its lower left corner), against 3,553.20 x 1,776.60 um in 1.5 and
3,470.04 x 1,735.02 um in 1.3 and 1.4. As drawn (R0), the four partitions,
each 836.64 x 1,402.38 um with its south edge at y = 359.10 um, stand side
by side across the northern part, their west edges at x = 69.12, 925.92,
1,782.72 and 2,639.52 um. The block's own logic fills a band along the south
edge, from y = 11.34 to 351.54 um, with
the two store SRAMs in the east half of the band. Only R0 was timed and
checked, and the figures below hold for it.

Releases 1.2 to 1.6 have no ECO. Release 1.1's block was the routed
layout of release 1.0 with ECO 1, which placed 36 buffers beside its
heaviest inputs. In 1.3 the top was placed and routed anew around 1.2's
partition, so the outline, the pins on the east and south edges, the band's
vertical straps and the clock tree moved. In 1.4 both levels were laid out
again on 1.3's floorplan. In 1.5 the band takes 91 rows in place of 80, so
the outline, the pins, the supply pins and the band's straps move, and the
cells, wires and clock tree of both levels change. In 1.6 the band takes 90
rows, so the outline, the pins, the supply pins and the band's straps move
again, and the top's cells, wires and clock tree change, while the
partition keeps 1.5's layout. Release 1.5's layout is rebuilt from commit
344d28e, release 1.4's from commit 4aabb54, release 1.3's from commit
d33ef99, release 1.2's from commit f597dc2, and release 1.1's layout and
its ECO from commit 93efee3 (*Serandite-RPO release notes*, sections
*Release 1.5* to *Release 1.1*).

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
west   Metal3   y = 280.14-341.46 um ``disp_data[47:0]``, ``disp_valid``,
                                     ``disp_sof``, ``disp_eol``, ``disp_cfg``,
                                     ``scan_en``, ``test_mode``, ``scan_in[19:0]``
east   Metal3   y = 179.34-263.34 um ``prof_data[63:0]``, ``prof_row[7:0]``,
                                     ``prof_valid``, ``prof_last``,
                                     ``prof_ready`` (input), ``stat_busy``,
                                     ``stat_done``, ``stat_error[3:0]``,
                                     ``scan_out[19:0]``
south  Metal4   x = 1,832.16 um      ``clk``
south  Metal4   x = 1,713.12 um      ``rst_n``
====== ======== ==================== =============================================

The side pins are 0.72 x 0.20 um and the south pins 0.20 x 0.72 um. The scan
ports lie among the others, each with a register of its own chain beside it.
Note that ``rst_n`` now stands 119.04 um west of ``clk``, as in 1.4, where
1.5 put it 0.96 um east of it.

Every input other than ``clk`` presents at most 20 fF at the slow corner.
Each drives one ``sg13g2_buf_4`` centred beside its pin, at most 25.3 um
from it (``disp_data[3]``), which the top's flow places at detailed
placement and holds against repair, and the buffer drives the wire into the
band (*Serandite-RPO top-level floorplan*, section *Input registers and port
buffers*). On sign-off's parasitics at the slow corner the 76 inputs present
5.04 to 8.97 fF, the largest on ``disp_data[3]`` (``make top-inputs``),
against 5.04 to 8.76 fF in 1.5, 5.05 to 9.14 fF in 1.4, 5.04 to 9.61 fF in
1.3 and 3.28 to 18.13 fF in 1.1. The timing views give 5.0 to 9.0 fF at slow
and 5.2 to 8.3 fF at fast, where 1.5's gave 5.0 to 8.8 and 5.2 to 8.1 fF.
In release 1.0, 26 inputs presented over 0.2 pF, up to 0.447 pF on
``disp_data[9]``. Sign-off assumes ``sg13g2_buf_4`` on every input and
``sg13g2_buf_8`` on ``clk``, and a load of 20 fF on every output.
Drive the inputs at least that strongly.

Supply
------

``VDD`` and ``VSS`` are pins on TopMetal2: horizontal straps 10 um wide that
run across the whole width of the block, from x = 0 to 3,545.64 um. Each net
has a strap every 90 um, and the two nets alternate 45 um apart:

====== ======= ============================ ============================
Net    Straps  First                        Last
====== ======= ============================ ============================
VSS    20      y = 28.84-38.84 um           y = 1,738.84-1,748.84 um
VDD    19      y = 73.84-83.84 um           y = 1,693.84-1,703.84 um
====== ======= ============================ ============================

The taller dies of 1.5 and 1.6 have a twentieth ``VSS`` strap at their north
edge, as 1.1's had. Connect every strap at both the west and the east edge
with TopMetal2 of your grid. Inside the block the straps feed the
partitions' own supply pins and the band's vertical TopMetal1 straps, which
are 5 um wide with one ``VDD`` and ``VSS`` pair every 285.6 um, as in 1.2
(``VDD`` centred at x = 54.04 um and every 285.6 um after it, ``VSS`` 10 um
east of each). The pairs in the three channels between the partitions run on
up to the partitions' north edge, and the westmost ``VDD`` and eastmost
``VSS`` straps run up beside the outer partitions to the core's north edge.
As in 1.4, every other via stack from these straps down to the rails is left
out in the band's upper rows where the lateral stage's buses cross them,
from x = 898 to 2,068 um in 1.6, so a rail there is fed every 571.2 um
instead of every 285.6 um. The grid stage held 98 stacks and left no rail
without a via to a strap.

With the supply held at these pins, sign-off measured a static drop of
0.843% (10.11 mV) in the top's grid and 0.063% (0.76 mV) in the partition's,
at its workload power of 161.3 mW in functional mode at the typical corner,
of which 123.2 mW are in the partitions and the store SRAMs:

======== ================= ========== ===========================
Release  Top's static drop Power      Top's grid
======== ================= ========== ===========================
1.1      0.275%, 3.30 mV   163.8 mW   straps every 142.8 um
1.2      0.360%, 4.32 mV   161.7 mW   straps every 285.6 um
1.3      0.444%, 5.33 mV   161.2 mW   as 1.2
1.4      0.600%, 7.20 mV   164.0 mW   as 1.2, stacks held off
1.5      0.522%, 6.27 mV   160.8 mW   as 1.4
1.6      0.843%, 10.11 mV  161.3 mW   as 1.4
======== ================= ========== ===========================

The top's drop rose in 1.2 because its band straps stand twice as far apart
as in 1.1 (*Serandite-RPO top-level floorplan*, section *Power grid*). With
the stacks held off on 1.3's cells it was 0.507% (run record *Band grid with
held via stacks on the release layout (route-4)*), worst in the held rows at
the band's north edge. In 1.6 the worst drop, on ``VDD``, also lies in the
held rows at the band's north edge (x = 1,471 um, y = 347 um). The rises in
1.3, from 0.507% to 0.600% with 1.4's cells and from 0.522% to 0.843% in
1.6 were not traced, and neither was the fall to 0.522% in 1.5.
*Serandite-RPO plan*, section *Power*, allows 1.5% for each of the two
levels. Sign-off holds every strap at the supply over its whole length, so
the drop along the straps from your connections is yours to count.

Clock
-----

``clk`` enters at the south pin. The block's own tree drives the four
partition clock pins, the top's registers and clock gates and the two store
SRAMs, and each partition drives its own registers and SRAMs. The spare
flops (section *Spare cells*) are on no tree. The pin presents 0.076 pF at
slow and 0.065 pF at fast (estimate), against 0.039 and 0.037 pF in 1.5 and
0.053 and 0.048 pF in 1.4.

The flat clock table (``make top-clock-table``) times both levels cell by
cell on sign-off's parasitics and leaves out the 162 spare flops. Its
arrivals from the ``clk`` pin are, in ns:

============================================== =============== ===============
Point                                          slow            fast
============================================== =============== ===============
partition clock ports, first cell, early       0.841-0.872     0.388-0.410
partition clock ports, first cell, late        0.929-0.964     0.429-0.453
store SRAM clock pins, late                    1.610, 1.609    0.702, 0.702
partition SRAM clock pins, late                1.776-1.851     0.810-0.869
top flops (5,185), midway                      1.691-1.863     0.720-0.845
partition flops (2,732 each), midway           1.707-1.834     0.756-0.860
store SRAM clock pins, midway                  1.533           0.668
partition SRAM clock pins, midway              1.691-1.763     0.772-0.828
insertion, latest arrival at any sink          1.957           0.903
spread over flops and SRAM pins                0.331           0.192
============================================== =============== ===============

A midway row gives the least and the most of the sinks' arrivals taken
midway between early and late. Release 1.5 had an insertion of 1.741 ns and
a spread of 0.271 ns at slow, and 0.805 and 0.185 ns at fast, release 1.4
2.159 and 0.384 ns at slow and 0.915 and 0.160 ns at fast, and release 1.3
2.143 and 0.314 ns at slow and 0.942 and 0.154 ns at fast.

The block's targets are 5.1 ns of insertion and 0.7 ns of spread. The mean
arrival at the top's registers, from which its port budgets count, is
1.779 ns at slow, 1.135 ns at typical and 0.768 ns at fast (1.566, 0.996
and 0.667 ns in 1.5).

If your tree balances the block's clock pin against your own registers,
take the block's insertion from its timing view, which gives the clock tree
paths from the pin. At zero input slew, for a rising edge, they are 1.455
to 1.787 ns at slow, 0.937 to 1.186 ns at typical and 0.648 to 0.846 ns at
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
slow   1.690 ns       1.868 ns       ``disp_*`` input -max 5.168, -min 1.790 ns;
                                     outputs -max 1.832, -min -1.690 ns
typ    1.078 ns       1.191 ns       ``disp_*`` input -max 4.491, -min 1.178 ns
fast   0.729 ns       0.806 ns       ``disp_*`` input -max 4.106, -min 0.829 ns
====== ============== ============== ==============================================

If your clock reaches the block's ``clk`` pin at the same time as it reaches
the registers that launch and capture these ports, the files apply as they
stand. If not, add the difference to the delays.

With these budgets, the block's own side of its ports had this worst slack
in sign-off of run signoff-21, in func mode:

====== ========================= ============================ =========================
Corner Input setup               Input hold                   Output setup, hold
====== ========================= ============================ =========================
slow   0.684 ns (``prof_ready``) 0.207 ns (``scan_in[12]``)   2.424 ns, 0.474 ns
typ    1.633 ns (``prof_ready``) 0.159 ns (``scan_in[12]``)   2.859 ns, 0.267 ns
fast   2.168 ns (``prof_ready``) 0.123 ns (``scan_in[12]``)   3.099 ns, 0.153 ns
====== ========================= ============================ =========================

``scan_in[8]`` shares the worst input hold with ``scan_in[12]`` to the
picosecond at every corner. The input setup at ``prof_ready`` is the least
setup slack of any port, but not the top's worst in sign-off, which is
+0.595 ns on a path inside the block. Release 1.5 had 0.866 ns of input
setup slack at slow and 0.114 ns of input hold slack at fast, release 1.4
0.682 and 0.123 ns, release 1.3 0.948 and 0.139 ns,
release 1.2 0.798 and 0.138 ns, and release 1.1 0.280 and 0.098 ns.
Sign-off counts every coupling as grounded. Section *Couplings at the pins*
gives what is left with switching neighbours.

Couplings at the pins
---------------------

Sign-off counts every coupling capacitance as grounded. The release run
also times both levels flat with switching neighbours, using timing windows
(*Serandite-RPO constraints*, section *Timing with switching neighbours*),
and every end meets. A wire of yours beside a pin, or beside the block's
wire behind it, adds delay to the port path when it switches against it and
takes delay away when it switches with it. ``make top-crosstalk-ports``
times each port path flat with the block's own neighbours switching,
against the hand-off's SDC files of the corner, whose port delays count from
the clock edge at the ``clk`` pin as yours do. Its windowed slack is the
most delay that such a wire may add to a setup path or take from a hold
path. On the release layouts, in func mode, the worst windowed slack of each
pin group is, in ns, with the grounded slack of the same port in
parentheses:

============== ===================== ===================== =====================
Pins           Setup, slow           Hold, slow            Hold, fast
============== ===================== ===================== =====================
``disp_data``  +0.677 (+0.928)       +0.195 (+0.216)       +0.121 (+0.128)
``disp_cfg``   +1.655 (+1.789)       +0.784 (+1.330)       +0.411 (+0.553)
``disp_sof``   +1.750 (+1.854)       +0.735 (+1.294)       +0.385 (+0.528)
``disp_eol``   +1.763 (+1.865)       +0.754 (+1.292)       +0.397 (+0.533)
``disp_valid`` +1.977 (+2.119)       +0.644 (+1.064)       +0.344 (+0.456)
``prof_ready`` +0.554 (+0.684)       +0.424 (+0.530)       +0.218 (+0.249)
``rst_n``      +3.013 (+3.054)       +0.245 (+0.359)       +0.146 (+0.179)
``scan_in``    +3.197 (+3.227)       +0.195 (+0.211)       +0.120 (+0.124)
``prof_data``  +2.276 (+2.478)       +0.442 (+0.476)       +0.145 (+0.154)
``prof_row``   +2.307 (+2.512)       +0.506 (+0.595)       +0.167 (+0.191)
``prof_valid`` +2.668 (+2.757)       +0.530 (+0.595)       +0.176 (+0.194)
``prof_last``  +2.451 (+2.644)       +0.544 (+0.645)       +0.180 (+0.206)
``stat_busy``  +2.336 (+2.527)       +0.580 (+0.758)       +0.200 (+0.251)
``stat_done``  +2.233 (+2.461)       +0.617 (+0.812)       +0.215 (+0.269)
``stat_error`` +2.175 (+2.424)       +0.498 (+0.589)       +0.175 (+0.200)
``scan_out``   +2.620 (+2.726)       +0.443 (+0.474)       +0.144 (+0.153)
============== ===================== ===================== =====================

The grounded slacks agree with sign-off's (section *Port timing*), among
them +0.684 ns of setup at ``prof_ready``. Of the ports in the table, the
largest loss to the block's own neighbours is at ``disp_sof``'s hold at
slow, 0.56 ns, and the largest loss of setup is at ``disp_data[43]``,
0.25 ns, which is also the largest of any port. Over every port, hold at
slow loses up to 0.94 ns, at ``disp_data[39]``, which keeps +1.179 ns.
``scan_en`` and ``test_mode`` have no path in func mode.

The input and output delays of the hand-off's SDC files are the block's
whole budget outside its pins. The crosstalk on your side of a port, up to
its pin, must already be inside the delays that you meet, and only a
coupling onto the pin and the block's wire from it may take the margins
above. The hold margins at the fast corner, 120 ps at ``scan_in`` and 121 ps
at ``disp_data``, are the smallest. The coupling that the ``clk`` pin takes
from outside wires was not measured, so keep your aggressors away from it.
Your ``rst_n`` wire reaches its pin 119.04 um west of ``clk`` (0.96 um east
of it in 1.5), so keep the two wires apart as they approach the block.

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
netlists of the release layouts and shifted every bit through every chain
with no wrong bit:

============== ============== ================ ============
Chains         Top flops      Partition flops  Length
============== ============== ================ ============
0 to 12        123            683              806
13 to 15       122            683              805
16 to 19       805            none             805
============== ============== ================ ============

The chains hold 16,113 flops, and a pattern takes 806 shift cycles, as in
1.2 to 1.5, where 1.1 took 857. The 162 spare flops are in no chain.

The constraints cover functional operation (``func``) and shift
(``shift``). Capture with ``test_mode`` high and ``scan_en`` low is timed by
neither, and neither times the change of ``scan_en`` between shift and
capture.

Spare cells
-----------

Both levels hold spare cells for a later change in metal only. They are no
part of the function and are counted apart from its cells. Every spare
instance and every net that only spares use begins with ``spare_``. A group
holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an ``sg13g2_and2_1``,
an ``sg13g2_or2_1``, two ``sg13g2_inv_1``, an ``sg13g2_mux2_1``, an
``sg13g2_a21oi_1``, an ``sg13g2_buf_2``, an ``sg13g2_dlygate4sd3_1`` for
hold delay, an ``sg13g2_sdfrbpq_1`` and five tie cells, 210.47 um2 in two
rows 37.44 um wide.

================ =========================================== =========== ===================
Level            Grid                                        Groups      Spare and tie cells
================ =========================================== =========== ===================
``rpo_strip``    4 x 7 over the core, 207 x 199 um apart;    28 in each  504, 5,893 um2
                 points on the bank column moved into the    partition
                 channels between the banks and side gaps
``rpo_top``      25 x 2 over the band, 141 x 170 um apart;   50          900, 10,524 um2
                 column 13 of the lower row moved west and
                 columns 14 to 24 north of the store SRAMs
================ =========================================== =========== ===================

The spares and ties take 1.87% of the area of the partition's function
cells and 1.72% of the top's. On the release layouts the spare reports
(``make strip-spares`` and ``make top-spares``) find every register of the
partition within 199.8 um of a group, against a limit of 210 um, and every
register of the top within 154.4 um, against 160 um (Manhattan, cell centre
to group centre). The registers of the top's subbin stage
(``u_lateral.u_subbin``) span x = 1,648 to 2,279 um from 10% to 90% in the
final layout. Across them stand the groups of columns 12 to 15, 8 groups
with 48 two-input gates, and its confidence register ``novote_4`` lies
93 um from group 39 and 97 um from group 14. Hand-off 1.6 lists every spare
and tie cell with its cell, lower left corner and orientation in
``rpo_top.spares.txt`` and ``rpo_strip.spares.txt``.

Each spare input is tied to its gate's non-controlling value by a tie cell
of its group, on a routed wire: the inputs of ``nand2`` and ``and2`` high,
all others low, so that cutting one input from its tie makes an inverter or
a buffer of the gate. Two inputs of one cell sit on different ties, except
the flop's five. The flop's clock, reset, data, scan data and scan enable
are tied low: it is in no clock tree and no scan chain, and its output is 0.
Every spare output carries a Via1 and a Metal2 stub on a net of its own,
every tied input a Via1 of its own, and no spare net has a Metal1 wire, as
each level's spare report checks on the final layout. On the release
layouts both reports found no spare pin without its Via1 and no spare net
with a Metal1 wire. A change can therefore cut ties and join stubs on Metal2
and above and leave the base layers, Metal1 and Via1 as they are. At the top
a function net can reach a pin on Metal1, so a change must cut each function
net where it runs on Metal2 or above. A change that uses the flop must join
its clock to a leaf of the tree behind the same clock gate as the registers
it works with and time that leaf again, and a spare taken into the function
is renamed out of the prefix.

Hand-off files
--------------

``make handoff HANDOFF_RUN=name`` writes the hand-off of release 1.6 into
``build/handoff``, from the final top, and ``make signoff`` passes the run's
name on. Its ``manifest.csv`` lists every file with its level, kind, corner
and mode, the step and sign-off run that made it, the file's date, the
release and the run that made the release, the commit of the tree that
assembled the hand-off and the file's SHA-256. The top's files come from its
final layout and its sign-off (``rpo_top-final``), and the partition's from
the partition and its own sign-off. Built from the layouts of run signoff-21
with ``HANDOFF_RUN=signoff-21``, the hand-off held 37 files, the same files
as hand-off 1.5, each naming release 1.6 and run signoff-21. The release
run, signoff-22, writes its own name and commit fed38bf into its manifest.
The GDS files hold the metal and Activ fill, and the netlists and parasitics
hold none of it.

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
``rpo_top.spares.txt``,                      all              every spare and tie cell of the level with
``rpo_strip.spares.txt``                                      its cell, lower left corner and orientation
``rpo_strip.*`` (GDS, LEF, .v, .lib, .spef)  as for the top   the partition, for hierarchical checks
``rpo_strip.budgets.tcl``                    func, shift      the partition's port budgets by pin group
                                                              (0.1 and 3.7 ns on every input group), for
                                                              a flow that rebuilds the top
``budget/ideal/``, ``budget/built/``         slow, fast; func budget views of the partition that the
                                                              top's flow times against, before and
                                                              after the top's clock tree
============================================ ================ ===========================================

The partition's timing views and budget views matter only if you rebuild or
re-time the top at its own level. For the chip, ``rpo_top``'s files are
enough.

The budget views carry the budget's own figures on both sides, where 1.4's
kept the partition's own input hold tables, so a top timed against them
must change every partition input no earlier than 0.1 ns after the
partition's mean clock arrival, the minimum input delay on which the
partition is signed off. Release 1.6's top meets that in all four
placements, the closest input being ``u_strip2/pix_keep`` with 0.066 ns to
spare at the worse of the slow and fast corners, where 1.5's closest was
``u_strip2/pix_data[10]`` with 0.078 ns (run record *Partition input hold
budget in all four placements (budget-1)*). Laid out against the
partition's own tables, as in 1.4, the same flow left eight input groups
changing up to 0.074 ns early. If you rebuild the top, ``make top-budgets``
judges both sides and fails on a miss.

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

The release 1.6 top holds no diode, as 1.5's, against 2 in 1.4, 42 in 1.3
and 960 in 1.2. Sign-off's antenna check found no violation in run
signoff-21, and the stricter deck on the merged GDS is one of the own checks
that run signoff-22 passed.

Metal fill and density
----------------------

The block comes filled. The partition fills Metal1 to TopMetal1 within its
outline, and the top fills Metal1 to TopMetal1 in its band, channels and
edges and TopMetal2 over the whole block. The metal fill is floating, is
drawn on datatype 22 in each level's top cell, and is part of the routed
database, so that it is streamed with the wires. The top also draws Activ
fill (datatype 22) into the merged GDS where no cell, partition or SRAM
lies, because the drawn Activ alone gives 32.07% of the die against the
kit's 35%. GatPoly is not filled.

Global density of each layer, in percent of the outline, is given below
with sign-off's density rules. The filled figures come from the GDS files of
the release layouts, the partition's from its density check (``make
strip-density``) and the block's from the top's sign-off on the merged GDS.
The block's unfilled Activ is the drawn Activ before the top's Activ fill.
The other unfilled figures are release 1.4's, from its layouts streamed
ahead of the fill stage (``make density-unfilled``, run signoff-12), which
was not run on 1.5's or 1.6's layouts and was read for the metal layers
only.

========== ========== =========== =========== =========== ===========
Layer      Limits     Partition,  Partition,  Block,      Block,
                      unfilled    filled      unfilled    filled
                      (1.4)                   (1.4)
========== ========== =========== =========== =========== ===========
Activ      35 to 55               33.52       32.07 (1.6) 36.24
GatPoly    15 min                 25.07                   22.89
Metal1     35 to 60   26.12       43.50       26.55       43.70
Metal2     35 to 60   13.75       38.55       13.62       37.71
Metal3     35 to 60   16.22       38.90       17.77       38.60
Metal4     35 to 60   16.70       45.57       16.16       45.04
Metal5     35 to 60   6.56        51.06       9.61        49.85
TopMetal1  25 to 70   12.55       42.36       11.56       41.60
TopMetal2  25 to 70   none        none        21.90       47.22
========== ========== =========== =========== =========== ===========

The partition owns Metal1 to TopMetal1 inside its outline, and its Activ and
GatPoly are its cells'. Its Activ is under 35% on its own and is met only in
the block, which is where the kit's density rules are judged. The top's
sign-off judges them on the merged GDS and found every rule met, Activ with
a margin of 1.24 points. The partition's worst windows are 32.27% (Metal2)
and 55.24% (Metal5), within 25 to 75%, and the block's windows gave no
marker in the top's sign-off.

Keep every shape of yours off the block's outline, fill included, on every
layer from Activ to TopMetal2. The block's metal fill stays 0.6 um from its
edge on Metal1 to Metal5 and 4.9 um on TopMetal1 and TopMetal2, and its
Activ fill 2 um, so your fill must keep the kit's fill spacing from the
outline itself. Count the block at the filled figures above in your chip's
density.

Sign-off's extraction does not read the fill. A copy of the layouts with
every fill shape joined to ``VSS`` (``make fill-load``) bounds its load on
the timing. It was not run on 1.5's or 1.6's layouts, and the figures below
are release 1.4's, from run signoff-12:

======================================== =========== ==================
Figure, release 1.4                      Sign-off    Fill joined to VSS
======================================== =========== ==================
flat setup slack, slow                   +0.703 ns   +0.659 ns
flat hold slack, fast                    +0.072 ns   +0.070 ns
flat hold slack, slow                    +0.154 ns   +0.186 ns
clock insertion, slow                    2.159 ns    2.237 ns
clock skew, slow                         0.384 ns    0.391 ns
======================================== =========== ==================

In 1.4 every check stayed met. The fill added 3.2% to the capacitance of the
top's nets at the slow corner (707.4 to 730.2 pF) and 11.7% to that of the
partition's. The largest changes on single nets of 1.4's top, in fF at the
slow corner:

================================================== ========== ==========
Net, release 1.4                                   Sign-off   Fill to VSS
================================================== ========== ==========
to the store SRAM's ``A_DIN[47]`` (``net7418``)    134.72     154.99
``clk``                                            37.00      44.09
``clknet_0_clk``                                   177.05     191.90
lateral stage's heaviest bus bit (``net6020``)     258.13     262.04
================================================== ========== ==========

The copy grounds the fill, which loads each net more than floating fill
does, but lets no fill shape pass a switching neighbour's edge on. The case
of fill that loads only a capture clock was not bounded.

What was checked
----------------

``make handoff`` fails if any input is missing, if a view fails to be
written, or if a file does not pass its check:

- every GDS and partition view is the file that sign-off passed, by its
  SHA-256 in sign-off's record, the top's DEF is the one that its sign-off
  read, and the partition's and the top's sign-off gave PASS;
- the spare lists are written from the final layouts that each level's
  sign-off passed;
- the LEF of each level has the same signal pins and directions as its three
  timing views, ``VDD`` and ``VSS`` pins on its top layer and obstructions on
  every metal layer;
- each SDC reads no other file and sets clocks, uncertainty, derates, case
  analysis and port delays as numbers;
- the partition's budgets in its SDC equal those in the top's settings;
- the flat clock table meets both its limits at both corners.

``make handoff-check`` then timed the block with the hand-off's SDC files.
On the layouts of run signoff-21 with their parasitics, every port gave
sign-off's slack within 1 ps in both modes at all three corners. Through
``rpo_top.lef`` and the timing views alone, as you would load them, the
block's worst boundary slack came within 12 ps of sign-off's at every corner
(estimate), in func mode:

====== ============================== ==============================
Corner Setup, views against sign-off  Hold, views against sign-off
====== ============================== ==============================
slow   0.694 against 0.684 ns         0.195 against 0.207 ns
typ    1.643 against 1.633 ns         0.149 against 0.159 ns
fast   2.175 against 2.168 ns         0.115 against 0.123 ns
====== ============================== ==============================

The worst setup is at ``prof_ready`` and the worst hold at ``scan_in[12]``,
in both at every corner. ``make handoff-ports`` compares every port alone,
setup and hold, at the three corners. On the same layouts none of the 174
differs from sign-off by more than 20 ps at slow, typical or fast, and the
largest differences are 14 ps in setup at ``prof_data[6]`` and 13 ps in hold
at ``disp_data[43]``, both at slow, where 1.5's views came within 7 ps.
Release 1.0's views, checked the same way, had 26 ports beyond 20 ps at slow
(setup and hold) and 25 and 22 at fast, up to 0.178 ns on ``disp_data[9]``,
because they held each long input wire as a lumped load on your driver.
``make handoff-fails`` showed that these checks refuse a bad input.

``make top-budgets`` times every partition input and output of all four
placements against the partition's budget on the final top's parasitics, on
both sides, and met every group on the release layouts (section *Hand-off
files*). ``make top-budgets-hold-case`` delays one partition's clock on the
final layout, and the check then fails on the minimum side (run record
*Partition input hold budget in all four placements (budget-1)*).

The top's sign-off judges the kit's density rules on the merged GDS, with
the fill, and the release run times the block flat with switching
neighbours (section *Couplings at the pins*). ``make top-crosstalk-fails``
showed that the crosstalk step fails once grounded setup meets by only
0.02 ns. Each level's spare report checks its groups, ties, vias and the
distance from every register to a group on the final layout, and ``make
spares-fails`` runs it on copies with bad spares, each of which it must
refuse.

The kit's extra DRC rules at the top run on their own
(``signoff/rpo_top.extra.toml``, ``--only drc``). On the top GDS of the
release layouts (SHA-256 ``c07513e6...``), they passed with 862 rules and
no violation, the metal and Activ fill included, with the partitions and
the kit's SRAMs as black boxes, and no deck gave a marker. On 1.5's top GDS
one M2.d marker of one deck, which sign-off does not count, lay 0.7 um
inside the south edge of ``u_strip0``, within its black box.

What was not checked
--------------------

- The shift mode through the timing views, which are written in func.
- The LEF against the GDS, and the abstract in a chip-level placement and
  routing.
- The power and leakage data of the timing views.
- Capture in test mode, which neither SDC times.
- The flat clock table at the typical corner, which was not made.
- Crosstalk through the floating fill, which no extractor on the machine
  reads. The fill's load was bounded only with the fill grounded, and only
  on 1.4's layouts.
- The unfilled density of 1.6's layouts, other than the top's drawn Activ.
- Couplings between a top wire and a partition wire across the partition's
  outline, which neither level's parasitics hold.
- Noise pulses on quiet nets, because no tool on the machine computes them.
  The couplings at the pins are margins of delay only, and the ``clk`` pin's
  coupling from outside wires was not measured.
- Port paths with neighbours in shift mode and at the typical corner. The
  port table is func mode at the slow and the fast corner.
- The kit's fill spacings against the keep-off distances of section *Metal
  fill and density*, which were not compared.
- The Activ density has a margin of 1.24 points on the merged GDS (36.24%
  against 35%), and the partition's own Activ (33.52%) is met only in the
  block.
- A change made through the spare cells. No such change has been made, and
  the spare reports judge places, ties and vias, not the timing of a net
  that a change would join.
- Inside the kit's SRAMs, which every deck takes as a black box. The top's
  extra rules took the partitions as black boxes too, and the partition's
  own sign-off ran them inside it.
