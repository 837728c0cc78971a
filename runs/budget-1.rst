Partition input hold budget in all four placements (budget-1)
==============================================================

The partition is signed off on a minimum input delay of 0.1 ns: no band
input (``pix_*``, ``cfg_*``, ``upr_*``, ``rst_n``, ``scan_in``) changes
earlier than 0.1 ns after its mean clock arrival. From the clock tree on,
the top's budget views kept the partition's own input hold and early output
tables from its final layout, so the top's hold repair, every stage's
``budgets.rpt`` and ``make top-budgets`` judged the minimum side against what
the partition's registers needed, never against the budget. A partition
laid out again and signed off on its own constraints could then break flat
hold with no step failing.

What was run
------------

Before: the top of commit 1cebc33 (release 1.5's flow on the earlier RTL,
rebuilt in a build folder of its own with the partition's own hold tables)
timed by ``scripts/check_budgets.tcl`` on its extracted wires, against
budget views written with the budget's figures on both sides by the
mended ``flow/top/budget_view.tcl``.

After: the top of commit 16e3f52, laid out with those views from the clock
tree on, checked by ``make top-budgets`` on the final layout's extraction
(``build/rpo_top/final/budgets_check.rpt``). The layout is the one that run
signoff-18 records.

Result
------

Worst minimum-side slack of each pin group against the budget, in ns, at
the worst of the slow and fast corners. A slack of 0 is an input that changes
exactly 0.1 ns after the partition's mean clock arrival, and for outputs a
top register that holds exactly to the budget's earliest change::

   group      u_strip0          u_strip1          u_strip2          u_strip3
              before  after     before  after     before  after     before  after
   pix_*      -0.074 +0.139     -0.058 +0.105     -0.043 +0.078     +0.044 +0.115
   cfg_*      -0.054 +0.139     +0.023 +0.149     +0.136 +0.100     +0.323 +0.147
   upr_*      +0.546 +0.344     +0.318 +0.377     +0.022 +0.116     -0.023 +0.087
   rst_n      +0.518 +0.519     +0.328 +0.408     +0.080 +0.156     +0.288 +0.226
   scan_in*   +0.017 +0.104     -0.004 +0.094     -0.007 +0.095     -0.019 +0.087
   vsum_*     +0.092 +0.166     +0.104 +0.136     +0.096 +0.118     +0.166 +0.266
   scan_out*  +0.152 +0.160     +0.098 +0.192     +0.122 +0.171     +0.148 +0.167

Before, eight input groups missed, the worst ``u_strip0/pix_data[9]`` by
0.074 ns. After, every group of every placement meets, the worst input
``u_strip2/pix_data[10]`` with 0.078 ns to spare, so every partition input
changes at least 0.178 ns after the partition's mean clock arrival. The
top's hold cells grew to 493 (0.79% of its cell area, against a limit of
10%), and the top's setup slack stayed at +0.676 ns.

Checks
------

``make top-budgets`` fails on a miss on either side. ``make
top-budgets-hold-case`` puts three delay cells between the tree and
``u_strip3``'s clock pin on the final layout; the check then failed as it
must, with every input group of ``u_strip3`` below zero on the minimum side
(``pix_*`` -2.700 ns) and ``u_strip0``'s met. The setup case now passes only
on a setup miss of ``u_strip3``'s pixel pins (-2.104 ns).

Not run: the before column was not taken on a layout signed off as a
release. The figures are on the layout tool's extraction, not sign-off's.
