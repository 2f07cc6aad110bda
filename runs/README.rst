Runs
====

One row per run that decided something. Timing is at SS in func mode, with
ideal clocks before the tree, propagated clocks after it, 5% derates and
30 ps setup uncertainty. Parasitics are estimated from placement, from the
global routes at global route, and extracted by the sign-off run once
routed. Hold is the worst hold slack at FF. Cells are placed standard cells
without taps and fill. Area is the standard-cell area.

=====  =========  ======  ==================  ========  =========  =====  ========  =====  ========  =======================
run    commit     LANES   stage reached       WNS ps    TNS ps     hold   overflow  DRC    cells     area um2 (core util.)
=====  =========  ======  ==================  ========  =========  =====  ========  =====  ========  =======================
1      ac9cf4b    16      detailed placement  -421.3    -850,349   --     --        --     69,637 *  9,002 * (55%)
5      ac9cf4b+   16      detailed placement  -109.6    -487.3     --     --        --     68,349    10,030 (53.9%)
6      14256c1    8       detailed placement  -2.2      -21.0      --     --        --     64,983    9,817 (54.3%)
7      cc2e1f1    8       detailed placement  -2.2      -21.0      --     --        --     64,983    9,817 (54.3%)
8      d2f4746+   8       tree and repair     -39.7     -11,087    --     --        --     --        --
9      168d75f+   8       global route        -42.7     -11,507    --     0         --     --        --
10     a093589+   8       tree and repair     -58.2     -14,318    --     --        --     --        --
11     3cb885b    8       detailed route      -4.3      -24.6      -6.8   0         16     72,852    11,048
12     99d3832    8       sign-off run        -55.1     -263       +3.8   0         0      73,145    11,080 (59.8%)
13     57763bc+   8       global route        -51.1     -155.1     --     0         --     73,614    --
14     57763bc    8       global route        -15.3     -15.6      --     0         --     72,359    --
15     4a8f404    8       sign-off run        -37.9     -37.9      +3.0   0         0      72,341    11,042
16     59efc78    8       global route        -20.9     -814.5     --     0         --     72,374    --
17     7b95d68    8       sign-off run        +22.5     0          +1.8   0         0      72,363    11,045
18     b5519fd    8       kit-update ECO      +14.0 *   0          +1.5   0         open   73,824    11,211
19     9f2463c    8       kit-update ECO      -0.65     -0.65      -14.5  0         0      73,855    11,212
20     0067172    8       routed ECO stopped  +29.4 *   0          +3.3   0         3,213  72,469    --
21     8184449    8       routed ECO, pass 3  +29.4 *   0          +3.3   0         10     72,469    --
22     47c9612    8       sign-off run        +28.9     0          +3.3   0         0      72,469    11,058
23     a748e50    8       kit-update ECO      +12.3     0          +2.2   0         0      73,858    11,212
24     bb13dbe    8       sign-off run        +28.9     0          +3.3   0         0      72,469    11,058
24     bb13dbe    8       ECO sign-off run    +12.3     0          +2.2   0         0      73,858    11,212
25     a0de80c    8       global route        -89.2     -211.0     --     0         --     72,243    11,046
25     a0de80c    8       detailed route      -120.4    --         -5.9   0         0      72,243    11,046
25     d2d9b18    8       sign-off run        +34.1     0          +2.9   0         0      72,429    11,069
=====  =========  ======  ==================  ========  =========  =====  ========  =====  ========  =======================

``*`` synthesis count, before placement. ``--`` not run or not reported at
that stage.
Run 11's timing is from global route, and its router was stopped in pass 7
with 16 violations and no database. Run 12 is the first routed design with
a full sign-off run: its timing, hold and DRC are the sign-off command's on
extracted parasitics, and its area figure gives the sign-off run's
utilization with the macros. Its worst shift-mode
setup is -3.77 ns, from ``scan_en``, which was a constraint error: the
crossing bound took ``scan_en``'s ``pclk``-referenced paths (``run13.rst``).
Run 13's timing is from its second global-route repair, with the layer
capacitance fitted to run 12's extraction. Its detailed route was ended by
the out-of-memory handler in its second pass. Run 14 took the RTL of
aa4deb4 with the same flow to global route. Run 13 ran the flow of 57763bc
with only the first of aa4deb4's RTL changes (the status register), a tree
that was never committed on its own; hence its ``+``. Run 15 repeated run
14 from an empty build folder on a new machine, with equal figures to
global route. Its detailed route ended clean, and its row gives the
sign-off run of that database, since its routed ECO did not converge
(``run15.rst``). Run 16 took the Kogge-Stone adds of a2a7bb2 and 211c770
to global route, and its timing is from the second global-route repair. Run 17 is run 15's detailed route taken
through the routed ECO of 7b95d68 (every signal wire removed and routed
again, clean in 3 hours 43 minutes) and judged by a sign-off run, which
ends ``SIGNOFF OPEN`` on 32 slew pins at SS (``run17.rst``). Run 18 is the
kit-update ECO on run 17's final files (``run18.rst``): routed with 0
router violations, but the sign-off run found 1,442 new nets open, since
the ECO's incremental global route had given them no guide. Its timing
and hold are the ECO report's on its own extraction with the new rules,
which leaves those nets' wires out (``*``); ``open`` in its DRC column
stands for the 1,442 open nets that LVS found, with DRC not reached. Run 19 is
the kit-update ECO again with one plain global route and the slow-net
split (``run19.rst``): every net routed, and its row gives its sign-off
run on the ECO's extraction with the new rules, which fails slack, hold
and slew after the full reroute. Runs 20 and 21 are the routed ECO that
keeps every wire that it does not touch, on run 15's detailed route
(``run20.rst``): their timing and hold are the ECO's own on the extraction
of run 15's route, with estimates for the changed nets (``*``), and the
DRC column gives the router's count after its last ended pass.
Run 20 ran the router's stock schedule and was stopped after DRT-1231 in
its third pass; run 21 routes by steps, and the end of the session
stopped it in its fourth pass. Run 22 is run 21 again, to a clean route
in four passes, then the Vt trims of the ``vt_swap`` stage and the final
files; its row gives its sign-off run, which ends ``SIGNOFF PASS``
(``run22.rst``). Run 23 is the kit-update ECO on run 22's final files,
routed with every untouched wire kept (clean in six passes), then its Vt
trims and final files; its row gives its sign-off run on the ECO's
extraction with the new rules, which ends ``SIGNOFF PASS`` (``run23.rst``). Run 24 is
``make signoff`` from a clean checkout of bb13dbe, release 1.0's tree
(``run24.rst``). It repeats run 15 to the detailed route and run 22
from there, and its row gives the frozen design's sign-off run inside it,
which ends ``SIGNOFF PASS`` with run 22's figures. Its second row gives
the kit-update ECO's sign-off run inside the same command, which ends
``SIGNOFF PASS`` with run 23's figures; the ECO's final DEF and netlists
are byte for byte run 23's.
Run 25 is ``make signoff`` from a clean checkout again, for the RTL of
a0de80c, whose APB crossing waits for its synchronizers after an APB
reset (``run25.rst``). Its row gives the flow's own figures after the
second global-route repair, on global-route estimates, the last stage
before the detailed route. Its second row gives the clean detailed route
as the routed ECO reads it, on the route's extraction with the SS and FF
corners loaded, before its repair: the ECO prints the worst slack and the
number of failing endpoints (three for setup, ten for hold), not the
total, and the hold figure is the worst of the two corners. Cells and area
are the route repair's, since the fill and the route add no logic cell.
Its third row gives the frozen design's sign-off run, after the routed
ECO and the clock trims of d2d9b18, which ends ``SIGNOFF PASS``; the
commit is the one whose flow made the final files (the RTL is a0de80c's).
A first sign-off run on the trims of 91c4a11 failed on the clocks alone.

Run 1 took the RTL while its back end was still being written (the tree of
commit ac9cf4b is close to it), and run 5 an intermediate state between
ac9cf4b and cb17f76. Runs 2 to 4 were stopped or repeated run 1 with small
flow changes and decided nothing new.

Runs 8 to 10 were stopped once they had shown their cause. A ``+`` marks
a run that took the flow scripts of its time, which the next commit holds. Run 9's detailed routing was
stopped after its first pass. Run 11 is the first full pass to GDS and the
sign-off run, and run 12 the first to reach both.

The RTL is frozen from commit 249a946 on, after the interpolation change
of run 10. Runs after it change the flow only, and a later RTL change names
its reason in the commit and here. Commit aa4deb4 registers the status
before the core-register read select (run 12's worst path), and also
registers the core-register events (run 13's worst path), splits the
interpolation lane add and registers the counter loop's select (the
kit-update margin of 15.4 ps and 58.5 ps on run 12, under the 60 ps
asked). Commits a2a7bb2 and 211c770 keep both adds as Kogge-Stone trees,
for the same margin (29.4 ps for the interpolation on run 15).

Records:

* ``first-synthesis.rst``: cell count at the first synthesis and the lane count
* ``placed-timing.rst``: placed timing from -421 ps to -2.2 ps
* ``clock-tree-and-routing.rst``: gate enables, clock gate clones, the
  interpolation select, the first routed pass and the first sign-off run
* ``run12-paths.rst``: the worst setup and hold paths of run 12 in both
  modes at SS and FF, generated by ``scripts/path_excerpts.py``
* ``signoff.csv``: the main figures of run 24's sign-off run of the
  frozen design (rows ``othrys_hsr``, written again with the same values
  as run 22's) and of run 23's (rows ``othrys_hsr_eco``), written by
  ``signoff run --record``
* ``rc-correlation-run12.rst``: the flow's layer RC against sign-off
  extraction on run 12's routed nets
* ``run13.rst``: the closure flow to global route, the SDC fix of the shift
  mode, the detailed route that the out-of-memory handler ended, and run 14
  with the RTL of aa4deb4 to global route
* ``eco-trial-run12.rst``: the kit-update ECO tried on run 12's routed
  database
* ``run15.rst``: the current flow from an empty build folder to a clean
  detailed route and its sign-off run, the routed ECO that did not
  converge, the placement picture, and the lane add and counter loop
  rebuilt as kept trees
* ``run15-signoff.txt`` and ``run15-paths.rst``: run 15's sign-off summary
  and worst paths
* ``eco-trial-run15.rst``: the kit-update ECO's replacement and repair
  on run 15's final files, to the routes
* ``run16.rst``: the Kogge-Stone adds to global route, and the kit-update
  margin of both runs there
* ``run17.rst``: run 15's routed ECO, its sign-off run and own checks
* ``run17-signoff.txt`` and ``run17-paths.rst``: run 17's sign-off summary
  and worst paths
* ``run20.rst``: runs 20 and 21, the routed ECO that keeps the wires of
  the nets that it does not touch, with the stock and the step schedule
* ``run22.rst``: run 21's ECO run again to its end, the Vt trims, the
  sign-off run that passes, and the own checks
* ``run22-signoff.txt`` and ``run22-paths.rst``: run 22's sign-off summary
  and worst paths
* ``run23.rst``: the kit-update ECO on run 22, its Vt trims, the sign-off
  run that passes, the own checks and the views
* ``run23-signoff.txt`` and ``run23-paths.rst``: run 23's sign-off summary
  and worst paths
* ``run24.rst``: ``make signoff`` from a clean checkout of release 1.0's
  tree, through both builds, their sign-off runs, own checks and views
* ``run24-signoff.txt`` and ``run24-paths.rst``: run 24's sign-off
  summary and worst paths of the frozen design
* ``run24-eco-signoff.txt`` and ``run24-eco-paths.rst``: run 24's sign-off
  summary and worst paths of the kit-update ECO
* ``run25.rst``: the layout of the RTL of a0de80c from a clean checkout,
  under way
* ``othrys_hsr_routed.png``: run 25's routed wires (the frozen design of
  the RTL of a0de80c), drawn by ``scripts/layout_image.py`` from its final
  DEF
* ``othrys_hsr_eco_routed.png``: run 23's routed wires, drawn the same way;
  drawn from run 24's ECO DEF, which is byte for byte run 23's, it is the
  same picture
* ``othrys_hsr_floorplan.png``: run 15's cells by unit at its second
  global-route repair, written by ``scripts/placement_map.py``
