Run 19: the kit-update ECO on run 17, with one global route and split slow nets
===============================================================================

What ran
--------

Run 19 is the kit-update ECO (``eco/``) on run 17's final files again,
after run 18 left 1,442 new nets open. It ran from the project's root with
``build/`` linked to run 15's folder, where run 17 stands:

* ``make eco-final FROZEN_BUILD=<run 15's folder>/othrys_hsr
  ECO_BUILD=<eco folder>`` with the tree of commit 9f2463c, fourteen
  threads (``ECO_CORES``). The kit update, the frozen layout's new-rule
  extraction and the slack before were reused from run 18 (their inputs'
  content had not changed); ``eco/eco_route.tcl``, ``eco/final.tcl``,
  ``eco/report.tcl`` and ``scripts/banned_cells.tcl`` ran again.
* What changed in ``eco/eco_route.tcl`` since run 18: one plain
  ``global_route`` after legalization, with a stop on any net of two pins
  or more without a guide before the detailed route or without a wire
  after it (b50602f, design review R33); and the split of slow nets
  (``eco/split.tcl``, 9f2463c, R34), below.
* The sign-off run ``signoff run signoff/othrys_hsr_eco.toml -j 12`` on
  the tree of 60a093f (the ECO configuration without a bound on
  ``cells_moved``, design review R35), the project's own checks (``check_clock``
  at SS, TT and FF, ``group_slack``, ``cell_count``, ``vt_share``,
  ``scan_shift``) and the views (``flow/views.tcl``, one session a corner
  and a mode).

Slow nets split
---------------

``repair_design`` judges a load's slew on its own wire estimate, not on
the extraction that the session reads. A session on run 17's database
with its new-rule extraction (the ECO's first repair) showed it: after
``repair_design -slew_margin 20`` five pins were still over 320 ps, four
of them the far loads of one BUFx5 net of 24 loads along 65 um of one
row (363 ps; its estimate 107 ps), and one an OA22 input behind a driver
at 314 ps on the extracted load (335 ps). Run 18 routed those two nets
again and its sign-off run found the same five pins at SS (to 345 ps).

``eco/split.tcl`` finds every net with an input pin over 256 ps (the
320 ps limit less the flow's 20% margin) on the loaded extraction. Before
``repair_design`` it splits those whose driver's own slew is under half
of the worst load's (the wire makes the slew): the half of the loads
farthest from the driver move to a new BUFx4f at their centroid. After
``repair_design`` it splits the same way every net of that first list
that is still over 256 ps. In run 19: 129 nets over 256 ps, 13 split
for their wire (for example ``net9011``, 80 loads, driver 25 ps, far
loads 346 ps) and 29 after ``repair_design``; 42 buffers. The slack
figures of the steps up to the route are those of run 18 to the tenth of
a picosecond (the split nets are not on the worst paths).

What changed
------------

From ``reports/eco_changes.rpt`` (run 18 in brackets): 657 MAJx2
replaced (657) by 1,971 cells (1,971); 2,149 cells added (2,118), of
them 178 repair, split and hold cells (147); 0 removed (0); 56 resized
(56); 0 unresized start cells moved (0); 3,924 nets whose pins changed,
1,492 of them new (3,873; 1,442); every one of the 74,329 signal nets
routed again. ``scripts/banned_cells.tcl``: PASS, no banned instance
among 173,157. The sign-off run's ``frozen`` check passed (ports, pins,
pin order, outline, placement with the listed exceptions); its figures
are cells added 2,149, removed 657, resized 56, moved 4 (the four
resized start cells that legalization moved, as in run 18: ``_061712_``,
``_071685_``, ``_072076_`` and ``clone15075``), 2,866 changed in all
(at most 5,000), and 51,323 nets rerouted by its count.

Route
-----

One plain global route (4 minutes); every net of two pins or more had
guides. The detailed router's passes: 21,197, 2,401, 1,548, 35, 2, 2 and
0 violations in 49, 74, 55, 30, 36, 0 and 7 minutes (4 hours 11
minutes; the whole stage 4 hours 33 minutes, 36.3 GB at its peak; run 18
took 3 hours 26 minutes to 0); 568,948 um of wire and 815,760 vias. No
net was left without a wire.

Slack, slew and clock on the complete database
----------------------------------------------

``reports/eco_summary.rpt`` (``run19-eco-summary.txt``), the ECO's own
extraction with the new rules, against run 18 with its nets open:

================================  ==============  ====================
figure                            run 19          run 18 (nets open)
================================  ==============  ====================
setup SS / TT / FF, func          -0.6 / +100.8 /  +14.0 / +99.7 /
                                  +136.0 ps       +135.4 ps
setup SS, shift                   +379.1 ps       +394.7 ps
hold SS / TT / FF                 +0.5 / -8.5 /   +16.4 / +8.8 /
                                  -14.5 ps        +1.5 ps
failing endpoints                 1 setup,        none
                                  17 hold
interpolation group (SS)          30.1 ps         14.2 ps
counter group (SS)                23.4 ps         48.0 ps
================================  ==============  ====================

``group_slack`` (own script, sign-off extraction): interpolation 30.1 ps
(FAIL, under 60 ps), counter loop 92.7 ps.

The sign-off run (``run19-signoff.txt``) agrees on slack: setup at SS
-0.65 ps at one endpoint (``u_back.u_release.drain_word[4]`` to
``next_group[7]``); hold -8.5 ps at TT (2 endpoints) and -14.5 ps at FF
(17 endpoints, 41 ps in all), in both modes. The worst hold path runs
from ``u_back.u_tag_store.g_stage[4].word_q[168]`` through one inverter
to ``u_back.u_tag_group.push_tag[153]``; its capture clock arrives 52.7 ps
after its launch clock at FF (182.3 against 235.0 ps).

Slew got worse: 91 pins over 320 ps at SS and 1 at TT, worst 0.468 ns at
``_099725_/A2`` (run 18: 5, 4 and 4). The worst pins are loads of the
release map's SDFHx1 QN nets: ``u_back.u_release.pending[2008]`` QN
(``_001598_``) feeds ``_099725_/A2`` and ``_098227_/A``, which read 227
and 223 ps in run 18's route and 468 and 436 ps in this one. Those nets
were under 256 ps on the frozen layout's extraction, so the split did not
touch them; the two nets that it split are gone from the list
(``place5608/A`` and ``_100647_/A2`` are not over).

Own clock check (``check_clock``): TT PASS (spread 69.5 ps); SS FAIL
(clk spread 89.1 ps over 80, register-file lead from 16.3 ps, under 30);
FF FAIL (lead from 6.0 ps, under 15). Run 18: 82.2 ps and 26.1 ps at SS,
12.4 ps at FF; run 17: 81.1 ps, 27.3 ps and 13.9 ps.

Reading
-------

The ECO removes every signal wire, and the clock tree's nets are signal
nets in the database, so the tree is routed again too. Its arrivals moved
by the route alone: the spread at SS rose from 82.2 to 89.1 ps, the
register files' lead fell to 16.3 ps at SS and 6.0 ps at FF, and the
hold misses at TT and FF are paths whose capture clock now arrives late.
This is read from the clock check and the worst hold path; the two
routes' clock arrivals at those flops have not been compared pin by pin.
The release map's slew misses likewise follow the route of weak QN nets,
which differed from run 18's by a factor of two on the same netlist.

What follows: the ECO keeps the clock nets' wires (or routes them first,
as the frozen flow does), and a post-route stage on the routed ECO
database extracts it, splits or buffers the nets over 256 ps and adds
hold cells where the route left misses, then routes only those nets.
Neither has run.

Sign-off run
------------

``run19-signoff.txt`` holds its check lines. ``SIGNOFF FAIL``: 25
checks passed, among them lvs (every net connected; no device deck),
drc (0 on 55 of 273 windows), routing (0 router violations), ir (1.18%,
8.2 mV), power (126.1 mW), clocks, gatesim, equiv, rtl, bench (with the
16-lane bench), frozen and goals. Failed: slack (above), electrical
(slew, on the pending list, above), parasitics and lvs only on their
pending rows for run 18's open nets, which nothing failed under any more
(the rows are removed), and record (``runs/signoff.csv`` had no row for
the ECO; the ECO's sign-off run now takes ``--record``).

Own checks on run 19: ``cell_count`` PASS (73,855 cells, 11,211.7 um2,
14,085 buffers), ``vt_share`` PASS (SLVT 7.9%), ``scan_shift`` PASS (16
chains of the right length and polarity, 127 s), ``banned_cells`` PASS,
``group_slack`` FAIL (interpolation 30.1 ps, under 60), ``check_clock``
SS and FF FAIL (above).

A second sign-off run on the same files with ``--record`` (tree of
ff1bd45, the stale rows removed and the slack misses listed in
``signoff/pending``) wrote the ECO's rows of ``runs/signoff.csv`` and
ends ``SIGNOFF OPEN``: 27 checks passed, slack and electrical (slew)
open, with the same figures.

Views: ``flow/views.tcl`` wrote the ECO's Liberty at SS, TT and FF, the
func and shift SDC and the SPEF copies from run 19's files into its build
folder (one session a corner and a mode, each ended with status 0); they
are not committed and not a hand-off, since the database is not signed
off.
