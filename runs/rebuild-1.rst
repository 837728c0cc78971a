Rebuilds that follow content (rebuild-1)
========================================

Commit dc6232f made the views, the hand-off, the pictures and the own checks
wait on content stamps (``build/stamps``) and marks (``build/marks``), as the
layout stages already did. This record runs those rules on a kept build
folder: once to bring it up to main, then with every input touched, from a
fresh clone, and with a changed stage script at the top and in the
partition. It found two rules of the hand-off that did not follow the
layout, which commit aa63fa7 mends.

What was run
------------

The build folder was a copy of the release 1.3 rebuild of dc6232f (run
signoff-11, SIGNOFF PASS at both levels), and the checkout was main at
c534a94. Every run was ``make signoff PNR_THREADS=4 SIGNOFF_JOBS=4
SYNTH_THREADS=4``, or the same with ``-n``, on 2026-12-24 between 15:53 and
18:30 UTC. From the route case on, each run was held to four cores with
``taskset``, because the route stages ask for eight threads whatever
``PNR_THREADS`` says.

The first run brought the copy from dc6232f to c534a94 in 10 minutes and
passed. It ran synthesis of both levels, because ``tools/tools.mk`` gained
the crosstalk tool's variables. Both netlists came out byte for byte the
same, so no layout stage ran. The flat timing, the clock table and the four
hand-off checks ran again, because ``scripts/flat_design.tcl`` changed, and so
did the seven failing cases that wait on ``flow/top.mk``. The figures were
release 1.3's, and the hand-off's 35 files were unchanged::

   check flat func slow setup wns_ns 0.774 tns_ns 0.000 failing_ends 0 PASS
   check flat func fast hold wns_ns 0.063 tns_ns 0.000 failing_ends 0 PASS
   check clock_table slow insertion_ns 2.143 limit 5.1 PASS
   check clock_table slow skew_ns 0.314 limit 0.7 PASS
   handoff: build/handoff holds the 35 files of its manifest, every one unchanged, release 1.3, run signoff-11, commit dc6232f

The fresh clone was ``git clone /work/h-stamps`` with its ``build`` a link
to the same folder. The route case added one space to a comment of
``flow/top/route.tcl``. Because a comment leaves the result as it was, a
second top case gave the router another seed (``-or_seed 1`` on its
``detailed_route`` line) to change the routed database. The partition case
added one space to a comment of ``flow/strip/cts.tcl``. Each change was
taken out again afterwards, and none is committed.

The last two rows ran on release 1.4. After run signoff-13 had passed in a
clean clone of commit 701bd43 (run record *Release 1.4 runs (signoff-12,
signoff-13)*), every committed file of that clone was touched (``git
ls-files -z | xargs -0 touch``) and ``make signoff PNR_THREADS=8
HANDOFF_RUN=signoff-13`` ran again. Then one space was added to the first
line, a comment, of ``flow/top/fill.tcl``, ``make signoff`` ran once more,
and the file was checked out again. Both runs ended with "every step
passed", and the hand-off's 35 files were unchanged.

Results
-------

Six steps of ``make signoff`` always run, because they take seconds:
``top-budget-case``, ``top-budget-clock-case``, ``check-hold-share``,
``top-hold-share``, ``check-hold-share-fails`` and the check of the hand-off's
manifest. They are left out of the "what ran" column below. Every other step
follows content, through a stamped file target (the stages, views, GDS and
hand-off files) or a mark.

================================= ======================================= ========= ==========
Case                              What ran                                Dry run   Run
================================= ======================================= ========= ==========
copy of dc6232f's build on        synthesis of both levels (same          3.8 min,  10 min,
c534a94                           netlists), flat timing, clock table,    the same  passed
                                  seven failing cases, four hand-off      steps
                                  checks
every committed file touched      nothing                                 3.5 min,  3.8 min,
                                                                          nothing   passed
fresh clone, same build folder    nothing                                 3.6 min,  3.7 min,
                                                                          nothing   passed
comment in ``flow/top/route.tcl`` top route (14 s), same database,        route     3.6 min,
                                  DEF and netlist, nothing after it       only      passed
router seed in                    top route, final, extraction, final     not run   50 min,
``flow/top/route.tcl``            timing, GDS, picture, sign-off, views,            passed
                                  hand-off, and every own check that
                                  reads them (list below)
comment in ``flow/strip/cts.tcl`` partition tree (14 s), same database,   cts only  3.8 min,
                                  nothing after it                                  passed
every committed file touched,     nothing                                 not run   5.4 min,
release 1.4 clean clone after                                                       passed
signoff-13
comment in ``flow/top/fill.tcl``  top fill (1 s of fill), same            not run   5.2 min,
on release 1.4's clean clone      database, nothing after it                        passed
================================= ======================================= ========= ==========

A dry run lists the first stage whose input changed and nothing after it.
It cannot know whether that stage's result will change, and the stamps of
its outputs decide that only when it runs.

With the new seed, the routed wires moved and the router's antenna repair
placed its diodes differently (29,197 cells against 29,193), so the netlist
changed as well as the layout. The run
redid the top's route and final stages, extraction, final timing, GDS,
picture and sign-off (SIGNOFF PASS, 31 checks, 20 minutes on four cores),
then the flat timing, clock table, budget check and flat case, the
gate-level simulations and their cases (``hier-sim``, ``four-state-netlist``,
the scan shift of the top), the input capacitance check and its case, the
stricter antenna deck (13.5 minutes), the top's timing views, the hand-off's
constraints, files and manifest, and the four hand-off checks. It redid no
partition stage or check, no synthesis, none of the top's stages before
route, neither the channel nor the chain check, no RTL simulation and none
of the antenna cases.

========================================== ============ ==============
Figure                                     Release 1.3  Router seed 1
========================================== ============ ==============
top GDS, SHA-256                           a533f688     c402971a
top cells as routed                        29,193       29,197
top final setup, slow (ns)                 +0.661       +0.664
flat setup, func, slow (ns)                +0.774       +0.786
flat hold, func, fast (ns)                 +0.063       +0.066
clock insertion, slow (ns)                 2.143        2.141
clock skew, slow (ns)                      0.314        0.313
========================================== ============ ==============

Two rules that missed the layout
--------------------------------

The seed run wrote the top's three timing views again but not its abstract
LEF, which the hand-off carries. The views waited on the stamp of
``rpo_top.signed``, and that file said only that the DEF was one the sign-off
record passed. It read the same for every layout, so the LEF stayed the
previous layout's. It happened to be right here, because moved wires leave
the LEF as it was, but a layout with moved pins would have been handed off
with a stale LEF. The signed file now names the DEF's SHA-256.

The same run traced the top's scan chains twice, 4.5 minutes apart. The
hand-off's chain rule waits on the stamps of the sign-off records, which are
first taken at the hand-off, after ``verif`` had traced the same netlists,
and the rule took the shift test's mark away before it ran the test. It now
leaves the mark to decide, and takes it away only when a report is missing.

A run that took the router's seed out again, on commit aa63fa7, was cut
off before it ended and is not recorded.

Inputs that are wider than they need to be
------------------------------------------

These steps run again more often than their results change. Each is safe,
and none was narrowed here.

- Synthesis waits on the whole of ``tools/tools.mk``. An edit for another
  tool reruns it (30 s for both levels), and the same netlists stop it there.
- The seven failing cases of the top wait on ``flow/top.mk``, where their
  recipes are, so any edit of that file reruns them (about 3 minutes). The
  four hand-off checks wait on ``flow/handoff.mk`` (about 2 minutes), the
  three floorplan checks on ``Makefile`` (under half a minute), and every
  simulation on ``tests/tests.mk``.

What was not checked
--------------------

- A change of the partition's result was not run. Its views feed the top's
  budget views, so such a change would rerun every stage of the top. Only a
  comment in the partition's tree stage was run, and the dry run.
- Files outside the checkout are not stamped: the kit, the flow platform,
  the tools and the sign-off's locked files. A new version of any of them
  reruns nothing, and its steps must be started by hand (remove the step's
  mark in ``build/marks``, or the stage's folder).
- The thread count is not stamped. The top's route gave the same database
  at four and at eight threads; no other stage was compared.
- A run that changes nothing still takes 3.5 to 4 minutes, because each of
  the 48 steps runs its own make, which checks the stamps of every file
  below it.
- Without ``HANDOFF_RUN`` the hand-off keeps the last run's name, so the
  seed run's manifest named run signoff-11 beside commit c534a94+local.
- At the time of these runs the crosstalk targets were not among ``make
  signoff``'s steps. Commit 0490cd3 made ``top-crosstalk`` and its case
  steps of ``make signoff`` that follow content, with the flat layout and
  parasitics and the doubled copies as stamped files, and the two release
  1.4 rows above include them. The measurements ``make
  top-coupling-extract``, ``make fill-load`` and ``make density-unfilled``
  always run when asked for, and ``make signoff`` does not run them.
