Serandite-RPO verification
==========================

The block is verified against a reference model that solves every frame from
the stream it sees. The model (``model/rpo_model.sv``) follows the
specification's function bit for bit, together with the stream's framing,
configuration and prior rules and the profile store's bank use. The
testbench (``tb/rpo_tb.sv`` and ``tb/rpo_tb_pkg.sv``) drives ``rpo_top``,
feeds every sampled input edge to the model, and compares every output row
with the model's solution. The same bench tests the partition
``rpo_strip`` where it stands, as ``u_strip0`` to ``u_strip3`` of the top.
Own checks cover what the bench can't see: a scan shift simulation of the
routed netlists, a four-state simulation of the RTL from an unknown start,
an assertion inside the output stage, and bench runs on the whole hierarchy
at gate level.

Everything on this page was run at the built window of 12.

Testbench
---------

Checks in every run
~~~~~~~~~~~~~~~~~~~

The monitor samples the ports at every rising edge and checks the following
in every run.

- Every output row against the model's solution for that frame and row,
  with rows leaving from 255 down to 0 and ``prof_last`` on row 0 only.
- An offered beat holds until ``prof_ready`` takes it, and carries no
  unknown bit.
- ``stat_error`` bits 0 and 1 equal the model's flags two edges after the
  model sets them, every cycle.
- ``stat_busy`` equals the model's intake three edges behind the model,
  or-ed with any complete frame whose ``stat_done`` has not yet come.
- ``stat_done`` comes exactly 1,063 cycles after a frame's last beat, plus
  the wait for the partitions' write slot. That wait is 0 to 3 cycles and
  follows from the frame's end counted from the reset release. A second
  pulse, a pulse for no frame or a missing pulse fails.
- Bit 2 of ``stat_error`` is set when the output cuts or skips a frame, and
  never in a run without a planner stall. Bit 3 is never set.
- After an overrun, a frame that the output leaves, whether cut at a
  closing beat or skipped, must already be under overwrite by the second
  complete frame after it, at a row that was not sent. The bench tells the
  write cycle of each row from that frame's ``stat_done``, because solved
  rows are written four cycles apart. The frame sent next must be solved.
- ``prof_valid`` and every ``stat_*`` bit are zero from the sixth edge of
  any reset.
- The RTL's own assertions: no bank sees a read and a write together,
  ``vsum_`` beats reach the lateral stage at least four cycles apart, and the
  store and output keep their slot plans and frame bookkeeping.

The exact cycles above are those of the RTL as every run measured them on
23 December. The plan calls the solve latency fixed, and the bench holds the
design to it, so a change of the pipeline depth must change
``DONE_LATENCY`` in the bench too.

Runs
~~~~

The bench has eleven runs, selected by ``+test=NAME``. In the last column, I
names a section of *Serandite-RPO interface* and P one of *Serandite-RPO
plan*, and the findings are those of *Serandite-RPO design review*.

============== ================================================ ==================
Run            Stimulus                                         Rules and findings
============== ================================================ ==================
``workload``   Eight frames at the sustained load, 4-beat rows  P Solve latency,
               and 64 quiet cycles (1,088 cycles a frame).      m1
               Prints the latency and frame-interval figures.
``slots``      Eight frames of 4- and 5-beat rows with 64 and   R1
               65 idle cycles, ``prof_ready`` 90%.
``framing``    A short row 255, a one-beat row 0, a start       I Frames, I
               during intake, starts 3 and 63 quiet cycles      Status, R3, 3
               after a frame, a stray beat, stray beats and a
               short row next to a clear. Two good frames
               follow each case.
``stall``      ``prof_ready`` low for 1,088, 2,000, 2,176 and   I Overrun, R4,
               10,000 cycles under the sustained load.          4, 5
``planner``    ``prof_ready`` high 2% to 25% of the time over   I Overrun, R4,
               eight frames, so frames are cut while read rows  4, m2
               wait in the skid buffer.
``config``     A cost map split by a start of frame, a packet   I Configuration,
               one beat before a start, unfinished packets,     R5, 2
               two words to one register, reserved registers
               with and without LAST, clear commands.
``random``     Three seeds. Random packets inside and between   m2
               frames, row gaps, 4- to 8-beat rows, random row
               kinds, junk on idle inputs, ``prof_ready`` 40%
               to 100%.
``corners``    Penalties at 255, default priors of 0, 2,048,    m4, 1
               3,000 and 4,095, rows at the window ends, a
               flat cost map, rows without votes, a 1,300-beat
               row, empty and one-column ranges, a 300-beat
               row at vote shift 1.
``reset``      A beat in the last reset cycle and a start in    I Reset, 6, m4
               the first cycle after it, the minimum reset in
               mid-frame, a long reset with a beat waiting,
               scan shift in test mode followed by the minimum
               reset.
============== ================================================ ==================

Own checks
----------

Scan shift
~~~~~~~~~~

``tests/scan_shift.py`` copies the routed netlists, traces every chain from
its ``scan_in`` port through buffers, inverters and partition pins to its
``scan_out`` port, and fails on a chain that forks, ends elsewhere or misses
a scan flop. It then builds the bench ``tests/scan_shift_tb.sv`` in
Verilator with cell models written from the kit's typical Liberty by Yosys,
the clock gate model ``tests/models/sg13g2_slgcp_1.v`` and SRAM stubs. The
bench holds ``test_mode`` and ``scan_en`` high and ``rst_n`` low, shifts a
pattern for the longest chain plus 256 cycles, and compares every
``scan_out`` bit with the pattern delayed by the traced chain length. The
top is simulated with the partition's netlist in all four places.

From release 1.5 the trace puts spare flops (names beginning ``spare_``)
aside and gives their count before it traces the chains. They stand in no
chain, and a chain that passes through one fails. The hand-off's chain trace
runs the same script.

Four-state reset
~~~~~~~~~~~~~~~~

``tests/four_state_tb.sv`` runs the RTL top in the four-state simulator from
an unknown start, with unknown inputs until the minimum reset and unknown
``disp_data`` whenever no beat is present. From the sixth reset edge on it
fails on any unknown ``prof_valid``, ``prof_last``, ``stat_busy``,
``stat_done``, ``stat_error`` bit or partition ``vsum_valid``, and on unknown
data of an offered beat. It then sends a packet and one frame and requires
all 256 rows, one ``prof_last`` and one ``stat_done``. The kit's cell and
SRAM models are used where they lie. The runner, which holds the simulator's
own options, is ``tools/sim/four_state.sh``.

Output cut
~~~~~~~~~~

``tests/rpo_output_checks.sv`` is bound into ``rpo_output`` and asserts that
a cut never kills a live read in flight, that is, that no ``flight_killed``
term is true together with its ``flight_live`` bit. `Mutants`_ gives the
reason. It arms at a reset and disarms during scan shift, as the RTL's
assertions do. ``tests/output_checks.sh`` runs all eleven bench runs on the
RTL with the assertion bound in, first in the simulator and then in
Verilator, and fails on any failed run. Sign-off's bench can't carry the
assertion, because a bench there must not reach inside the design, and
sign-off's ``design`` check rejects the ``bind``. Verilator drops a bind whose
target is missing without a word, so the script also fails if the built
model has no ``u_cut_checks``.

Whole hierarchy at gate level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/hier_sim.sh`` runs the testbench on the top's final netlist with the
partition's final netlist in all four places, so that both netlists are
simulated together in functional mode. It copies the two netlists first,
checks that the top places four ``rpo_strip`` instances, and runs each test
from each start in the simulator, with the kit's cell models, the kit's
SRAM models in their functional form and no delays. A start is the state of
every cell's flop at time 0: unknown (``x``), all ones, or one of three
random draws. A run passes only if it ends with ``BENCH PASS`` and no error
within ``HIER_TIMEOUT_S`` (300 s). The script goes on after a failed run and
fails at the end. The runner, which holds the simulator's own options, is
``tools/sim/bench.sh``.

Spare cells
~~~~~~~~~~~

Release 1.5 places spare cells in both levels (*Serandite-RPO plan*,
section *Spare cells*). Every check that counts scan flops tells the spares
apart by their name's prefix alone and says how many it skipped: the chain
check of the top (``scripts/check_chains.tcl``), which also measures the
partition's chains, the partition's floorplan and scan check on the placed
and the routed layout (``scripts/check_floorplan.tcl``), the partition's
placement checks after the stitch, the scan shift and the flat clock table.
The clock table takes every register clock pin. Spare flops, whose clocks
are held low, are left out by their prefix, and any other flop without a
rising arrival of ``clk`` stops it, where before it passed with an
unclocked flop left out.

``scripts/spare_report.py`` reads a level's final DEF (``make strip-spares``,
``make top-spares``) and gives the groups, the spare and tie cells with their
share of the function's cell area, the function's cells, and the register
farthest from its nearest group. It fails when a group lacks a cell or holds
another master, when a spare output drives a pin, when an input is not held
by a tie of its own group at its kind's value, when a tie drives another
cell or more than eight inputs (the flop's clock must be on its group's low
tie), when a spare pin has no Via1 or a spare net holds Metal1 wire, and
when a register lies beyond the level's ``spare_distance_limit``.

Each of these checks has a failing case:

============================ ===============================================
Target                       Bad input, which must fail
============================ ===============================================
``top-chains-case``          spare groups in the placed top and one top flop
                             taken out of its chain (``unchained``), with
                             exactly one flop off any chain
``check-floorplan-fails``    spare flops and one partition flop whose
                             neighbours are joined around it
``scan-shift-fails``         spare flops in the routed partition and one
                             flop out of its chain, which stops the trace
                             with "1 scan flops are in no chain"
``top-flat-case``            spare flops and one top flop whose clock pin is
                             left open, which stops the clock table
``spares-fails``             a few groups in copies of both final layouts,
                             with a spare output joined to a function net or
                             given a load, a spare removed, another master,
                             a flop clock on a clock net, a tie from
                             another group, the wrong tie value, nine loads
                             on one tie, two pins without a Via1 and a tie
                             net with Metal1 wire, a register beyond a 50 um
                             limit, a cut DEF, no spares and settings
                             without a group; the good copy must pass with
                             the generator's own farthest register
============================ ===============================================

The partition's placement checks were also run by hand on a stitched
partition with spare flops and one flop with an open scan input and an open
clock pin, and failed their ``scan`` and ``constraints`` checks. No make
target holds that case.

Running the checks
------------------

Run the bench, coverage, mutants and gate-level simulation through sign-off
from the project's root, one check at a time:

.. code-block:: text

   signoff run signoff/rpo_top.toml --only design,bench
   signoff run signoff/rpo_top.toml --only coverage
   signoff run signoff/rpo_top.toml --only mutants
   signoff run signoff/rpo_top.toml --only gatesim

Use ``signoff/rpo_strip.toml`` for the partition. To repeat one run by hand,
take the ``.cmd`` file beside its log in the sign-off folder.

The own checks are make targets in ``tests/tests.mk``:

============================ ===============================================
Target                       Does
============================ ===============================================
``scan-shift``               shift through the 4 partition and 20 top chains
``scan-shift-fails``         the shift check on a netlist with one scan
                             enable tied low and on one with a cut chain,
                             both of which must fail
``four-state``               the four-state reset run
``four-state-fails``         the same on RTL copies without the reset of
                             ``stat_busy`` and of the slot counters, both of
                             which must fail
``output-checks``            every bench run on the RTL with the output cut
                             assertion bound in, in the simulator and in
                             Verilator
``output-checks-fails``      the ``workload`` run on an RTL copy with
                             ``flight_killed[0]`` tied to 1, in the simulator
                             and in Verilator, both of which must stop on the
                             output's assertion
``hier-sim``                 the ``workload`` and ``reset`` runs on the whole
                             hierarchy at gate level, from five starts each
``hier-sim-fails``           the ``workload`` run from ``x`` with the first
                             ``sg13g2_nand2_1`` of the partition turned into
                             a NOR, which must fail
``verif``                    the scan shift and four-state targets
``lockstep``                 the RTL beside release 1.1, every output in
                             every cycle, at both levels (see `Lockstep
                             with release 1.1`_)
``lockstep-fails``           the same on two copies one cycle late and on
                             top mutant 5, each of which must fail
``mutant-tests``             the partition bench of both passes
``mutant-tests-fails``       the same on six mutated copies, each of which
                             must fail
``step-assertions``          the shared step alone, with legal phases
``step-assertions-fails``    the shared step with colliding passes and with
                             a dropped stage, both of which must stop on an
                             assertion
``novote``                   twelve frames with one frame without votes or
                             with level totals, at windows 12, 13 and 16,
                             four variants each (see `Frames without votes`_)
``novote-fails``             the same on an RTL copy whose trees keep the
                             lowest candidate, and the two variants with
                             votes on release 1.5's strip-row stage, each of
                             which must fail
============================ ===============================================

The scan targets read ``build/rpo_strip/final/rpo_strip.v`` and
``build/rpo_top/final/rpo_top.v``, and use 4 threads (``VERIF_THREADS``). The
whole-hierarchy targets read the netlists in ``HIER_TOP_NETLIST`` and
``HIER_STRIP_NETLIST``, which default to the same files, and take their
tests and starts from ``HIER_TESTS`` and ``HIER_STARTS``. For example, to
test another build of the partition:

.. code-block:: text

   make hier-sim HIER_STRIP_NETLIST=build/other/rpo_strip.v

Results
-------

All figures are from the release run signoff-3, ``make signoff`` on commit
``98fabfa`` in a clean checkout with sign-off 1.6d and 8 cores, unless a row
says otherwise.

============================ =================================================
Check                        Result
============================ =================================================
bench, top                   11 of 11 runs pass, 2.0 s of simulation; solve
                             latency 1,068 cycles, frame interval 1,088
bench, partition             the same 11 runs pass through the top
coverage, top                lines 100% (886 of 886), branches 99.7%
                             (382 of 383)
coverage, partition          lines 100% (365 of 365), branches 100%
                             (142 of 142)
gate-level, top              all 11 runs pass on the synthesized and the
                             final netlist, from three random starts and
                             from all ones
gate-level, partition        all 11 runs pass on the synthesized and the
                             final netlist, from three random starts and
                             from all ones
mutants                      top 28 of 30 (control 19 of 20), partition 29
                             of 30 (control 16 of 20), see `Mutants`_
scan shift, partition        4 chains of 747, 747, 747 and 748 flops, none
                             inverting, every bit right
scan shift, top              20 chains of 857 flops through the final
                             netlists, every bit right
four-state                   2,291 edges, no unknown control output, 256
                             rows, one ``stat_done``
output cut                   ``output-checks``: 11 of 11 runs pass with the
                             assertion, in the simulator and in Verilator;
                             ``output-checks-fails``: the copy with a term
                             tied to 1 stops at cycle 1,077 of ``workload``
                             in both
whole hierarchy              ``hier-sim``: ``workload`` and ``reset`` pass
                             from ``x``, all ones and three random starts,
                             10 of 10 runs; ``hier-sim-fails``: the netlist
                             with one NOR fails
============================ =================================================

The same checks on release 1.2, from run signoff-7 (commit dfc6dd0), which
the release run signoff-8 repeats:

============================ =================================================
Check                        Result
============================ =================================================
bench, both levels           11 of 11 runs pass; solve latency 1,068 cycles,
                             frame interval 1,088
coverage, top                lines 100% (945 of 945), branches 99.8%
                             (422 of 423)
coverage, partition          lines 100% (424 of 424), branches 100%
                             (182 of 182)
gate-level, both levels      all 11 runs pass on the synthesized and the
                             final netlist, from three random starts and
                             from all ones
mutants                      top 28 of 30 (control 19 of 20), partition 26
                             of 30 (control 18 of 20), see `Partition bench
                             of both passes`_
scan shift, partition        4 chains of 683 flops, none inverting, every
                             bit right
scan shift, top              20 chains through the final netlists, every bit
                             right
four-state                   2,291 edges, no unknown control output, 256
                             rows, one ``stat_done``
whole hierarchy              ``workload`` and ``reset`` pass from ``x``, all
                             ones and three random starts, 10 of 10 runs
lockstep with release 1.1    10 seeds, 17.9 million comparisons, no
                             difference
============================ =================================================

The only uncovered branch is ``rtl/rpo_subbin.v`` line 121. At a window of
12 the fourth group of candidates holds only padding at the largest value,
so it never wins the minimum. No exclusion was written for it.

The partition's final netlist used to fail the ``reset`` run in its scan
phase. The partition chains shift through the ``vsum_valid`` registers while
``test_mode`` is high, and the top's lateral stage, which is RTL in that
run, stopped on its row-spacing assertion (``rtl/rpo_lateral.v``). The
assertion was armed once the reset had been seen and stayed armed in test
mode. Commit ``d2ad74b`` disarms every RTL assertion while ``scan_en`` is
high. The reset pipeline is bypassed in test mode, so the assertions can't
rearm before the minimum reset that must follow it. The run was repeated on
the final layout of commit ``4b1813e`` with sign-off's own gate-level check,
and no change to the bench was needed:

.. code-block:: text

   signoff run signoff/rpo_strip.toml --only gatesim -j 3

====================== ============================== ============================
Item                   Working copy over ``78d1293``  Commit ``4b1813e``
====================== ============================== ============================
``final/test=reset``   fails from seeds 1 to 3 and    passes from seeds 1 to 3
                       all ones, at                   and all ones, with ``BENCH
                       ``rpo_lateral.v:118``          PASS`` after the scan phase
                                                      at cycle 10,280
gate-level check       21 of 22 items pass            22 of 22 items pass, 150 s
====================== ============================== ============================

The whole-hierarchy runs passed on the top's final netlist of commit
``4b1813e`` with the partition's final netlist of that commit, as sign-off
writes it from the DEF. They passed again on later rebuilds of both levels
in the working copy.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules, of which 26 must be caught, and
20 in control logic, of which 14 must be caught. A mutant that a proof shows
to change no output, or that only touches a RAM's idle pins, is replaced by
another draw. The partition's draw below was made on the release 1.3 RTL,
which is release 1.2's and still the partition's, by sign-off 1.6d's
mutants check run alone on commit ``a66491c``. The top's was made on the RTL
with every strip-row's tie mended (commit a3afcc1), by the same check run
with only the function checks beside it, and the release runs give the same
verdicts:

.. code-block:: text

   signoff run signoff/rpo_top.toml --only mutants --out build/signoff/top.mutants
   signoff run signoff/rpo_strip.toml --only mutants --out build/signoff/strip.mutants

========== ============== ============== ========================================
Level      All            Control        Replaced
========== ============== ============== ========================================
top        27 of 30       19 of 20       9 and 23 set aside (a RAM's idle pins
                                         and word order), 26, 28, 32 and 33
                                         proved to change no output
partition  26 of 30       18 of 20       10, 12 and 93 set aside (scan mode, a
                                         RAM's idle pins), 94 proved to change
                                         no output
========== ============== ============== ========================================

The top's draw changed with the no-vote tie and the framing flags' clear
(commit 023eebe), which made mutant 5 a survivor, and the lockstep test stops
it. The mend of every row's tie left the draw and its verdicts as they were.

Every survivor has an own test that stops it or a reason below.

========= ====== ================================== ==========================
Level     Mutant Change                             Answer
========= ====== ================================== ==========================
top       2      ``rpo_strip_config.v:125``,        reason below
                 ``u_strip3.u_config.committed``
                 never reset
top       5      ``rpo_lateral_step.v:62``, bit 2   ``lateral_cap`` copy of
                 of candidate -1's normalised term  ``lockstep-fails``
                 held at 0 in ``u_lateral.u_east``
top       24     ``rpo_output.v:102``, the index    reason below, and the
                 compare of ``flight_killed[0]``    assertion of `Output cut`_
                 stuck at 0
top       107    ``rpo_up_pass.v:206``,             reason below, and the
                 ``u_strip3.u_up.tail_valid`` stuck ``up_tail`` copy
                 at 1 (control)
partition 3      ``rpo_down_pass.v:112``,           ``down_minimum`` copy
                 ``u_down.minimum[2]`` stuck at 0
partition 25     ``rpo_vote.v:90``,                 ``vote_select`` copy
                 ``u_vote.vote_select`` never reset
partition 26     ``rpo_up_pass.v:229``,             ``up_side`` copy
                 ``u_up.side`` never reset
partition 27     ``rpo_up_pass.v:242``,             ``up_minimum`` copy
                 ``u_up.minimum[4]`` cleared while
                 the register holds
partition 95     ``rpo_down_pass.v:175``, the write reason in the pending
                 address loaded in every cycle      list, see `Partition
                 (control)                          bench of both passes`_
partition 104    ``rpo_down_pass.v:89``, ``~abort`` ``down_abort`` copy
                 stuck at 1 in ``u_down.sum_valid``
                 (control)
========= ====== ================================== ==========================

The copies are those of ``mutant-tests-fails`` (see `Partition bench of
both passes`_). The reasons for the top's survivors follow.

- Top 2, ``committed`` never reset. Its gated clock runs during the reset,
  and each edge loads it from the staged registers, which are held at their
  reset values. No configuration word reaches a partition during its
  reset, because the top resets its ``cfg_valid`` two cycles before the
  partition's reset begins, and the partition leaves its reset two cycles
  after the top. Any reset of one cycle or more therefore gives the same
  value.
- Top 24, ``flight_killed[0]`` held at 0. A cut never meets a live read of
  the cut frame in flight. A read lowers ``read_row``, and the writer, one
  row every four cycles, had not reached the row read, so the next write
  can't be at or below it. The ``flight_killed`` terms themselves do become
  true: at every cut of the ``stall`` and ``planner`` runs all three are 1,
  because the index pipeline still holds the cut frame while no read is in
  flight. A term then clears a ``flight_live`` bit that is already 0, so
  mutants of any of the three terms change no output. The assertion of
  `Output cut`_ checks this argument in every bench run, and
  ``output-checks-fails`` shows it firing on a copy with a term tied to 1.
- Top 107, the up pass's ``tail_valid`` held at 1. No input at the ports
  tells it apart, because the slot counter fixes the phase of every stage.
  The down pass aligns a row on phase 3 and takes its tail stage on phase 2.
  The up pass aligns on phase 0, caps on 1, sums on 2, takes its tail on 3
  and its minimum on 0, rows four cycles apart. Held at 1, the valid keeps
  both gated clocks running and loads the up pass's ``side``, the shared
  ``group_minimum`` and, one cycle behind them, the up pass's ``minimum``,
  ``group_ceiling`` and ``group_least`` in every cycle. The up pass reads
  ``side`` on phase 0, the ceilings and least group on phase 1 and
  ``minimum`` on phase 2. Only the loads at the end of phases 2 and 3 can
  take other values, because the down pass's tail and minimum stages then
  drive the shared step with the down pass's path and penalties. Each of
  these registers is loaded again from the up pass's own path before its
  read: ``side`` and ``group_minimum`` at the end of phase 3, the ceilings,
  least group and ``minimum`` at the end of phase 0, and ``minimum`` again
  at the end of phase 1. The up pass's path changes only at the end of
  phase 2. The first row of a pass reads none of them. The clock that keeps
  running between passes changes only the collected word, which takes four
  fresh beats before each row's sum stage. Top mutant 27, the shared
  ``group_minimum`` loaded in every cycle, was proved to change no output in
  the same draw.

For top 107 this was checked by simulation of the partition bench, seed 1
to 8, on copies of the RTL and bench. A count of every stage valid by slot
phase over seed 1 found each on the one phase named above. The ``up_tail``
copy, with the register forced to 1 for every reader, stops at cycle 1 on
the register's reset value. With that one check taken out of the bench, the
shared step's assertion on the up pass's stage order stops it two cycles
after the first reset is released. With the assertions also left out (``SYNTHESIS``
defined), seeds 1 to 8 passed with every bank word and ``vsum_`` beat equal
to the bench's reference. Both checks that stop it look inside the design,
and sign-off's bench carries neither, so the mutant stays a survivor of the
top's control draw. No proof of the argument was run, and sign-off's own
proof of this mutant ended undecided.

Release 1.1's draw, on its own RTL before the shared step, left top 2 and
24 as above and these survivors of the partition, for these reasons.

- Partition 22, ``u_vote.vote_select`` never reset. It is read only by the
  vote bins and the row's no-vote flag, whose gated clocks run on
  ``vote_valid`` and ``vote_eol``. Both are reset, and the first cycle after
  the reset loads ``vote_select`` from ``select_next`` before either can be
  1, so its value during and right after the reset never reaches a register.
  The partition bench now stops the same change on its reset value.
- Top 105 and partition 102, ``clear`` ignored in the down pass's
  ``sum_valid`` and ``tail_valid``. After an abort the extra stage writes
  the aborted row to the address that row would have taken. The frame
  before has already read it, and the next accepted frame, which keeps the
  address order, writes it again before its up pass.
- Partition 94, the up pass's ceiling loaded every cycle. It only differs
  when ``P2`` changes, at a pass start, and the first row of a pass does not
  use the ceiling.
- Partition 95, the down pass's write address loaded every cycle. Rows are
  issued on phase 3 and written on phase 0, so the address still holds the
  issued row when it is used.
- Partition 110, the down pass's neighbour terms loaded every cycle. They
  only differ when ``P1`` changes, at a frame start, and row 0 of a frame
  does not use them.

Release 1.2 against release 1.1
-------------------------------

Release 1.2 shares one recursion step between the partition's down and up
passes, and every output of ``rpo_top`` and ``rpo_strip`` must stay cycle
for cycle what it is in release 1.1, from reset on. The held testbench
checks port timing to the cycle, but sign-off's ``equiv`` and ``rtl``
checks compare the 1.2 netlists with the 1.2 RTL only. Three own checks
cover the change.

Lockstep with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``make lockstep`` takes release 1.1's RTL out of commit 93efee3
(``tests/lockstep_release.py``), renames its modules with the prefix
``rpo11_``, and simulates it beside the present RTL
(``tests/lockstep_tb.sv``). The rules of a strip-row's tie and of the
framing flags' clear changed after release 1.1, so ``rpo_subbin.v`` comes
from commit a3afcc1 and ``rpo_top.v`` from commit 023eebe, which made those
changes and nothing else in them (``LOCKSTEP_TAKE``). Both tops get the same stream, both partitions
the inputs that the 1.1 top gives its partition of one strip, and every
output of both levels, ``scan_out`` included, is compared with ``!==`` in
every cycle from time 0. Ten seeds run about 125,000 cycles each: eight at
the window of 12 (two with unknown idle fields), one at 13 and one at 16.
The stimulus is written from *Serandite-RPO interface*, and a run fails if
any of these did not happen in it:

- frames at the shortest interval, the next frame's rows arriving while the
  up pass sends its own;
- frames dropped (a short row, a start of frame during intake) while an
  earlier frame is in its up pass, with the flag seen on ``stat_error``;
- a configuration packet whose last word comes in the cycle before an
  accepted start of frame, and packets cut by a start of frame;
- resets of the minimum length in traffic, and during an up pass;
- accepted starts of frame at all four slot phases;
- back-pressure from ``prof_ready`` and an overrun.

``make lockstep-fails`` runs seed 1 on two copies of the RTL, one with an
extra register on ``stat_done`` and one with the partition's ``vsum_`` bus
one cycle late, and passes only if both fail at their first mismatch. It
then runs seed 8 on a copy with top mutant 5
(``tests/cases/lateral_cap_mutant.py``), which must fail on ``prof_data``.
The mutant shows only where the windows of neighbouring strips stand apart,
which sign-off's bench never makes; seed 8 first shows it at cycle 71,586.

Partition bench of both passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/strip_passes_tb.sv`` drives ``rpo_strip`` at its ports and keeps its
own model of the vertical recursion (*Serandite-RPO plan*, section
*Vertical recursion*), built from the pixels and configuration that it
sends. It checks every bank word and write address, every ``vsum_`` beat,
the down pass's valids in the cycle after an abort in each stage, that no
bank write follows an abort, and the reset values of 76 registers of the
vote unit, both passes and the shared step while the reset is held.
``make mutant-tests`` runs three seeds. ``make mutant-tests-fails`` applies
each of six mutants that survive sign-off's mutants check (see `Mutants`_)
to a copy of the RTL and passes only if the bench stops on each. On the
release 1.3 RTL, at seed 1, it stops them as follows:

==================================== ========================================
Mutant                               Stopped by
==================================== ========================================
down pass minimum, bit 2 stuck at 0  bank word of frame 1, row 1
up pass minimum, bit 4 cleared when  ``vsum_`` beat of frame 1, row 254
held
up pass neighbour terms not reset    reset value while the reset is held
``u_vote.vote_select`` not reset     reset value while the reset is held
down pass sum valid without abort    down pass valids after an abort
up pass tail valid stuck at 1        reset value while the reset is held
==================================== ========================================

The two minimum mutants add a constant to a row's path costs, which the
top's lateral stage cancels, so the top-level bench passes them. The up
pass's tail valid held at 1 is drawn at the top only, and is stopped only
on its reset value, because no input at the ports tells it apart. The
partition's sixth survivor, the down pass's write address loaded in every
cycle, differs from the RTL only when a row starts within four cycles of
row 255's bank write, which the interface rules out. It is listed in the
sign-off pending list with that reason.

Shared step assertions
~~~~~~~~~~~~~~~~~~~~~~

Assertions in ``rpo_path_step`` check that no stage is claimed by both
passes in one cycle and that, over two cycles out of reset, every up-pass
valid follows the stage before it. They run in every bench run on RTL and
in the gate-level runs of the top, where the partitions are RTL.
``make step-assertions`` drives the step alone with both passes on their
phases and must pass; ``make step-assertions-fails`` must see the
assertions stop a run whose down pass starts on the up pass's phase and one
that drops an up-pass stage.

Frames without votes
~~~~~~~~~~~~~~~~~~~~

A frame's solution is the prior of the frame two later, so a frame whose
strip-rows have no votes, or votes too few to change a cost, must leave the
road where it was (*Serandite-RPO plan*, section *Disparity and confidence*).
``make novote`` checks this with ``tests/novote_tb.sv`` at windows 12, 13 and
16. After the minimum reset the bench sends twelve frames, each after 64
quiet cycles and of 256 rows of 6 beats without gaps, while ``prof_ready``
stays high. Every lane is 64.0 px with up to 3/16 px of noise, except in
frame 4, which differs by variant:

============ ================================================================
Variant      Configuration and frame 4
============ ================================================================
``blind``    reset values; every lane 0.0 px, so no row has a vote
``step``     reset values; every lane 73.0 px, outside every window
``level``    one packet writing register 0 with ``vote_shift`` 2 and the
             other fields at reset; the first three beats of each row carry
             the road and the rest 0.0 px, so each strip-row has 3 votes,
             3 >> 2 = 0, and every cost is cost map entry 0
``map``      one packet writing register 1 with the cost map entries 63, 63,
             55, 51, 47 and 43, which lower a cost only from two votes on;
             the first beat of each row carries the road and the rest 0.0 px
============ ================================================================

In every variant each strip-row of frame 4 has level totals. Every entry of
every frame must equal the reference model's, every entry of frame 4 must
keep its prior, ``0x0400`` (64.0 px, confidence 0), and every entry of
frames 6 to 11 must be 64.0 px with a confidence above 0. A run also fails on
a row out of order, a missing frame, an unknown output, any ``stat_error``
flag or a time-out. A run takes about 20,300 cycles.

``make novote-fails`` runs the bench on two RTL copies and passes only if
each run fails with a mismatch in frame 4. The first has the trees' centre
order taken out of ``rpo_subbin``, so every tie goes to the lowest
candidate; all twelve runs must fail. The second has release 1.5's
``rpo_subbin.v`` (commit 344d28e), whose trees order the candidates from
``floor(W / 2)`` only in rows without votes; the ``level`` and ``map`` runs
must fail. On that copy frame 4 solves to 58.0 px at windows 12 and 13 and to
56.0 px at 16, and at the even windows frames 6, 8 and 10 keep that value,
since their windows miss the road and their rows get no vote. At window 13
frame 6's window still reaches the road, so only frame 4 shows the fault.

Not checked, or weak
--------------------

- Sign-off's bench runs the built window of 12 only. Windows 13 and 16 run
  in the lockstep and no-vote tests, windows 14 and 15 in none.
- The no-vote test covers whole frames whose strip-rows have level totals
  in all four strips. A level strip beside strips with votes, whose totals
  the lateral pass tilts, is not in it.
- The cycles of ``stat_done``, ``stat_busy`` and ``stat_error`` bits 0 and 1
  are the interface's (*Serandite-RPO interface*, section *Status*), so a
  change of pipeline depth changes the interface and the bench together.
- Bit 2 of ``stat_error`` is checked when the scoreboard sees an overrun,
  not to the cycle. Bit 3 is never provoked, because the partitions can't be
  made to disagree from the ports.
- The overwrite check after an overrun has a margin of 8 cycles and takes
  the write cycle of each row from ``stat_done``. A cut up to about two rows
  early would pass.
- The model and the RTL share the readings of the interface that its last
  commit settled. A misreading common to both is not found.
- The four-state run is one frame with one configuration. An unknown in an
  ``if`` condition reads as false, so an unknown can vanish instead of
  reaching an output. The copy without the slot counter's reset shows this,
  as it fails by losing the frame, with no unknown output.
- The scan shift run checks shift only, with zero delays and typical cell
  functions. Capture, the change of ``scan_en`` between shift and capture,
  and the SRAMs are not simulated. The clock gate model is the project's own.
- In sign-off's gate-level runs of the top the partitions are their RTL,
  and in the partition's runs the top is RTL. ``hier-sim`` simulates the two
  final netlists together, but only the ``workload`` and ``reset`` runs by
  default, with no delays and with the kit's functional SRAM models. The
  other seven tests, ``random`` with seed 1 only, passed on the whole
  hierarchy once from ``x`` (``HIER_TESTS``), and are not part of the
  target.
- The partition bench stops three of its six mutant copies only on a
  register's value while the reset is held, which it reads inside the
  design. For the up pass's tail valid held at 1 no test at the ports can
  exist (see `Mutants`_), and the argument for it was checked by simulation
  only, not proved.
- The output cut assertion is not in sign-off's bench, so sign-off's bench,
  gate-level, coverage and mutant runs don't carry it. It runs only in
  ``output-checks``, on the RTL. A gate-level netlist has no ``rpo_output``
  to bind to, so no netlist run checks it.
- ``hier-sim-fails`` changes the first ``sg13g2_nand2_1`` of the partition
  netlist. On another build that gate may lie where no run reaches it, and
  the target then fails for want of a failure.
