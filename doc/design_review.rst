Serandite-RPO design review
===========================

The plan was reviewed before any design work, by reviewers who had only the
requirements and the plan and worked concrete cases through it. A second
review of the plan added cases 1 to 6. Every fix below is in the plan and the
interface. The *Cover* column names the bench run (``+test=...``) or the flow
run that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The up-pass read and the next frame's down-pass write land on one bank
       cycle (4-beat rows, 65 idle cycles).
     - serious
     - A four-phase slot counter in every partition: reads on phase 0, writes
       on phase 2.
     - ``slots`` (4- and 5-beat rows, 64 and 65 idle cycles), and the bank
       wrapper's read/write assertion in every run.
   * - R2
     - The eastern strips run one cycle behind, so the lateral stage mixes
       rows r and r + 1.
     - serious
     - Equal register counts on ``pix_``, ``cfg_``, ``upr_``, the reset and
       every ``vsum_`` bus; row numbers compared at the lateral stage.
     - Every run compares every row with the model; the lateral stage's
       row-number assertion.
   * - R3
     - A start of frame ten rows in flips the bank order and corrupts the
       frame in its up pass; a short row overruns the vote buffer.
     - serious
     - A frame with a framing error is dropped whole. The order, the store
       pointer and the bank flags change only on a complete frame.
     - ``framing`` (each error kind, each followed by two good frames).
   * - R4
     - A 2,200-cycle planner stall sends rows of frame N + 2 as frame N.
     - serious
     - The output cuts an overwritten frame, moves to the oldest complete
       one and sets the overrun flag.
     - ``stall`` (ready low for one frame, two frames and 10,000 cycles).
   * - R5
     - A configuration packet split by a start of frame runs a frame with
       half a cost map.
     - serious
     - Packets are staged whole and committed on their last word.
     - ``config``.
   * - R6
     - A 240 um spine breaks the 40 um channel limit.
     - serious
     - Four partitions in a row, the top's logic in a south band.
     - Channel check on the placed top.
   * - R7
     - The top's grid reaches neither its rows nor the store SRAMs.
     - serious
     - Vertical TopMetal1 straps over the band, Metal5 straps across the
       store SRAMs' supply-pin bands.
     - Grid and supply checks on the placed top.
   * - R8
     - A 40 um channel can't hold and route two banks' interfaces, and full
       words don't fit the side gaps.
     - serious
     - Banks stacked in R0 with 60 um channels; words move in four 16-bit
       beats.
     - Global-route overflow and congestion map of the placed partition.
   * - m1
     - The latency budget was 8 cycles short.
     - minor
     - Recounted to 1,080 cycles; the built design takes 1,068.
     - ``workload`` latency figure.
   * - m2
     - A registered ``prof_ready`` loses or repeats a row.
     - minor
     - ``prof_ready`` drives only load enables; a skid buffer holds the
       reads in flight.
     - ``random`` (``prof_ready`` high 40% to 100% of the time) and ``slots``.
   * - m3
     - Scan ports wired to partition pins miss the port window.
     - minor
     - A top-level flop beside each scan port.
     - Sign-off clocks check in shift mode.
   * - m4
     - Open corners: windows 13 to 15, odd windows, the P2 range, flat rows,
       late reset, scan data in the reset pipeline.
     - minor
     - Packing from bit 0, the base rule, 8-bit penalties and bounded sums,
       no offset at the window ends or on flat rows, confidence 0 without
       votes, a reset after test mode.
     - ``corners`` (penalties at 255, flat rows, rows without votes) and
       ``reset``.
   * - 1
     - A strip-row without votes still gets a confident result from its
       neighbours' costs.
     - serious
     - A no-vote mark in word bit 15 and on ``vsum_novote``.
     - ``corners`` (rows without votes).
   * - 2
     - A packet's release takes three writes on ``cfg_``, so a start of
       frame one cycle later activates a mixed set in the partitions.
     - serious
     - Each word is forwarded on ``cfg_`` in stream order, staged in the
       partition and committed on ``cfg_last``.
     - ``config`` (a packet committed one cycle before the start of frame).
   * - 3
     - An abort for a start inside the blanking drops the complete frame
       before it.
     - serious
     - A start inside the blanking reaches no partition; only a flag is set.
     - ``framing`` (a start 3 cycles after the last beat).
   * - 4
     - After an overrun, rows of two frames come under one ``prof_last``.
     - serious
     - A closing beat with ``prof_last`` repeats the last sent row;
       ``prof_last`` at a non-zero row marks an incomplete frame.
     - ``stall``.
   * - 5
     - A bank-wide overrun rule drops rows after half the promised stall.
     - serious
     - Overrun is decided per row: only a row that the solver is about to
       overwrite and the output has not read.
     - ``stall`` (ready low for about 2,000 cycles loses nothing).
   * - 6
     - A beat in the first cycle with ``rst_n`` high is lost.
     - serious
     - The stream's input register has no reset.
     - ``reset``.
   * - A1
     - (Architecture change after the trial synthesis.) Six lateral steps of
       four stages came to about 50,000 cells at the top.
     - change
     - One three-stage step per direction, shared by the three strip steps
       of a row, which fall on different cycles of the row period.
     - Every run compares every row with the model; the lateral stage's
       assertion that ``vsum_`` beats are at least four cycles apart.
   * - A2
     - (Size after the trial synthesis.) At a window of 16 the design
       synthesized to about 127,000 cells against about 82,000 planned.
     - change
     - The window is set to 12, the nearest accepted window to the planned
       size; the banks become 256x48.
     - The window sizing record in ``runs/``; every bench run at the built
       window.
