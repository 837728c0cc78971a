Serandite-RPO constraints
=========================

Serandite-RPO has one clock, ``clk``, at both levels, and two timing modes.
Each level has one SDC file for each mode in ``constraints/``, and the
sign-off configuration of each level names them. The port budgets of the top
are the specification's (*Serandite-RPO interface*, section *Port timing*).
The budgets of the ``rpo_strip`` partition are the project's own, and this
page derives them.

Clocks and modes
----------------

======== ========== ============= =============== ======================================
Mode     ``clk``    ``scan_en``   ``test_mode``   Use
======== ========== ============= =============== ======================================
func     7.407 ns   0             0               functional operation at 135 MHz
shift    40.0 ns    1             1               scan shift from the tester at 25 MHz
======== ========== ============= =============== ======================================

Both modes use a setup uncertainty of 0.22 ns and a hold uncertainty of
0.05 ns. On-chip variation is modelled by derates of 5% on cell and net
delays, early (0.95) and late (1.05). Every register, SRAM and partition has a
slow, a typical and a fast view, so no instance needs the wider derate of a
typical-only view.

The two case-analysis settings in each file are the only exceptions. In
``func`` they keep the scan multiplexers and the reset bypass inactive. In
``shift`` every scan flop takes its scan input, and the reset pins are held
inactive while the chains shift. ``scan_en`` and ``test_mode`` therefore take
a different value in each mode, and ``rst_n`` is left free in both. Note that
neither mode times the change of ``scan_en`` between shift and capture.

Every input except ``clk`` is driven by ``sg13g2_buf_4``, ``clk`` by
``sg13g2_buf_8``, and every output drives 20 fF. The fanout limit is 8,
because the Liberty default of the standard cells is 8.

Port budgets
------------

A budget counts from the mean clock arrival at the registers of the level.
Each SDC sources the sign-off command's procedures in ``/opt/signoff/sdc.tcl`` and sets its
port delays with ``at_mean_arrival clk``. Before the clock tree is built this
gives the plain ``-clock clk``. Once ``::clock_tree_built`` is 1, it adds the
register closest to the mean arrival as the reference pin. Source the SDC
again after clock tree synthesis, so that the reference pin is found.

Set the drivers, the loads and the case analysis before the port delays,
because the mean arrival is measured with them in place. For the same
reason, a timing session reads the extracted parasitics before the SDC, as
sign-off does: read first, the SDC picks its register on wires without
load. The register also depends on what is loaded. Sign-off's run of the
top reads the partitions as their timing views and picks
``u_lateral.cost_1[356]``; a flat session counts the partitions' registers
too and picks another, so its port slacks differ from sign-off's by tens of
picoseconds (run record *Port budgets in the timing with switching
neighbours (xtalk-4)*). The hand-off's SDC files write sign-off's register
arrival into each port delay, so that they count from the ``clk`` port, and
the flat port table of ``make top-crosstalk-ports`` reads them.

The layout stages read the SDC on the placement's estimated wires (the top)
or before the extraction (the partition's repair stage after routing), so
their repairs may count the port delays from another register than
sign-off's. Sign-off and every own check read the extracted wires first.

Top level
~~~~~~~~~

================================================== ============== ==============
Ports                                              Input          Output
================================================== ============== ==============
``disp_*``, ``rst_n``                              0.1, 3.3 ns
``prof_ready``                                     0.1, 4.0 ns
``prof_*`` outputs, ``stat_*``                                    0.0, 3.7 ns
``scan_en``, ``test_mode``, ``scan_in`` in func    0.1, 3.3 ns
``scan_out`` in func                                              0.0, 3.7 ns
every port in shift                                1.0, 10.0 ns   0.0, 10.0 ns
================================================== ============== ==============

The first figure of each pair is the minimum delay (hold), the second the
maximum (setup).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input comes straight from a top register and goes straight
into a partition register, and every output runs the same way back. A
boundary path therefore has a top side and a partition side, and the two
budgets split one period between them. The same abstract is placed four
times (``u_strip0`` and ``u_strip1`` in R0, ``u_strip2`` and ``u_strip3`` in
MY), so each budget must hold for the longest top-side path of the four
placements.

The figures below are for the slow corner with the 5% late derate. The wire
delay was measured on a test placement of two flops in the router's timer,
with placement parasitics from the kit's layer values and ``sg13g2_buf_4``
repeaters every 400 um. It gave 0.51 ns of clock-to-output, 0.98 ns of wire
for 1,400 um and 2.69 ns for 3,700 um, so about 0.72 ns/mm. The scan flop's
setup time is 0.35 ns.

The period left after the setup uncertainty is

.. code-block:: text

   7.407 - 0.22 = 7.187 ns

The top side of the worst functional input is the front end at the west end
of the band driving a partition about 1.4 mm away along the band:

.. code-block:: text

   top register clock to output                  0.51 ns
   1.4 mm of buffered wire                       0.98 ns
   launch register later than the partition's
   mean arrival (half the 0.7 ns skew target)    0.35 ns
   top side                                      1.84 ns

The partition side of an input is its port buffer, up to about 300 um of
wire to the first register, that register's setup, and the register clocked
up to 0.3 ns before the partition's mean:

.. code-block:: text

   port buffer                                   0.20 ns
   300 um of wire                                0.21 ns
   setup                                         0.35 ns
   capture register earlier than the mean        0.30 ns
   partition side                                1.06 ns

Together they need 2.90 ns of the 7.187 ns. The input budget is set to half
the period, 3.7 ns, which leaves the top 1.86 ns of margin and the partition
``7.187 - 3.7 - 1.06 = 2.43`` ns.

The ``vsum_`` outputs leave at the east end of the abstract. With the eastern
pair mirrored, all four buses land toward the die centre, where the lateral
stage sits. The outer partitions are the farthest, at about 1.0 mm along the
band plus the descent into the band, so 1.4 mm covers them too:

.. code-block:: text

   partition side: clock to output 0.51, wire 0.21, port buffer 0.20,
                   launch later than the mean 0.30            1.22 ns
   top side:       1.4 mm of wire 0.98, setup 0.35,
                   capture earlier than the mean 0.35         1.68 ns

The output budget is also 3.7 ns.

The scan pins take the same budget. Each chain through a partition takes top
flops at even steps along its way from the west edge to the partition and
from the partition to the east edge (*Serandite-RPO top-level floorplan*,
section *Scan chains*), so the top flop next to a partition scan pin lies
within a few hundred um of it, well inside the 1.4 mm bound. In ``func``
the scan flops' setup at their scan input is still timed, so the budget
holds in both modes.

The minimum input delay assumes that no input changes earlier than 0.1 ns
after the partition's mean clock arrival, at the fast corner. The minimum
output delay of 0.0 ns asks the partition to hold every output until its own
mean clock arrival. The partition's sign-off assumes both, and the top's
hold repair and budget check hold the top to them in all four placements
(section *Budget views*).

==================================== ============== ==============
Partition pins                       Input          Output
==================================== ============== ==============
every pin except ``clk``             0.1, 3.7 ns    0.0, 3.7 ns
==================================== ============== ==============

The same figures apply in ``shift``, because the wires are the same in both
modes. Every input is driven by ``sg13g2_buf_4``, ``clk`` by
``sg13g2_buf_8``, and every output drives 20 fF, as at the top.

Timing views
------------

The partition's Liberty views must be written from its SDC without the
driving cells, because ``write_timing_model`` counts a port's driver into
every arc and the top then adds its own. Set the environment variable
``RPO_ABSTRACT`` in the session that writes the views, and the partition's
SDC leaves out ``set_driving_cell``. Write each corner's view in a session of
its own.

Budget views
------------

The partition's Liberty views time each boundary path by what the partition
needs inside, which is usually less than its budget. A top that meets them can
still take more than 3.7 ns on its side, and the partition's own sign-off,
which assumes 3.7 ns, would no longer hold. The top's flow therefore times the
partitions by budget views, which ``flow/top/budget_view.tcl`` writes from the
partition's views for the slow and fast corners. Each boundary table is moved,
keeping its slope, so that its entry at zero slew is the budget:

=========================== ==================================================
Arc                         Entry at zero slew
=========================== ==================================================
input setup                 7.407 - 0.22 - 3.7 - ins
input hold                  ins + 0.1 - 0.05
output delay, late          (ins + 7.407 - 0.22 - 3.7) / 1.05
output delay, early         (ins + 0.0 + 0.05) / 0.95
=========================== ==================================================

Here ``ins`` is the partition's mean internal clock insertion at the corner,
taken from the partition's clock report, or from the clock tree paths of its
view where no report is given. The output delays are divided by the derates,
because the top's derates act on them again. Until the top's tree is built,
every register is timed as ideal, so the views used before the tree take
``ins`` as zero. Those used from the tree on carry it, and the tree builder
reads the same insertion from the clock tree paths, so it brings the
partition pins forward by that much.

The top's hold repair meets these figures at every partition pin, so no
partition input changes earlier than 0.1 ns after the partition's mean clock
arrival, whatever the partition's own registers would accept. A partition
laid out again gives new views, and the top's stages run again on them
(*Serandite-RPO plan*, section *Partition boundary*).

With these views, a path into or out of a partition misses only if the top
takes more than the partition's budget. Each stage from the clock tree on
writes ``budgets.rpt`` with the worst setup and hold slack of every pin group
of every partition (``pix_*``, ``cfg_*``, ``upr_*``, ``rst_n``, ``scan_in``,
``vsum_*`` and ``scan_out``), so all four placements are checked. ``make
top-budgets`` repeats this on the final layout's extracted wires and fails on
any miss on either side. ``make top-budgets-case`` confirms that it fails on
setup once the pixel registers of ``u_strip3`` stand at the west edge, and
``make top-budgets-hold-case`` that it fails on the minimum side of
``u_strip3``'s inputs, and not of ``u_strip0``'s, once ``u_strip3``'s clock pin
hangs on three delay cells of the final layout. The sign-off command times
the top by the partition's own views, and the flat timing (``make
top-flat-timing``) times both levels cell by cell.

Timing with switching neighbours
--------------------------------

Sign-off and every other timing run of the project count each coupling
capacitance as grounded at its extracted value. ``make top-crosstalk`` times
the whole design flat with switching neighbours, in both modes, with setup at
the slow corner and hold at the fast and the slow corner. It works on copies
of both levels' final layouts, joined into one flat layout, and on sign-off's
parasitics of both levels, joined into one file for each corner. It saves no
layout, so no layout stage and no repair takes its settings. With
``XTALK_PARASITICS=pairs`` it reads the extraction of ``make
top-coupling-extract`` instead, which keeps every coupling over 0.1 fF by
pairs of nets and grounds the rest.

Each mode and corner is timed three ways:

- Grounded, by the layout tool, as sign-off does. The layout tool reads
  the flat timing's constraints of that mode and corner, written by ``make
  top-flat-timing`` with every port delay turned into a number from the
  clock port. Read against the reference pin, the layout tool would count
  a ``-max`` delay from the pin's early arrival and a ``-min`` delay from
  its late one, the reverse of the open timer and sign-off, and might pick
  another register.
- With timing windows, by the layout tool. A late edge is delayed by its
  net's share of coupling and by the neighbours whose timing windows meet
  its own. An early edge is hastened by that share alone, so hold takes
  every neighbour, whatever its window. Only the tool's crosstalk terms are
  on. Its fitted factors on late and early data and on gates with several
  inputs, and the virtual clocks that follow the tree, are off, so that the
  grounded and windowed timings differ by crosstalk alone. With the
  crosstalk terms off as well, the design times exactly as grounded.
- As a reference, in the open timer, with every coupling at twice its
  value on the late side and at zero on the early side, so that a data
  path and its capture clock each take their worse side. The late side
  reads copies of the parasitics with every coupling doubled, because the
  open timer's own coupling factor takes effect only at zero. The
  reference is no bound, because a neighbour that switches faster in the
  same direction can speed a victim further.

The step fails on any end below zero with windows, and on a clock insertion
over 5.1 ns or a skew over 0.7 ns with windows, both over the flops and SRAM
clock pins of both levels. On sign-off's parasitics it also fails where the
grounded worst slack of a mode, corner and check differs from that of ``make
top-flat-timing`` by more than 2 ps, since both time the same layout and
parasitics; ``make top-crosstalk-flat-fails`` confirms that it refuses a
flat timing 10 ps off. The reference fails nothing. Its misses are
listed by class. For hold, the ends below the 0.10 ns hold margin are
counted as well.

Paths are classed by their start and end, as below. An end at an SRAM or at
a clock gate sets the class whatever the start.

========================== ===================================================
Class                      Paths
========================== ===================================================
``partition``              start and end in the same partition
``partition_to_top``       from a partition to a top register or output
``top_to_partition``       from a top register or input into a partition
``partition_to_partition`` from one partition into another
``top``                    start and end in the top
``sram``                   into an SRAM of either level
``clock``                  into the enable of a clock gate
========================== ===================================================

The report ``build/rpo_top/crosstalk/signoff/classes.rpt`` holds the worst
slack of each class grounded, with windows and in the reference, the ends
below zero and below the hold margin, the clock's insertion and skew in each
timing, and the ends below zero in the reference only. ``make
top-crosstalk-paths`` reads the paths to those ends and to the twenty worst
ends of each check with windows, with each stage's loss against the same
path grounded and the largest neighbours of each net with their windows.
``make top-crosstalk-fails`` confirms that the step fails once the setup
uncertainty is raised so far that grounded setup meets by 0.02 ns.

The port paths of the class tables count from the register that the flat
timing picks (section *Port budgets*), at the arrival that it holds there
grounded. The windows do not move that arrival. ``make top-crosstalk-ports`` times
each port flat, grounded and with windows, against the hand-off's SDC files
of the slow and the fast corner, and writes the worst port of each pin
group into ``build/rpo_top/crosstalk/signoff/ports/``. It stops if no port
path is timed, which ``make top-crosstalk-ports-fails`` confirms with an
SDC without port delays. It is a table, not a check: the class tables
judge every end.

Each level's repair stage after detailed routing uses the same windowed
timing on its own routed layout and its own extraction, before fill, to name
the hold ends below 0.03 ns. It mends them with the ordinary grounded timing,
so no repair pays the crosstalk margin twice. At the top the same stage
also reads its routed slow wires with every coupling doubled, as the
reference's late side, names the setup ends below 0.1 ns there, and sizes up
cells on those doubled wires until they reach it. The aim of 0.03 ns stands above
the sign-off limit of zero because the stage reads the layout tool's
extraction of the routed layout, not sign-off's extraction of the final one. The 0.10 ns margin of
the tables is only a count, the same as in the grounded hold tables, and no
step fails on it.

These are not counted:

- Couplings between a top wire and a partition wire across the partition's
  outline, which neither level's parasitics hold. The partitions'
  obstructions keep the top's wires off Metal1 to TopMetal1 over them, so
  such couplings lie in the halo and at the pins only.
- Couplings through the floating metal fill, which no extractor on the
  machine reads.
- Noise pulses (glitches) on quiet nets. No tool on the machine computes
  them. ``make top-coupling-extract`` lists the 20 nets with the largest
  share of coupling in their total capacitance instead.
- The typical corner.

Checking the constraints
------------------------

You can hold the SDC of either level to its limits before routing with the
early run of the sign-off command, on a netlist or a placed DEF:

.. code-block:: text

   make strip-early
   make top-early

The early run judges the periods, uncertainty, derates, port budgets,
drivers, loads and case analysis, the written reason of every exception, and
whether every endpoint is constrained. It judges neither slack nor the
reference pins, which need a whole run with a built clock tree.
