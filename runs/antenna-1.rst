Stricter antenna deck on the first top without blanket diodes (antenna-1)
=========================================================================

Releases 1.0 to 1.2 put a diode beside every partition input pin and beside
every top gate that a partition drives, 950 in 1.2, whether a net needed one
or not. Commit 15e713c takes them out, and the top's antenna repair works
from the antenna figures in the partition's abstract. Its first layout was
checked with the project's stricter copy of the kit's antenna deck, which
reads the merged GDS and so sees the partitions' own wires on every net that
crosses their edge.

What was run
------------

On commit 15e713c, with the main build folder::

   make top-gds
   make top-antenna-strict ANTENNA_THREADS=4

The deck ran from 05:05:26 to 05:19:03 on four threads. Its log ends::

   antenna: the deck read 6046850.9 um2 of layout
   antenna: 0 markers over 31 rules in build/antenna/rpo_top.lyrdb
   antenna: PASS

The flow's own check reported no violation after the repair at global
route, after detailed routing and with the fill in place.

============================== ======== ========
Figure                         1.2      15e713c
============================== ======== ========
diodes in the top              960      64
stricter deck, markers         0        0
============================== ======== ========

The partial sign-off run of the timing group on the same layout passed its 8
checks, the electrical check (slew, capacitance and fanout) among them, so
the long nets to and from the partitions met their limits without the
diodes' load.

Not checked
-----------

- The kit's own antenna deck was not run on this GDS. Sign-off's antenna
  check, which reads the routed database, passed in a partial run of the
  layout group.
- Later layouts of release 1.3 differ from this one. The release run checks
  its own layout with the same deck.
