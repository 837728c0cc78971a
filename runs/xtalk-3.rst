Crosstalk repairs of the top (xtalk-3)
======================================

Release 1.3's top meets setup with 0.66 ns to spare when every coupling is
grounded, and misses by almost 1 ns once neighbours switch. These runs found
where the loss sits and tried repairs at its cause, each a layout of the top
from its floorplan to its final database at seed 1 on four cores, against
release 1.3's partition.

How the trials were judged
--------------------------

Each trial's routed top was timed alone, the partitions read from their
timing views, on the flow's own extraction of the top with both corners
loaded and the functional constraints: once grounded and once with the
layout tool's timing of switching neighbours, which uses timing windows.
This is a scratch script of the run, not the project's step, and takes two
seconds a trial. The release's figures come from the flat step on sign-off's
parasitics, which the README gives.

For each path below zero with windows, the script also took every cell's
delay grounded and with windows, and ranked the cells by the difference.

Where the loss sits
-------------------

On 1.3's top, 355 ends were below zero with windows, and the ranking was led
by repeaters that the repairs had left as ``sg13g2_buf_1`` and ``buf_2`` on
nets of 1,000 to 1,360 um along the band, each slowed by 0.7 to 1.0 ns. Gates
of size 1 driving 300 to 550 um came next. Nine in ten of the misses end in
the lateral stage (``u_lateral.u_west.smooth``, ``u_west.spread``,
``u_subbin.group_value_1``, ``u_east.pair_minimum``), and the hold misses at
the store SRAMs' write data (``A_DIN``).

Trials
------

===== ====================================================== ========= ========= ========= ========= ======= ==========
Run   Change                                                 Setup,    Hold,     Setup,    Hold,     Ends    Cell area
                                                             grounded  grounded  windows   windows   below 0 (um2)
===== ====================================================== ========= ========= ========= ========= ======= ==========
3a    none (release 1.3)                                     +0.661    +0.063    -0.964    -0.131    355/25  559,628
3b    repeaters every 400 um at most                         +0.610    +0.023    -0.819    -0.176    n/r     n/r
3c    as 3b, setup repair keeps the repeaters                -0.272    +0.039    -2.296    -0.088    n/r     n/r
3d    drivers of nets over 300 um sized x8, gates over 200   +0.772    +0.071    -0.211    -0.056    8/4     n/r
      um buffered by x8
3e    as 3d, and edges held to 0.35 ns                       +0.400    +0.073    +0.133    +0.040    0/0     673,594
3f    edges held to 0.35 ns alone                            +0.828    +0.063    +0.230    +0.017    0/0     621,232
===== ====================================================== ========= ========= ========= ========= ======= ==========

Slacks are in ns over both corners. "Ends below 0" counts setup and hold
ends with windows; n/r is not read. Trial 3b set a maximum wire length in
the top's three repairs; their setup repair then took most of the repeaters
out again, and with them kept (3c) the 400 um nets were driven by
``buf_1``, which the windows slowed by up to 0.9 ns each. Trials of 3d with
other lengths (150 and 100 um; 300 and 150 um) ended at -0.291 and -0.440 ns,
and sized drivers in the routed 1.3 top without new routes, as a quick look,
took setup to -0.524 ns but broke hold by 0.23 ns.

An ECO round was also tried on 1.3's routed top: the ends below zero with
windows had their setup requirement raised by what the windows took from
them, and the layout tool's repair on extracted wires ran three rounds with
the ordinary timing. It resized 91 cells and left the raised requirement
0.37 ns short, because the wires around the lateral stage were too crowded
for new cells. It is not part of the flow.

Decision
--------

Trial 3f went into the top's settings: the repairs in the tree and global
route stages hold every edge to 0.35 ns (``drive_slew``). It met with
windows in both modes in this timing (shift hold +0.017 ns), kept the
grounded setup at +0.83 ns, and ended global route 9 tracks over at seed 1
against 42 for 1.3. It costs 61,600 um2 of cells, 11% of the top's cell
area, and 4,850 cells. The hold cells stayed at 0.94% of the cell area.

Repairs of named ends
---------------------

The flat timing of trial 3f's top on sign-off's parasitics still read hold
below zero with windows at the fast corner, at ``A_DIN[44]`` of bank 2 in
each partition copy (-0.029 ns, the same end as in run record *Clock nets'
routing rule of the partition (clock-1)*). That end's loss sits on the
write data flop's and its hold cell's nets (79 and 59 fF), which the edge
rule does not touch. Each level therefore has a repair stage between
detailed routing and the final database. The routed layout is extracted,
the layout tool's windowed timing names every hold end below 0.03 ns and
every setup end below zero in both modes, and the stage puts the smallest
delay cell whose hold covers the shortfall ahead of each named hold end,
places the new cells alone and routes the changed nets. The cells' figures
(0.05, 0.09 and 0.22 ns for the three ``sg13g2_dlygate4sd`` cells) are what
each added at that end in a scratch run. A named setup end stops the
stage, since no repair is written for it.

=============================== ============ ============ ===========
Level                           Named ends   Hold with    Hold with
                                             windows,     windows,
                                             route        final
=============================== ============ ============ ===========
partition                       1            -0.029       +0.031
top, on the repaired partition  5            -0.010       +0.036
=============================== ============ ============ ===========

The top's named ends were four store SRAM write data pins and one address
pin. Both levels' repairs routed with no router violation and no antenna
violation. These figures are from the stages' own timing on the flow's
extraction at four threads; the release run's flat figures are in the
README.

Not checked
-----------

Only seed 1 was run, on four cores, and the trials timed the top alone on
the flow's extraction. The ranking read setup paths only. Trial 3d and 3f's
power was not read here. No trial layout went through sign-off; the release
layout did (README).
