Serandite-RPO interface
=======================

Serandite-RPO takes the stereo matcher's disparity stream on its west edge
and returns one solved road-profile row per beat on its east edge. Everything
is synchronous to the single clock ``clk`` (135 MHz in functional mode). This
page gives what you see at the ports and registers, fully enough to drive and
check the block. The algorithm, the pipeline and the floorplan are in the
plan (*Serandite-RPO plan*).

``W`` below is the candidate window, the Verilog define ``RPO_WINDOW``
(12 as built, 12 to 16 accepted).

Top-level ports
---------------

=================== ===== ====== =============================================
Port                Dir   Width  Meaning
=================== ===== ====== =============================================
``clk``             in    1      clock, 135 MHz functional, 25 MHz scan shift
``rst_n``           in    1      reset, active low, synchronous to ``clk``
``disp_valid``      in    1      a beat is present
``disp_data``       in    48     lane s (strip s) in bits 12s+11 to 12s, 8.4
                                 unsigned disparity; a configuration word when
                                 ``disp_cfg`` is high
``disp_sof``        in    1      first beat of a frame
``disp_eol``        in    1      last beat of a row
``disp_cfg``        in    1      the beat carries a configuration word
``prof_valid``      out   1      an output beat is offered
``prof_ready``      in    1      the planner takes the beat
``prof_data``       out   64     strip s entry in bits 16s+15 to 16s
``prof_row``        out   8      row number of the beat
``prof_last``       out   1      last beat of a frame (see `Output`_)
``stat_busy``       out   1      a frame is in intake or being solved
``stat_done``       out   1      one-cycle pulse: a frame's last row was
                                 written into the profile store
``stat_error``      out   4      sticky error flags (see `Status`_)
``scan_en``         in    1      scan shift enable
``test_mode``       in    1      test mode: reset pipeline bypassed
``scan_in``         in    20     scan chain inputs
``scan_out``        out   20     scan chain outputs (tied low in the RTL)
=================== ===== ====== =============================================

Every input except ``prof_ready`` goes straight into a register. Every output
comes straight from a register. ``prof_ready`` drives only the load enables of
the output register and of its skid buffer.

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers.

======================================= =========== ==========
Ports                                   Input delay Output delay
======================================= =========== ==========
``disp_*``, ``rst_n``                   3.3 ns      
``prof_ready``                          4.0 ns      
``prof_*``, ``stat_*``                              3.7 ns
``scan_*``, ``test_mode`` (functional)  3.3 ns      3.7 ns
every port in scan shift (25 MHz)       10.0 ns     10.0 ns
======================================= =========== ==========

Disparity stream
----------------

A beat is a cycle with ``disp_valid`` high. A beat with ``disp_cfg`` low is a
pixel beat and carries one disparity for each of the four strips. A beat with
``disp_cfg`` high carries a configuration word (see `Configuration`_); its
``disp_sof`` and ``disp_eol`` are ignored, and it is neither a column nor an
idle cycle's interruption. Configuration beats may come at any time, inside a
row too.

Frames
~~~~~~

A frame is exactly 256 rows, numbered 0 (top of the image, far away) to 255
(bottom, near). ``disp_sof`` marks the first pixel beat of row 0 and
``disp_eol`` the last pixel beat of every row. A row is at least 4 pixel
beats long and may have gaps (``disp_valid`` low) anywhere. The column of a
pixel beat is its position in the row, counted from 0 and held at 1023 from
there on. A strip's column range includes both ends, and a first column
above the last selects no column.

The front end counts *quiet cycles*: cycles without a pixel beat, restarted at
zero by every pixel beat and held at 64. It is at 64 after reset.

A start of frame is accepted when no frame is in intake and the quiet count
is 64, that is, when at least 64 cycles without a pixel beat precede it. An
accepted frame is complete when the ``disp_eol`` of its row 255 arrives.

The following break the framing rules. In each case the beat is ignored and a
flag in ``stat_error`` is set.

=============================================== ======== =====================
Case                                            Flag     Outcome
=============================================== ======== =====================
A row ends with fewer than 4 pixel beats         bit 0    the frame in intake is
                                                          dropped whole. A
                                                          start of frame that
                                                          also ends its row is
                                                          a short row: bit 0,
                                                          the frame is dropped.
``disp_sof`` while a frame is in intake          bit 0    the frame in intake is
                                                          dropped whole; the
                                                          start is not accepted
A pixel beat while no frame is in intake,        bit 1    beat ignored; no
``disp_sof`` among them (a start inside the               effect on any frame
blanking or after a drop)
=============================================== ======== =====================

Every pixel beat that follows a drop, until the next accepted start of
frame, sets bit 1 again. A dropped frame leaves no trace: the partitions get an abort, no row of it is
solved or output, and the configuration set, the bank address order, the
profile store's ping-pong pointer and its bank-valid flags stay as they were.
A start inside the blanking reaches no partition, so it can't disturb the
frame before it, which is solved and output as usual. After a drop, intake
resumes at the next accepted start of frame, which needs 64 quiet cycles.

A frame of the sustained load has 4-beat rows and 64 quiet cycles before its
start: 1,088 cycles per frame.

Output
------

The output sends solved rows on ``prof_*`` with valid/ready handshaking. A
beat moves when ``prof_valid`` and ``prof_ready`` are both high at a rising
edge. Once ``prof_valid`` is high, the beat holds until it is taken.
``prof_data`` holds four entries, strip s in bits 16s+15 to 16s:

=========== ============================================================
Entry bits  Content
=========== ============================================================
11:0        disparity, 8.4 unsigned
15:12       confidence, 0 (none) to 15
=========== ============================================================

Rows of a frame leave bottom first, row 255 first and row 0 last, with
``prof_row`` giving the row. ``prof_last`` is high on row 0 of a complete
frame.

Overrun
~~~~~~~

The profile store holds two frames, and the solver never waits for the
planner. The output reads frame F from the bank that frame F + 2 will be
solved into. When the solver is about to write a row of frame F + 2 that the
output has not yet read from frame F, frame F is cut:

1. a beat already offered is completed as usual, and rows of frame F that
   were read but not yet offered are discarded;
2. if rows of frame F were sent, one closing beat follows that repeats the
   last sent row's number and data with ``prof_last`` high;
3. the output goes on with row 255 of frame F + 1, the oldest complete
   frame, and ``stat_error`` bit 2 is set.

Bit 2 is set at the cut, no later than the closing beat is first offered.

So ``prof_last`` with a non-zero ``prof_row`` marks an incomplete frame, and
rows of two frames never go out under one ``prof_last``. At the fastest input
(1,088 cycles per frame) a frame is overwritten row by row from about
2,176 cycles after its own rows were written, so the planner may hold
``prof_ready`` low for about 2,100 cycles in total over one frame without
loss. The figure is for a planner that keeps up with the frames before and
after the stall.

Status
~~~~~~

============== ==============================================================
``stat_error`` Set by
============== ==============================================================
bit 0          a frame dropped: a short row, or a start of frame during intake
bit 1          a pixel beat outside an accepted frame
bit 2          an output overrun
bit 3          the four partitions' row numbers disagreed at the lateral stage
============== ==============================================================

The flags are sticky. They clear at reset and when a configuration packet
that sets the clear bit of register 10 is committed. An event in the cycle of
the clear sets its flag again. Bits 0 and 1 follow the stream. A clear takes
the flag of every beat before its packet's last word, a beat after that word
sets its flag again, and both show at the second rising edge after the edge
that samples their beat.

``stat_busy`` is high from an accepted start of frame until the frame is
dropped or its last row is written into the profile store, and while any
earlier frame is still being solved. ``stat_done`` pulses for one cycle when
the last row (row 0) of a frame is written into the profile store.

``stat_busy`` rises at the second rising edge after the edge that samples an
accepted start. When nothing else keeps it high, it falls at the second edge
after the edge that samples a beat that drops the frame, or at the edge that
ends the ``stat_done`` pulse. ``stat_done`` rises 1,062 to 1,065 edges after
the edge that samples the frame's last pixel beat, by the phase of the slot
counter.

Configuration
-------------

A configuration word is the 48-bit ``disp_data`` of a configuration beat:

======= ===================================================================
Bits    Field
======= ===================================================================
47      LAST: the word ends its packet
46:44   reserved, write 0
43:40   ADDR: register number
39:0    DATA
======= ===================================================================

A packet is one or more words, ending with a word whose LAST is set. The
words are written into a staging copy of the registers as they arrive. When
the last word arrives the whole staging copy moves to the shadow registers in
one cycle, so a packet is taken whole. The shadow registers become the
*active set* of the next accepted frame at its start, and every unit keeps
the set of the frame that it is processing, so the down pass, the up pass and
the lateral stage of one frame all use one set.

Where requests meet:

- A packet whose last word comes before an accepted ``disp_sof`` applies to
  that frame. One whose last word comes after it applies to the next accepted
  frame, even if some of its words came before.
- Words of a packet that is never ended stay in the staging copy and are
  committed with the next packet that ends.
- Two words to one register in a packet: the later one wins. So a later
  word to register 10 with the clear bit at 0 cancels an earlier clear in the
  same packet, and a packet without a register 10 word clears nothing.
- A word to a register number from 11 to 15 writes nothing, but its LAST
  still ends the packet.

Registers
~~~~~~~~~

Values are unsigned. Unlisted bits are reserved and ignored.

===== =========== ============================================== ===========
ADDR  Bits        Field                                          Reset value
===== =========== ============================================== ===========
0     7:0         ``p1_vert``: down and up pass small penalty    4
0     15:8        ``p2_vert``: down and up pass large penalty    32
0     23:16       ``p1_lat``: lateral small penalty              8
0     31:24       ``p2_lat``: lateral large penalty              48
0     34:32       ``vote_shift``: vote count right shift         0
0     38:36       ``conf_shift``: confidence right shift         2
1     35:0        ``cost_map`` entries 0 to 5, 6 bits each,      see below
                  entry i in bits 6i+5 to 6i
2     35:0        entries 6 to 11
3     23:0        entries 12 to 15
4     9:0         strip 0 first column                           0
4     25:16       strip 0 last column                            1023
5, 6, 7           strips 1, 2, 3, as register 4                  0, 1023
8     11:0        strip 0 default prior, 8.4                     0x400
8     27:16       strip 1 default prior                          0x400
9     11:0        strip 2 default prior                          0x400
9     27:16       strip 3 default prior                          0x400
10    0           clear ``stat_error`` when the packet commits   0
===== =========== ============================================== ===========

The reset value of cost map entry i is 63 - 4i. Register 10 is a command, not
a setting: its clear acts once, when the packet commits (section
*Status*).

Reset
-----

``rst_n`` resets the whole block. It is sampled by a first reset register at
the top and passed down a pipeline of registers to the top's units and, with
the same number of stages as ``pix_``, to each partition. The pipelines drive
the flops' reset pins.

- The minimum reset is ``rst_n`` low for 8 consecutive rising edges of
  ``clk``. The deepest reset pipeline has 3 stages, so 8 edges reset every
  flop and leave the reset asserted everywhere at once for at least 4 cycles,
  which also empties every SRAM access and handshake in flight.
- While a unit is in reset it accepts nothing: pixel and configuration beats
  are ignored, ``prof_valid`` is low and ``stat_*`` are zero.
- The stream's input register has no reset. A beat in the first cycle in
  which ``rst_n`` is sampled high is accepted; a beat in any cycle in which
  ``rst_n`` is sampled low is ignored.
- After reset the configuration holds its reset values, both profile-store
  banks are invalid (priors come from the default), the bank address order
  and the ping-pong pointer are at frame 0, and the quiet count is 64, so the
  first beat after reset may start a frame.
- With ``test_mode`` high the reset pipeline is bypassed and every flop's
  reset pin is held inactive, so scan shift can't reset flops. The reset
  registers then hold scan data: after ``test_mode`` falls, hold ``rst_n``
  low for the minimum reset before functional use.

Partition ports
---------------

The partition ``rpo_strip`` is placed four times (``u_strip0`` to
``u_strip3``). All its pins are on its south edge. Every input comes straight
from a top-level register and goes straight into a partition register; every
output comes straight from a partition register and goes straight into a
top-level register. The four partitions get equal register counts on every
bus, so they run in lockstep.

=================== ===== ========= ==========================================
Pin                 Dir   Width     Meaning
=================== ===== ========= ==========================================
``clk``             in    1         clock
``rst_n``           in    1         the top's registered reset
``scan_en``         in    1         scan shift enable
``test_mode``       in    1         test mode
``scan_in``         in    4         chains 4s to 4s + 3 of strip s
``scan_out``        out   4         tied low in the RTL
``pix_valid``       in    1         a pixel beat
``pix_keep``        in    1         the pixel is inside this strip's columns
``pix_data``        in    12        the pixel's disparity, 8.4
``pix_sof``         in    1         first beat of a frame (with ``pix_valid``)
``pix_eol``         in    1         last beat of a row (with ``pix_valid``)
``pix_prior``       in    12        prior of the beat's row, 8.4, held for the
                                    whole row
``pix_abort``       in    1         one-cycle pulse: drop the frame in intake
``cfg_valid``       in    1         a configuration word
``cfg_last``        in    1         the word ends its packet: commit
``cfg_addr``        in    4         register number
``cfg_data``        in    40        register data
``upr_valid``       in    1         a re-read prior for the up pass
``upr_prior``       in    12        prior of the next row of the up pass, 8.4
``vsum_valid``      out   1         one row of combined vertical costs
``vsum_row``        out   8         its row number
``vsum_base``       out   8         its window base
``vsum_novote``     out   1         the strip-row had no vote
``vsum_cost``       out   11 x W    candidate k in bits 11k+10 to 11k
=================== ===== ========= ==========================================

Every configuration word is forwarded on ``cfg_`` in the cycle order of the
stream, with the same register count as ``pix_``, so a commit and a start of
frame reach the partitions in the order in which they reached the top. The
partition keeps the registers it uses (0 to 3) in its own staging copy,
commits them on ``cfg_last``, and takes the committed set at ``pix_sof``.

``upr_`` beats come after the frame, one for each row from 255 down to 0, at
most one every four cycles and at least 4 cycles ahead of the up pass row that
needs them. ``vsum_`` beats come one per row, from row 255 down to 0, every
four cycles.

Shared resources
----------------

Partition banks
~~~~~~~~~~~~~~~

Each bank is a single-port SRAM. A four-phase slot counter runs freely from
reset in every partition. The up pass reads on phase 0 and the down pass
writes on phase 2, so a bank never sees a read and a write in one cycle. A
finished down-pass word waits at most three cycles for its slot. Rows are at
least four cycles apart, so the wait never builds up.

Profile store
~~~~~~~~~~~~~

The store has two single-port banks and a slot counter of its own. In the
bank that the solver is writing:

======= ===============================================
Phase   Access
======= ===============================================
0       up-pass prior re-read
1       output read
2       solution write
3       output read
======= ===============================================

In the other bank, phases 0 and 2 serve the front end's prior reads and phases
1 and 3 the output. A prior read never meets the solution write, because
priors of a frame in intake come from the bank that is not being solved into.
The output reads a row only after the solver wrote it.
