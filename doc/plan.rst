Serandite-RPO plan
==================

Serandite-RPO solves a road profile for every stereo frame. The stereo
matcher streams disparities for four lateral road strips. Each strip-row is
voted into a window of ``W`` candidate disparities around a prior, the costs
are smoothed down the frame and back up it by a semi-global recursion, and the
four strips are then smoothed across the road. The result is one 16-bit entry
(12-bit disparity in 8.4, 4-bit confidence) per strip and row. It goes to the
planner interface and is kept as the prior of a later frame.

The block runs at 135 MHz on IHP SG13G2. It is built as a top level,
``rpo_top``, and one hardened partition, ``rpo_strip``, which is placed four
times (``u_strip0`` to ``u_strip3``, strip 0 the westmost). The ports,
registers and rules seen from outside are in *Serandite-RPO interface*. This
page is the specification of the function, the pipeline, the memories, the
clocking and the floorplan.

Function
--------

All arithmetic is on unsigned integers. Each width below is chosen so that no
sum can exceed it, which the bounds column shows, so every sum saturates in
the sense that it never wraps.

Window base
~~~~~~~~~~~

A row's prior ``p`` is 8.4. Its window base is

.. code-block:: text

   b = clamp(((p + 8) >> 4) - floor(W / 2), 0, 256 - W)

Candidate ``k`` (0 to W - 1) of the row stands for the integer disparity
``b + k``.

Votes and costs
~~~~~~~~~~~~~~~

A pixel ``d`` of the strip votes for candidate ``k = ((d + 8) >> 4) - b`` if
the pixel is inside the strip's columns and ``0 <= k < W``. Each candidate's
count ``n(k)`` is 10 bits and holds at 1023. The row's cost is

.. code-block:: text

   C(r, k) = cost_map[min(n(k) >> vote_shift, 15)]          (6 bits)

A strip-row in which no pixel voted is marked *no-vote*.

Vertical recursion
~~~~~~~~~~~~~~~~~~

One step takes the path costs ``L'`` of the row before (base ``b'``) to the
row's own costs (base ``b``). The previous row is aligned by the change of
base: candidate ``k`` of this row meets candidate ``j = k + b - b'`` of the
previous one. A term whose index falls outside 0 to W - 1 is left out.

.. code-block:: text

   m'      = min over all j of L'(j)
   S(k)    = min( L'(j), L'(j - 1) + P1, L'(j + 1) + P1, m' + P2 )
   L(r, k) = C(r, k) + S(k) - m'

The term ``m' + P2`` is always present, so ``S(k) - m'`` lies in 0 to P2 and
``L`` is at most 63 + 255 = 318, in a 10-bit field.

- The down pass runs the step from row 0 to row 255 with ``P1 = p1_vert``,
  ``P2 = p2_vert``, starting from ``Ldown(0, k) = C(0, k)``.
- The up pass runs it from row 255 to row 0, starting from
  ``Lup(255, k) = C(255, k)``.
- The combined vertical cost is
  ``V(r, k) = Ldown(r, k) + Lup(r, k) - C(r, k)``, at most 573, sent in
  11 bits.

Lateral recursion
~~~~~~~~~~~~~~~~~

For every row the same step runs across the strips, with the strip's base in
place of the row's and ``P1 = p1_lat``, ``P2 = p2_lat``:

- left to right, ``Llr(0, k) = V(0, k)``, then strips 1 to 3;
- right to left, ``Lrl(3, k) = V(3, k)``, then strips 2 to 0;
- ``T(s, k) = Llr(s, k) + Lrl(s, k) - V(s, k)``.

``Llr`` and ``Lrl`` are at most 573 + 255 = 828 (12-bit fields), and ``T`` at
most 1,083 (12 bits).

Disparity and confidence
~~~~~~~~~~~~~~~~~~~~~~~~

For each strip, ``k*`` is the candidate of least ``T``. A tie goes to the
candidate nearest ``floor(W / 2)``, the lower of two equally near, so that a
row whose totals are level, with votes or without, keeps its prior. With
``a = T(k* - 1)``, ``m = T(k*)`` and ``c = T(k* + 1)``:

.. code-block:: text

   if 0 < k* < W - 1 and not a = m = c:
       num = a - c                      (signed)
       den = 2 * (a + c - 2 * m)        (at least 2, since a, c >= m)
       off = sign(num) * floor(16 * |num| / den)      (-8 to 8)
   else:
       off = 0
   disparity = 16 * (b + k*) + off      (0 to 4,088)

A minimum at either end of the window gets no offset. The offset is 0 where
a = m = c. The confidence compares the best candidate with
the best one that is not its neighbour:

.. code-block:: text

   m2   = min over k with |k - k*| >= 2 of T(k)
   conf = 0                                    if the strip-row is no-vote
          min(15, (m2 - m) >> conf_shift)      otherwise

The solved row is written into the profile store, and its disparities are the
priors of the frame two frames later.

Priors
~~~~~~

The profile store has two banks. Complete frames are numbered from 0 after
reset. Frame N is solved into bank N mod 2, and reads its priors from the same
bank, which holds frame N - 2's solution. A bank is valid once a whole frame
has been solved into it; until then, priors come from the default priors of
the frame's configuration set. During frame N's up pass the top re-reads each
row's prior from bank N mod 2 just before the solved row replaces it, and
sends it to the partitions on ``upr_``, so that the up pass can rebuild the
row's base.

Frame N + 1 can need row 0 of frame N - 1's solution, which is solved last.
It is written by cycle 1,078 after frame N - 1 ends, and frame N + 1 can start
no sooner than cycle 1,152, because frame N takes at least 1,024 cycles and
two blankings of 64 lie between.

Units and pipeline
------------------

============== ========= ====================================================
Unit           Level     Job
============== ========= ====================================================
front end      top       registers the stream, collects configuration packets,
                         counts columns, rows and quiet cycles, accepts or
                         drops frames, fetches each row's prior, and sends each
                         strip its pixels
vote and cost  partition histograms one strip-row into W bins around the
                         prior, double-buffered, and maps counts to costs
down pass      partition the vertical recursion, rows 0 to 255, as rows arrive;
                         writes C and Ldown of each row as one word
up pass        partition after the frame, reads rows 255 to 0, runs the
                         recursion, and sends V on ``vsum_``
recursion step partition the five stages of the vertical recursion, shared by
                         the down and up passes
lateral stage  top       both lateral recursions, T, minimum, subbin offset and
                         confidence
profile store  top       two banks, ping-pong
output         top       reads solved rows from the store, valid/ready, with a
                         skid buffer
============== ========= ====================================================

Each vertical pass advances one row every four cycles. The recursion is a
four-cycle row-to-row loop: align the previous row, take the three-way and P2
minimum, subtract the previous minimum and add the cost, and find the new
row's minimum. The up pass runs at exactly that rate, so the solve latency is
fixed to within the wait of up to three cycles for a bank slot.

The lateral stage runs both directions in parallel. Each direction has one
three-stage step that serves its three strip steps in turn, because the three
steps of a row fall on different cycles of the four-cycle row period. Six
separate steps of four stages, as first planned, came to about 50,000 cells
in a trial synthesis, twice the top's own size. The shared step needs
``vsum_`` beats at least four cycles apart, which the partitions guarantee
and an assertion in the lateral stage checks.

Shared recursion step
~~~~~~~~~~~~~~~~~~~~~

Both vertical passes run on one recursion step, ``u_step`` in the
partition. A row takes five register stages of the step, one cycle each.
The down pass starts its rows on phase 3 of the slot counter and the up pass
on phase 0, so stage n of a down-pass row falls on phase (n + 2) mod 4 and
stage n of an up-pass row on phase (n + 3) mod 4. The two passes never claim
one stage in the same cycle.

===== ============================== ====== ====== ==========================
Stage Work                           Down   Up     Result registers
===== ============================== ====== ====== ==========================
1     align the previous row         3      0      aligned terms (shared)
2     cap at m' + P2                 0      1      capped terms (shared)
3     add the cost, subtract m'      1      2      L of the pass
4     neighbour terms, group minima  2      3      neighbour terms of the
                                                   pass, group minima (shared)
5     row minimum, P2 ceilings       3      0      m' and ceilings of the pass
===== ============================== ====== ====== ==========================

A register that only the next stage reads, in the next cycle, is shared by
the passes. A register that carries one row to the next is kept per pass,
because the down pass starts a row only when one has arrived, so its row
state must hold across any gap while the up pass runs. Each pass also keeps
its own stage valids, its own first-row flag and its own penalties. The down
pass uses the configuration's active set, which after a start of frame is
already the next frame's, and the up pass the set that it took when its
frame completed. Each stage takes its inputs (the pass's L, neighbour terms,
alignment shift, costs, minimum, ceilings and penalties) from the down pass
when the down pass's valid for that stage is set, and from the up pass
otherwise.

An abort clears the down pass's valids only. The frame before a dropped
frame is solved as usual, so its up pass continues through the abort.

The step's shared registers are clocked through a gate of their own that
either pass opens (a start, a valid of any stage, or reset), because the up
pass's gate is closed while no up pass runs. Every load of these registers
happens under one of those conditions. Each pass keeps its row state, its
valids and the control that is loaded on other events (the up pass's penalty
snapshot at frame completion, the frame's address order, and the first-row
marks) on the clock that it has today, the down pass on the free clock and
the up pass behind its own gate. Assertions in the step, which run in
every testbench run, check that no stage is claimed by both passes in one
cycle and that, outside reset, every up-pass valid follows the previous
stage's valid of the cycle before and the first stage's valid follows the up
pass's row start, so that an abort never changes one.

A trial synthesis of one step alone at W = 12, built for area, gives 6,534
cells, 574 of them registers. The down pass's copy is smaller, because it
has no combined output. Sharing removes one copy of the
five stages' logic and of about 270 stage registers, and adds about 600
two-way selects. The estimated net saving is 4,000 cells in each partition,
16,000 in the design. The latency and every port's timing are unchanged,
because each pass's rows go through the same stages on the same phases as
before.

Slot counter
~~~~~~~~~~~~

A four-phase slot counter runs freely from reset in every partition. All
partitions leave reset in the same cycle, so their counters agree. The up
pass reads a bank on phase 0 and the down pass writes on phase 2.

Partition banks
~~~~~~~~~~~~~~~

Each partition has four banks, ``u_bank0`` to ``u_bank3``, of
``RM_IHPSG13_1P_256x48_c2_bm_bist`` at the built window of 12
(``RM_IHPSG13_1P_256x64_c2_bm_bist`` from 13 to 16). A row's word holds the W
candidates packed from bit 0, 16 bits each:

============== ==============================================================
Bits of k      Content
============== ==============================================================
5:0            C(r, k)
15:6           Ldown(r, k)
============== ==============================================================

Candidate k is in bits 16k+15 to 16k of the word. At W = 12 the word is
192 bits and bank b holds bits 48b+47 to 48b, three candidates. From 13 to 16
bank b holds bits 64b+63 to 64b. Ldown is at most 318, so bit 9
of its field is always zero; bit 9 of candidate 0's field (word bit 15) holds
the row's no-vote mark instead.

The address order alternates with every complete frame: row r at address r
in even frames and at 255 - r in odd ones. The up pass of frame N reads row
255 first, from the address that frame N + 1's down pass writes first, and
both then move through the addresses in the same direction. The up pass
starts as soon as the frame ends and the next frame's first row comes at
least 64 cycles later, so the next frame's down pass writes each address
after the up pass has read it.
A dropped frame keeps the order.

Every bank interface moves its words in four beats of a quarter word over a row's
four cycles, through registers beside the bank, so that the upper banks'
traffic fits the gaps beside the bank column (see `Floorplan`_). The SRAM's
``A_DLY`` is tied high, its BIST inputs are inactive and its bit masks are
all ones. Its read data goes straight into a register, because the macro's
clock-to-output is 5.15 ns at the slow corner.

Profile store
~~~~~~~~~~~~~

Two banks, ``u_store0`` and ``u_store1``, of
``RM_IHPSG13_1P_256x64_c2_bm_bist``. A row's word holds the four strips'
entries as ``prof_data`` does, at address r. The slots are in *Serandite-RPO
interface*, section *Shared resources*.

Solve latency
~~~~~~~~~~~~~

================================================================ ==========
Step (from the last beat of row 255)                             Cycles
================================================================ ==========
front end to the partition's vote unit, equal for all strips     4
close histogram, map costs                                       3
down pass of row 255, wait for the write slot                    7
four-beat transfer and bank write                                5
first up-pass read, four-beat transfer, registered               7
up pass, rows 255 to 1                                           1,020
row 0, combine, partition output register                        6
transfer to the lateral stage                                    3
lateral steps, both directions in parallel                       13
sum, minimum, subbin offset, confidence                          8
store write slot, output read, output register                   4
total (requirement: 1,100)                                       1,080
================================================================ ==========

The testbench measures the latency of every frame (last pixel beat to the
``prof_last`` beat, with the planner ready). The built design takes 1,068
cycles in the ``workload`` run and up to 1,070 in the ``reset`` run, where
the slot phase differs. The lateral stage's shared step takes one cycle
less than the table gives.

Clocking, reset and test
------------------------

One clock, ``clk``, and no crossings. The clock enters at the middle of the
south edge into the top's band. The top's tree drives the four partition clock
pins, which lie at four distances from the port along the band, and the top's
own flops and store SRAMs. The partition is one abstract with one internal
insertion, so the top delivers the clock to the four partition pins with
equal latency, and builds its own sinks to the partition's internal insertion.
Flops and SRAM pins of both levels then fall within the 0.7 ns skew target,
and insertion stays under 5.1 ns.

``rst_n`` is synchronous to ``clk``. It is registered once at the top and
again at each partition boundary, with as many stages as ``pix_``, and the
pipeline drives the reset pins of the flops that have a reset. The flops
without one, 4,386 at the top, have their reset pins tied high. The
interface gives the minimum reset.

Full scan: plain flops are swapped for ``sg13g2_sdfrbpq_1`` after the
floorplan and stitched by location after global placement, four chains per
partition and four at the top. Chains 0 to 15 run through the partitions
(strip s owns chains 4s to 4s + 3), 16 to 19 through the top. Every scan port
has a top-level flop beside it, in its chain. Clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``rpo_clock_gate``, with the test
enable on ``scan_en``, on the vote bins, the up pass, the recursion step,
the lateral stage and the configuration registers.

Clock nets' routing rule
~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage of each level gives the upper levels of its tree one
non-default rule. It keeps the default widths and spaces the wires wider
than the default, as the table gives. In the partition the rule covers the
upper half of the tree's levels (23 of 664 clock nets in release 1.3). In
the top it covers every level but the register nets, the nets into the
partitions included (302 of 1,006), because the partitions cover more than a
quarter of the core. The register nets of both levels keep the default
rule.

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

Release 1.4 keeps this rule. It was tried on the partition against the rule
on every level but the register nets, and against that with the register
nets at twice the default spacing (run record *Clock nets' routing rule of
the partition (clock-1)*). No rule moved a clock arrival under switching
neighbours. The wider leaf spacing took the clock's coupling share from
48.7% to 45.7% and cost 33 ps of setup, and the windowed misses of the
partition were on data nets under every rule. There is no shielding in the
flow.

Crosstalk
~~~~~~~~~

Sign-off and the layout stages time every coupling as grounded. The
release's layout is also timed flat with switching neighbours, once with
the layout tool's timing windows, which is an own step of the sign-off run,
and once in the open timer as a reference with the couplings doubled on the
late side and dropped on the early side (*Serandite-RPO constraints*,
section *Timing with switching neighbours*). Its grounded timing must equal
the flat timing, and the ports are timed again against the hand-off's
constraints, whose port delays count from the ``clk`` port, for the
integrator's table of margins.

On release 1.3's top, the windows took 1.6 ns of setup from paths whose
grounded timing met. Each loss sat on a slow edge: a weak buffer, inverter
or gate driving a long net along the band or a net of fanout four in the
lateral stage, whose edges the library allowed up to its own limit. The top's
repairs therefore hold every edge to 0.35 ns. This cost 11% of the top's
cell area, and with it the top's setup met with windows (run record
*Crosstalk repairs of the top (xtalk-3)*).

A few hold ends at SRAM pins remain below the aim with windows. Each level
has a repair stage between detailed routing and the final database for
them: the routed layout is extracted, the windowed timing names the hold
ends below 0.03 ns, and each gets one delay cell, chosen and checked with
the ordinary timing, so that no other stage pays the crosstalk margin.

Floorplan
---------

The die is 2:1, wider than tall. The four partitions stand side by side across
its northern part, west to east in strip order, with channels of at most
40 um between them. The top's logic fills a band along the whole south edge,
so no top logic lies between partitions.

============ ============ ============
Instance     Place        Orientation
============ ============ ============
``u_strip0`` west         R0
``u_strip1`` centre-west  R0
``u_strip2`` centre-east  MY
``u_strip3`` east         MY
============ ============ ============

Every partition pin is on its south edge, facing the band. The ``vsum_`` pins
sit at the abstract's east end, so with the mirrored eastern pair all four
buses land toward the die centre, where the lateral stage sits. The front end
holds the west end of the band, and the profile store and output the east
end. The two store SRAMs lie side by side along the south edge of the band,
pins facing north.

Inside the partition the four banks stack in a column at the north end, all
in R0, pins facing south. Bank 0 faces the logic directly. Banks 1 to 3 each
face a channel of at least 60 um above the bank below, which holds that
bank's interface registers. Their traffic reaches the logic through the side
gaps between the banks and the partition's east and west edges.

Size and outline
~~~~~~~~~~~~~~~~

The first estimate of 17,000 cells in each partition and 14,000 in the top,
82,000 in all, did not hold. At a window of 12, the smallest the design
allows, release 1.1 placed 22,843 cells in each partition and 31,543 in the
top after the clock trees and repair, 122,915 in the design (run records
*Strip partition on its final outline (strip-r2, strip-r3)* and *Top level
on the reshaped outline (top-r6 to top-r16)*). The syntheses of run record
*Window sizing at the first synthesis* give the reason. The partition's two recursion steps, whose alignment shifters
grow with the window, and the top's lateral stage are larger than estimated.

Release 1.2 takes out what the function does not need. The two passes share
one recursion step (see `Shared recursion step`_), and the tied pins of each
SRAM share tie cells in groups of up to eight neighbouring pins of one value,
where the repair gave every pin a cell of its own. A macro with a word of N
bits has 3N + 14 tied pins (``A_DLY``, ``A_BM`` high, the BIST inputs low), so
the groups take 21 cells at a 48-bit bank in place of 158, and 27 at a 64-bit
store SRAM in place of 206. In 1.1 that was 632 cells in each partition and
412 in the top.

The partition's width is fixed by its bank column. The gaps beside the
column carry the upper banks' beats and must be at least 120 um wide from
the column to the partition's edge, so the partition is at least
596.48 + 2 x 120 = 836.48 um wide, 836.64 um on the site grid, which leaves
gaps of 120.08 um. Its core holds the placed cells and the banks at 52%, so a
partition with fewer cells grows shorter:

.. code-block:: text

   core height = ((placed area) x (1 + growth through routing) + 283,400 um2)
                 / 0.52 / 828.96 um

The 52% holds as routed, so the partition is at about 50% after global
placement. The row of four partitions with channels of 20.16 um and edges of
10.08 um is then 3,427.20 um wide. The die is 2:1 and a whole number of
3.78 um rows tall, so its floor is 454 rows, 3,432.24 x 1,716.12 um
(5.89 mm2). The core, not the die's edge, keeps to the 0.48 um site grid.
The die cannot be smaller without a narrower bank column. From the north,
the die holds an edge of 11.34 um, the partitions, a halo of 7.56 um and the
top's band, which ends at a south edge of 11.34 um. The band takes the
height that the partitions leave, 283.50 um (75 rows) at the floor, and it
must hold the top's cells as routed beside the store SRAMs:

.. code-block:: text

   band height = (((synthesized area + scan swap) x (1 + growth) + spares)
                  / 0.665 + store SRAMs with halos) / 3,427.20 um

================================ ============================ ===============
Input                            Source                       Release 1.3
================================ ============================ ===============
synthesized area                 the top's synthesized        425,803.4 um2
                                 netlist
scan swap                        each plain flop's area       75,246.8 um2
                                 against ``sg13g2_sdfrbpq_1``
growth                           routed cells of the last     11% (1.3),
                                 release against the two      26.4% (1.5)
                                 above
spares                           the top's spare groups       10,524 um2
                                 (section `Spare cells`_)     (1.5)
store SRAMs with halos           2 x 789.52 x 123.82 um       195,517 um2
band width                       the row of partitions with   3,427.20 um
                                 its two edges
================================ ============================ ===============

The band width is the narrowest that a die holding the row can have, so a
grown die holds the band with room to spare. The growth is what the clock
tree, repair, tie cells and diodes add to the top's synthesized cells, and
each release measures it again on its routed top. The 66.5% is the
utilization at which the top's global route overflowed least over three
placement seeds, and 72% at the floor overflowed more (run record *Band,
outline and global route of the 1.3 top (route-2)*). It leaves the store
SRAMs out, where the partition's 52% counts its banks in. Releases 1.0 to 1.2
took the synthesized cells and the scan swap at 60%, which gives nearly the
same height, since 1.11 / 0.665 lies within 0.2% of 1 / 0.60. The figures
above hold at a window of 12. A window of 13 to 16 takes 64-bit banks, and
the bank column, the partition's width and the band's inputs are then
derived again.

If the band is too low at the floor, the die grows at 2:1 by whole rows until
the band holds its need, with the partitions at their least width and in the
middle of the die's width. That leaves die width unused beside the row.
The die-area goals of the sign-off limits are 6.5 mm2 for the top and
1.3 mm2 for the partition. At 2:1 the top may grow to 476 rows (6.475 mm2),
which leaves a band of at most 97 rows. A band that needs more must come
from fewer cells in the top, not from a larger die. A
wider and shorter partition would waste less in that case, but the bank
column and the partition's width stay as they are.

In release 1.2 the partition synthesizes to 15,129 cells, 247,829 um2 with
39,656 um2 more from the scan swap (2,732 flops), so its core is
828.96 x 1,394.82 um and the partition 836.64 x 1,402.38 um (1.173 mm2
against 1.281 in 1.1). Routed, it holds 18,136 cells at 51.79%. Its height
leaves the band 283.50 um, where the top's cells need 300.71 um, so the die
grows to 3,477.60 x 1,738.80 um (6.047 mm2 against 6.393 in 1.1). The
partition is 6.7% above its estimate of 17,000 cells, the top, at 32,046
cells, 129% above its 14,000, and the design at 104,590 cells 28% above
82,000.

Release 1.3 keeps the partition and mends the top's layout. Without the
blanket diodes at the partition boundary, with the registers' reset pins
tied in groups by place and with hold repaired against the partition's own
figures, the top holds 29,193 cells in its final layout, 559,628 um2, where it
synthesizes to 23,835. It stays 109% above its estimate of 14,000. Its RTL
holds 5,184 registers, and the layout adds the scan enable's buffer tree,
the clock tree, 630 tie cells, 580 hold cells and the repair buffers of the
long buses along the band. The band needs 301.08 um, so the die grows to 459
rows, 3,470.04 x 1,735.02 um (6.021 mm2), and the design holds 101,737 cells
in the final layouts of both levels, 24% above 82,000. *Serandite-RPO
release notes*, section *Release 1.3*, gives the release run and the figures
of each level.

In release 1.4 the top's repairs hold every edge to 0.35 ns, which took its
routed cells to 633,271 um2, 26.4% above the synthesized cells and the scan
swap, against the 11% that its band was sized for, so the routed cells
filled about 74.7% of the band. Release 1.5 derives the band again with that
growth and with the top's spares, and the die grows by whole rows at 2:1
(*Serandite-RPO top-level floorplan*, section *Die and band*).

Partition boundary
~~~~~~~~~~~~~~~~~~

The top closes setup and hold at the partition pins against the partition's
port budgets (*Serandite-RPO constraints*), so that the partition can be laid
out again within them. Antennas are closed against the partition as laid
out: the top's antenna repair reads the gate and diffusion areas and the partition's
own metal on each pin, per layer, from its abstract. Each level's views are
written from its final layout, and a new partition layout gives new views,
which lay the top out again. Sign-off times the top against the partition's
own views, and a stricter copy of the kit's antenna deck checks the merged
GDS, which holds the partition's own wires.

Spare cells
-----------

From release 1.5 both levels carry spare cells, so that a change after the
base masks are made can be wired in metal. The spares are no part of the
function. They are counted apart from the function's cells in every cell
figure, and the size estimate does not count them. Every spare instance and
every net that only spares use has a name that begins with ``spare_``, and
the flow, the checks and a later change find them by that prefix alone.

Group content
~~~~~~~~~~~~~

The spares stand in groups, all alike at both levels. A group holds what a
small logic change needs near where it is made, and what a hold repair on a
changed path needs, since no cell can be added then:

========================= ===== ============================================
Cell                      Count Use
========================= ===== ============================================
``sg13g2_nand2_1``        2     two-input gates, inverting
``sg13g2_nor2_1``         2
``sg13g2_and2_1``         1     two-input gates, non-inverting
``sg13g2_or2_1``          1
``sg13g2_inv_1``          2     inversions, and a gate's missing polarity
``sg13g2_mux2_1``         1     a select, or any function of two inputs
``sg13g2_a21oi_1``        1     a three-input and-or term in one stage
``sg13g2_buf_2``          1     a new wire longer than one group pitch
``sg13g2_dlygate4sd3_1``  1     hold delay on a changed path, about 0.22 ns
                                at the fast corner
``sg13g2_sdfrbpq_1``      1     a new register, of the kind that the scan
                                swap leaves, with the asynchronous reset that
                                every register of both levels has
``sg13g2_tielo``          3     the group's low inputs, 7 each
``sg13g2_tiehi``          2     the group's high inputs, 3 each
========================= ===== ============================================

A group is 13 spare cells and 5 tie cells, 210.47 um2 (174.18 um2 of spares
and 36.29 um2 of ties). Its six two-input gates cover both polarities of an
and and of an or, and the multiplexer and the and-or gate give a function of
three inputs in one cell. The delay cell is the largest of the three that
the layout stages already use for hold (0.22 ns of hold at the fast corner,
run record *Crosstalk repairs of the top (xtalk-3)*), so one cell
mends the usual shortfall of a changed path.

Ties
~~~~

Every spare input is tied to the value at which the gate passes an input
once that input is cut from its tie: the inputs of ``nand2`` and ``and2`` go
high, all others low. Cutting either input of a ``nand2``, ``nor2``,
``and2`` or ``or2`` then makes an inverter or a buffer of it. The ``mux2``,
held at select 0, passes ``A0`` alone, and the ``a21oi`` inverts ``B1``
alone, since its ``A1`` and ``A2`` are held low. Using ``A1`` or ``S`` of the
``mux2``, or ``A1`` and ``A2`` of the ``a21oi``, takes a second cut and a
tie to one of the group's ``tiehi`` cells, which drive 3 of their 8 loads
each. The tie cells are shared within the group, at most eight inputs to a
tie cell (the kit's fanout limit), and the ties reach the inputs by routed
wires, so that a change cuts a wire and no cell. The inputs are dealt out
over the ties of their value in turn, so that two inputs of one cell sit on
different ties (the flop's five low inputs share three), because the router
joined two inputs of one cell on the same tie through a single Via1 and a
Metal1 jumper (run record *Spare cells and the band of release 1.5
(spares-1)*). A group has two ties of each value for that reason.

The flop's clock, reset, data, scan data and scan enable are tied low. The
clock held low keeps the flop out of the clock tree, so the tree builder
neither counts it as a sink nor balances it, and it draws no clock power.
The reset held low keeps its output at 0 from power-up, in silicon and in
four-state simulation, so it can never send an unknown into a change that
takes it. A change that uses the flop joins its clock to a leaf net of the
tree that clocks the registers it works with, behind the same clock gate,
and not merely to the nearest leaf, since a leaf behind another gate stops
at other times. That leaf was not balanced for the new sink, so setup and
hold of every flop on it are timed again.

Masks of a later change
~~~~~~~~~~~~~~~~~~~~~~~

The cells' pins are on Metal1. A spare output that carries no via would need
a new Via1 for its first connection, so every spare pin has a Via1 and a
short Metal2 stub in the base layout:

* Every tied input is reached by its tie net through a Via1 from Metal2. In
  the partition no signal routes on Metal1. The top routes its signals on
  Metal1 too, because its global route needs that layer, and its spare tie
  nets get a routing rule whose Metal1 width (2 um) is wider than any gap
  between a group's cells, so that the router can draw them no Metal1
  wire.
* Every spare output carries a Via1 and a Metal2 stub of the layer's least
  area, drawn by the flow on the output's own net before detailed routing,
  as fixed wiring that the router keeps and routes around.

A change then cuts tie wires on Metal2 or above and joins the stubs with new
Metal2 and upper wires, so it must touch Metal2 and the layers above it that
its new wires use, and leaves Metal1 and Via1 as they are. A function net
that the change must cut is cut where it runs on Metal2 or above. In the
partition every function net meets its pins through a Via1. At the top a
function net can reach a pin by a short Metal1 jog or join two pins on
Metal1, so a change lists the nets it cuts and shows that each has a
Metal2 or upper wire between the pins that it separates. The flow counts,
on the routed layout, the spare pins that have no Via1 and the spare nets
that hold Metal1 wire, and fails on either.

Keeping the spares out
~~~~~~~~~~~~~~~~~~~~~~

The spares are placed by a stage of their own after global placement, on
the grid below, as fixed cells, and the detailed placement legalizes the
function's cells around them. They and their tie nets are marked dont-touch,
so no repair, resizing, buffer removal or hold repair of either level
changes, moves or buffers them. The scan swap has run before they exist, and
the stitch, the chain checks of both levels, the routed floorplan check, the
scan shift simulation and the hand-off's chain trace all skip the prefix.
Each of those checks keeps a failing case with a flop of the function out of
its chain. The flop's held clock keeps it out of the tree builder's sinks and
out of every timed path.

A change that takes a spare into the function renames it out of the prefix,
so that every check counts it as the function's. A spare flop so taken stays
out of the scan chains unless the change also stitches it in metal, and the
change's records list it as an unchained flop with that reason.

Grid
~~~~

Groups stand at the centres of a grid of equal cells over each level's
placement area. A grid point that falls on a macro, its halo or a place
without rows moves to the nearest place where the group's two rows fit.
A group is two rows tall and 37.44 um wide, with two sites between its cells
for pin access.

================================ ================= ===================
Figure                           Partition         Top
================================ ================= ===================
placement area                   828.96 x 1,394.82 band, 90 rows, the
                                 um core           core's width
grid                             4 x 7             25 x 2
pitch                            207.24 x 199.26   about 141 x 170 um
                                 um
groups                           28                50
spare and tie cells              504               900
area                             5,893 um2         10,524 um2
share of 1.4's routed cells      1.87% of          1.66% of
                                 315,455 um2       633,271 um2
farthest register, planned       within 210 um     within 160 um
================================ ================= ===================

The distance is Manhattan, from a register's cell centre to its nearest
group's centre. On an unbroken grid it is at most half of each pitch, 203 um
in the partition and 156 um at the top. In the partition the grid points on
the bank column move into the channels between the banks and into the side
gaps, where the banks' interface registers stand, and at the top the points
of the lower row over the store SRAMs move to the rows above their halos.
Each level's spare report gives the groups, cells, area and share, the
farthest register and the function's cells before and after the spares.

The spares add 0.51 points to the partition's routed utilization, from
51.79% in 1.4's final layout (315,455 um2 of cells and 283,400 um2 of banks
in a core of 1,156,250 um2) to about 52.3%, within 52 +- 1%, so its outline
is kept. The top's band
is derived again with them (*Serandite-RPO top-level floorplan*, section
*Die and band*).

Sizing case
~~~~~~~~~~~

A change of the confidence rule, planned for the release after 1.5, needs
about ten to twenty two-input gates in the top's subbin stage
(``u_lateral.u_subbin``). In 1.4 that unit's cells span x = 1,620 to 2,286
um (10% to 90%) over the band's whole height, with its confidence register
``novote_4`` at (2,160, 146) um. On the 1.5 grid, five columns of two groups
fall across that span, 10 groups with 60 two-input gates, 10 multiplexers and
10 and-or gates, and the two nearest groups to ``novote_4`` lie within one
grid pitch. The unit can move in 1.5's placement, so the release checks the
count on its own layout.

Power
-----

The partition has Metal1 rails, Metal5 straps that also cross the banks'
Metal4 supply pins, and TopMetal1 straps that are its supply pins. Its signals
stay on Metal1 to Metal5. The top has Metal1 rails, vertical TopMetal1 straps
over its band, Metal5 straps across both supply-pin bands of each store SRAM,
and horizontal TopMetal2 straps across the die, joined to the partitions'
TopMetal1 pins by a macro grid. The top routes signals up to TopMetal1. The
static IR-drop limit of 3% per rail is shared, 1.5% for each level, because
the drops of the two levels add.

Over the upper band, where the lateral stage's buses cross the TopMetal1
straps, every other via stack from a strap down to the rails is held off.
The stacks take Metal2 to Metal5 tracks in a column under each strap, and
the top's global routes overflowed on Metal3 and Metal5 where the buses
cross those columns. The area is a setting of the top's grid stage, from
x = 860 to 2,030 um and y = 170 to 314 um on 1.4's 459-row die: the five
straps of each net from the channel between ``u_strip0`` and ``u_strip1``
eastward, and the rails from y = 170.10 to 313.74 um, above the store SRAMs'
rows. Counting the straps of a net in the area from the west and its rails
from the south, both from zero, the stack on strap i and rail j is held when
i + j is odd, 97 stacks in all. Every rail there is then fed at every second
strap, and the straps at either side of the area keep every stack. From
release 1.5 the grid stage derives the area from the layout: from the east
edge of ``u_strip0`` less the partitions' halo to one strap pitch east of the
west edge of ``u_strip2``, and from half a row under the 38th rail below the
band's top to half a row above it. On 1.4's die that holds the same 97
stacks, and the area follows a new die or band (*Serandite-RPO top-level
floorplan*, section *Power grid*).

Over ten placement seeds the hold-off lowered the overflow from 49.7 tracks
on average and 151 at worst to 10.4 and 34 (run record *Global route of the
top, third attempt (route-3)*). The held rails span 571.2 um between feeds
instead of 285.6 um, and the top's static drop rose from 0.444% to 0.507%,
within its share (run record *Band grid with held via stacks on the release
layout (route-4)*). Each kept stack in the area carries the current of twice
the rail length. Electromigration of the rails and stacks is not checked.

Metal fill and density
----------------------

Each level fills the metal layers it owns in a stage of its own between the
named-end repair and the final database, so that the fill is part of the
routed database, is streamed with the wires and can be seen by any
extraction that reads it. The partition fills Metal1 to TopMetal1 within its
outline. The top fills Metal1 to TopMetal1 in its band, its channels and
along its edges, keeping out of the partitions' and the SRAMs' obstructions,
and TopMetal2 over the whole die. The fill is OpenROAD's density fill with
the flow platform's fill rules, and smaller shapes on Metal1 to Metal5 where
the platform's largest shape leaves gaps. It is floating.

The kit's deck also asks 35% Activ and 15% GatPoly over the die, and allows
no device layer over a cell. The cells alone give under 35% Activ at both
levels, so the top draws Activ fill in its GDS where no cell, partition or
SRAM lies, held off the cells, the n-wells and the die's edge. The partition
has no room for Activ fill between its cells, so its Activ is met only in
the block. GatPoly is above 15% at both levels and is not filled.

The kit's density rules are judged at the top, on the merged GDS, by the
top's sign-off. The partition's GDS holds no TopMetal2, so its own sign-off
does not run them, and the flow reports the partition's density on every
layer it owns.

Sign-off's extraction does not read the fill, so its load is bounded on a
copy with every fill shape joined to VSS, and flat setup and hold must stay
met with that bound (run record *Metal fill, Activ fill and density of both
levels (fill-2)*).
