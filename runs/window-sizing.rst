Window sizing at the first synthesis
====================================

The plan leaves the candidate window ``RPO_WINDOW`` between 12 and 16, to be
set after the first synthesis so that the design comes nearest its planned
size of about 82,000 cells as placed (17,000 in each partition and 14,000 in
the top). These syntheses decided it. Each level was synthesized at the slow
corner with the same script and a scratch clock constraint of 7.407 ns, the
top with the partition as a black box, on the RTL of commit e675b1d. Cells are
the synthesis report's count, with the SRAMs and without placement's buffers.

====== ================= ============= ======================== =================
Window ``rpo_strip``     ``rpo_top``   Design (4 partitions     Against 82,000
                                       and the top)
====== ================= ============= ======================== =================
12     19,069            23,840        100,116                  +22%
14     22,240            26,546        115,506                  +41%
16     24,659            28,564        127,200                  +55%
====== ================= ============= ======================== =================

The window was set to 12, the accepted value nearest the planned size. The
banks then become 256x48, three candidates each. No logic was added or taken
out to approach the planned figure.

Both levels are larger than planned at every window. In the partition most of
the cells are the two recursion steps, whose alignment shifters grow with the
window. In the top the lateral stage takes about 21,000 of the 28,564 cells
at a window of 16, even after its six steps were folded into one shared step
per direction (about 50,000 cells before, *Serandite-RPO plan*, section
*Units and pipeline*).

As placed, after scan, clock trees and repair, the design at a window of 12
holds about 122,000 cells (4 x 22,769 in the partitions and 31,423 in the top,
runs strip-r1 and top-r5), 49% above the planned 82,000. The partition stays
within its limit of 34,000 cells and the top's synthesized netlist within
1.5 times its limit of 28,000.

A partition with one recursion datapath shared by the down and up passes,
which start their rows on different slot phases, could save an estimated
4,000 to 6,000 cells. That was not tried.
