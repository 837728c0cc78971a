Metal fill, Activ fill and density of both levels (fill-2)
==========================================================

Release 1.3 streams both levels with filler cells only. In run fill-1 neither
GDS met the kit's metal density minimums, and Activ was under its 35% at
both levels. This run fills both levels in the flow and measures the density
of every layer, the fill's checks in sign-off and the fill's load on the
worst nets. It was made in a copy of the build folder of run signoff-11
(release 1.3's layouts, commit dc6232f), so every stage before the fill is
1.3's: the partition's route stage and the top's route stage were not run
again.

What was run
------------

- ``make strip-gds top-gds PNR_THREADS=4`` with the fill stages of both
  levels (commits d9fb3a4 and e6c0cd3): OpenROAD's density fill from the
  platform's rules, with the project's smaller shapes on Metal1 to Metal5
  (``flow/common/fill_shapes.toml``), and then the top's Activ fill in the
  GDS (``scripts/activ_fill.py``, commit 99c627e). The partition's views
  were made again from the filled partition and came out equal in content,
  so the top's stages before the fill did not run again.
- Sign-off's drc and lvs on the filled GDS files:
  ``signoff run signoff/rpo_strip.toml --only drc,lvs --out build/signoff/strip.fill``,
  the same at the top with the metal fill only (``--out build/signoff/top.fill``),
  and at the top with the Activ fill and ``[decks] density = true``
  (``--out build/signoff/top.fill2``).
- The kit's density deck by ``scripts/density_report.py`` on the filled
  partition, and on the top with its metal fill before the Activ fill was
  added.
- Sign-off's parasitics of both levels before and after fill
  (``--only parasitics``), and ``make fill-load``, which joins every fill
  shape to VSS in copies of both final layouts, extracts them as sign-off
  does and times them flat (``make top-flat-timing`` and
  ``make top-clock-table`` on those copies).

Fill
----

The fill stage placed these shapes. The partition fills within its
outline, and the top fills its band, channels and edges on Metal1 to
TopMetal1 and TopMetal2 over the whole die. No fill of the top fell on a
partition's or an SRAM's layers (0 shapes removed), and 8,140 shapes nearer
the die's edge than their spacing were removed.

========== ============= ============ ============= ============
Layer      Partition     Partition    Top, shapes   Top, % of
           shapes        % of die                   die
========== ============= ============ ============= ============
Metal1     30,588        17.44        29,794        3.37
Metal2     40,117        24.97        42,760        4.41
Metal3     36,370        22.65        22,640        2.83
Metal4     40,874        28.83        51,773        6.28
Metal5     61,005        44.79        35,829        4.90
TopMetal1  6,996         29.81        7,549         6.27
TopMetal2  none          none         30,475        25.31
========== ============= ============ ============= ============

Activ fill goes only where no cell lies. The top's GDS has 0.287 mm2
outside every cell, partition and SRAM: 0.155 mm2 within 25 um of the die's
edge, and 0.133 mm2 within 25 um of a partition or SRAM, in the channels
and around the blocks. Held 1.1 um off the cells, 1.6 um
off the SRAMs and partitions, 1.0 um off the n-wells and 2 um off the die's
edge, 0.214 mm2 of it is left, and cut into squares of at most 5 um, 0.42
um apart, it takes 8,437 pieces, 0.166 mm2. The same script on the
partition's own GDS finds 0.0025 mm2 of room and fits no piece, so the
partition's Activ stays as drawn. The top's fill report::

   die 6.0206 mm2
   room 0.2138 mm2
   fill 8437 pieces 0.1661 mm2
   activ 32.53% drawn, 35.29% with fill

Density
-------

Global density in percent of the outline. The columns before fill are run
fill-1's, on release 1.3's GDS. The partition's are its own GDS, and the
top's are the merged GDS, which holds the four partitions.

========== ========== ========= ========= ========= =========
Layer      Limits     Partition Partition Top,      Top,
                      before    after     before    after
========== ========== ========= ========= ========= =========
Activ      35 to 55   33.46     33.46     32.53     35.29
GatPoly    15 min     25.18     25.18     23.31     23.31
Metal1     35 to 60   26.12     43.56     26.24     43.20
Metal2     35 to 60   13.75     38.72     13.45     37.33
Metal3     35 to 60   16.22     38.86     17.55     38.03
Metal4     35 to 60   16.71     45.53     15.69     44.44
Metal5     35 to 60    6.56     51.35      9.57     49.38
TopMetal1  25 to 70   12.55     42.36     11.61     41.12
TopMetal2  25 to 70    0.00      0.00     21.90     47.21
========== ========== ========= ========= ========= =========

The figures after fill are the density deck's log: the partition's from
``make strip-density``, and the top's from sign-off's drc in top.fill2,
which agree with the deck run on the top before its Activ fill on every
other layer. The worst 800 um
windows after fill are 32.45% (partition, Metal2) and 28.11% (top, Metal2)
at the low end, and 55.73% and 56.35% (Metal5) at the high end, within 25 to
75%. The partition's Activ is under 35% on its own GDS. That rule is judged
on the merged GDS, where the top's Activ fill meets it, so the partition's
density report lists it and does not fail.

Sign-off on the filled GDS
--------------------------

========================= ========== ============ ============
Run                       Group      Result       Time
========================= ========== ============ ============
strip.fill                drc        pass         567 s
strip.fill                lvs        pass         345 s
top.fill (metal fill)     drc        pass         598 s
top.fill (metal fill)     lvs        pass         770 s
top.fill2 (with Activ,    drc        pass         763 s
density rules)
top.fill2                 lvs        pass         444 s
========================= ========== ============ ============

Every drc run first held the GDS to the database and accepted the fill,
which the stream moves into each level's top cell on datatype 22. The drc of
top.fill2 ran the kit's main rules and its density rules, 590 rules in all,
with no marker (``ran 590 KLayout rules, density``), with the partitions as
black boxes passed in strip.fill and the store SRAMs as the kit's. Its
density log gives the figures of the table above::

   Activ      Density % = 35.29%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.31%  [Min = 15.00%]
   Metal2     Density % = 37.33%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 47.21%  [Min = 25.00%,  Max = 70.00%]

Whole sign-off of both levels
-----------------------------

``make strip-signoff SIGNOFF_JOBS=4`` and ``make top-signoff
SIGNOFF_JOBS=4`` then signed off the filled layouts, with the top's density
rules in. The top's GDS, streamed again by make with the committed Activ
fill, came out byte for byte equal to top.fill2's (SHA-256 0731ffa4; the
partition's is 6c017bf6)::

   SIGNOFF PASS rpo_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rpo_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 11 minutes and the top's 23, of which its drc with
the density rules 1,252 s. Setup (+0.774 ns), hold (+0.063 ns) and power
(161.18 mW) at the top, and setup (+0.953 ns) and hold (+0.087 ns) of the
partition, are release 1.3's. ``make top-flat-timing top-clock-table`` on
these runs gave release 1.3's flat figures exactly, since the parasitics are
the same.

Times
-----

The fill itself is quick: OpenROAD's density fill took 0.2 s of wall time in
the partition and 0.9 s at the top, and the fill, final and GDS stages
together 13 s and 24 s. The Activ fill adds 45 s to the top's GDS stream.
The kit's density deck took 3.6 minutes on the partition (``make
strip-density``, 3 threads) and 18.6 minutes on the top with the report's
window figures (4 threads), and ``make fill-load`` 5.8 minutes.

Load of the fill
----------------

Sign-off's extraction does not read fill: the parasitics of both levels
after fill equal release 1.3's at all three corners, but for their date
line. The load was therefore bounded with every fill shape joined to VSS,
which the extraction reads as grounded metal. Floating fill couples a net
to its neighbours in series and loads it less than grounded fill does, so
the bound is high for setup, and for hold the unfilled figures stand as the
low end. Total capacitance at the slow corner, in fF:

============================================= ======== ======== ========
Net                                           Filled   Fill on  Change
                                              (= 1.3)  VSS
============================================= ======== ======== ========
``net5925`` (854 um, on the path to the store 116.75   139.44   +19.4%
SRAM's ``A_DIN[47]``)
``net2015`` (into ``A_DIN[47]``)              4.21     4.56     +8.1%
``clk`` (port to the root buffer)             52.35    57.60    +10.0%
``clknet_0_clk`` (root buffer's output)       257.21   279.97   +8.9%
``net5701`` (the lateral stage's heaviest     499.67   509.16   +1.9%
bus bit, into ``u_lateral.cost_0[406]``)
all nets of the top                           637,590  664,607  +4.2%
all nets of the partition                     179,499  200,459  +11.7%
============================================= ======== ======== ========

Flat timing and the clock on those parasitics, against release 1.3:

==================================== ========== ==========
Figure                               1.3        Fill on
                                                VSS
==================================== ========== ==========
setup, func, slow                    +0.774     +0.617
hold, func, fast                     +0.063     +0.078
hold, func, slow                     +0.150     +0.171
setup, shift, slow                   +27.195    +27.084
hold, shift, fast                    +0.063     +0.078
insertion, slow                      2.143      2.254
skew, slow                           0.314      0.331
==================================== ========== ==========

So the fill takes at most 0.157 ns of flat setup at the slow corner and
adds at most 0.111 ns of insertion and 0.017 ns of skew, and every check of
``top-flat-timing`` and ``top-clock-table`` passes with it. Hold rises,
because the extra load slows the data more than the capture clock.

What was not run or checked
---------------------------

- The kit's extra DRC rules, which hold the Activ fill's width (AFil.a,
  AFil.a1) and spacing (AFil.b), were not run. The fill script checks its
  own pieces for a width of 1 to 5 um and a spacing of 0.42 um before it
  writes them.
- The Activ fill's margin is small: 35.29% against 35%. A top that grows
  its cells into the free area, or moves the partitions, can fall under
  35%, and only the top's sign-off with the density rules would show it.
- The top's own density report ran on the GDS with the metal fill, and the
  GDS was streamed again with the Activ fill while the report read it for
  its window figures. Its Activ window figures are therefore left out, and
  the top's Activ is sign-off's figure from top.fill2.
- The couplings through floating fill were not extracted, because no
  extractor on the machine reads fill, and crosstalk through fill was not
  timed.
- The partition's drc, lvs and density ran on the filled partition of
  release 1.3's route, not on a partition laid out again with a new clock
  rule. The hand-off was not rebuilt.
