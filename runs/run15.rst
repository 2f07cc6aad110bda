Run 15: the closure flow into detailed routing
==============================================

Run 15 took the flow of commit 57763bc and the RTL of aa4deb4 (the tree of
commit 4a8f404) from an empty build folder on a new machine, on eight
threads and twelve for the router. Up to the fill it repeats run 14
exactly: the same 62,019 cells at synthesis, the same slack at every stage
and -15.3 ps on 2 endpoints at the second global-route repair, so run 14's
record (``run13.rst``) holds for those stages. The detailed route ended
clean after the session that started it had stopped, and the build folder
was kept, so the next session carried on from that database in a copy of
the same tree. It is the first routed design of the current flow.

.. code-block:: none

   cell_count: 62019 cells (62019 unplaced), 8463.2 um2, 12183 flops, 70 clock gates, 4911 buffers, 0 taps, 18 macros
   4_5_detail_place: worst slack -1.7 ps, tns -7.5 ps, 8 failing endpoints
   5_2_cts_repair: worst slack 6.5 ps, tns 0.0 ps, 0 failing endpoints
   6_1_global_route: worst slack -73.8 ps, tns -222.2 ps, 5 failing endpoints
   6_1_route_repair: worst slack -15.3 ps, tns -15.6 ps, 2 failing endpoints
   Total cells:                   72341

Stage times
-----------

Synthesis through the fill took 75 minutes (synthesis 4, global placement
14, clock tree 4, tree repair 11, global route 20, routed repair 12). The
detailed route is the rest of the frozen build:

======  ==========  ==========
pass    violations  minutes
======  ==========  ==========
0       20,813      56
1       2,493       86
2       1,500       69
3       33          35
4       2           7
5       2           2
6       0           14
======  ==========  ==========

The seventh pass ended with no violation. The whole route took 4 hours 28
minutes (48.7 hours of CPU time), with 565,211 um of wire and 800,670
vias.

The first pass left 20,813 violations (run 12: 21,634; run 13: 21,421),
5,484 of them M2 end-of-line keep-out at pin access (run 12: 5,580). The
flop padding of run 13 and the RTL changes of aa4deb4 did not change that.
Its seven passes took 4 hours 28 minutes, against 2 hours 16 minutes for
all seven passes of run 12, because the router shared the machine with
CI and two synthesis experiments (16 hours of CPU time in the first 86
minutes of pass 1, so about 11.4 of the 12 threads were busy). A frozen
build under four hours, which a clean checkout's ``make signoff`` needs to
leave room for the kit-update ECO, is not reached.

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 20813.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    452      0    264      0     28      0     19      0
   EOL                  0    708      0    107      0    151      0     26      0      3      0      0
   Metal Spacing       53    349      0   1171      0    771      0    197      0     35      0      0
   Recheck              4   3760      0   2595      0    878      0    213      0     33      0      8
   Short                0    861     27    285     32    636     25    175      6     89      0      6
   eolKeepOut           0   5484      0    419      0    811      0    114      0     18      0      0

Placement picture
-----------------

``scripts/placement_map.py`` now gives a cell without a unit in its name
the unit of a unit-named net that it drives, else the majority unit of its
neighbours through the signal nets. On run 15's database at the second
global-route repair it coloured 13,498 cells by name and 54,692 by
connectivity, and left 588 grey (303 of them on the ``scan_en`` network)
and 3,563 clock-tree cells. On a synthesis that kept the hierarchy, so that
every cell's unit was known, 89.9% of the unnamed cells got the right unit.
Yosys's ``autoname`` pass would put a unit into 99.5% of the names, but on
the same test 22.7% of those units were wrong, the names grew to 96
characters on average, and the SDC's crossing-register patterns then
matched 121 and 139 cells instead of 44 and 34. Synthesis was therefore
left as it is. ``runs/othrys_hsr_floorplan.png`` is the picture.

Interpolation and counter loop
------------------------------

Reading the lane path of this run's placed database showed why the split
of aa4deb4 gained little: the 29-bit lane add came out of ABC as a carry
chain of 22 levels, and the counter loop's subtract as a ripple of nine
MAJ cells, although Yosys builds Kogge-Stone trees. The flow's ABC script
maps for the slowest path of the whole design and recovers area on every
faster one. Commits a2a7bb2 and 211c770 write both adds as trees whose
level nets are kept. In a full-design synthesis at SS without wires:

=========================  ===========  ===========
path                       before       after
=========================  ===========  ===========
lane add into lane_depth   704.9 ps,    531.2 ps,
                           22 levels    18 levels
counter loop subtract      695.8 ps,    481.9 ps,
                           15 cells,    10 cells,
                           9 MAJ        no MAJ
=========================  ===========  ===========

Each module was proved equal to its former RTL with Yosys (``equiv_induct``,
1,127 and 1,373 points for the interpolation at 8 and 16 lanes, 261 for the
counter bank with the macro cut out), and each check failed on a wrong
variant. The bench passes at 8 and 16 lanes, and CI's coverage and mutant
runs pass with the same survivors as before. No layout run has taken these
commits.

Sign-off of the routed database
-------------------------------

``flow/final.tcl`` wrote the final files from the detailed-route database in
place of the ECO's, and ``signoff run signoff/othrys_hsr.toml -j 2`` judged
them (``runs/run15-signoff.txt``, worst paths in ``runs/run15-paths.rst``).
It ran in a copy of the tree, with the pending rows of run 12, and ended
``SIGNOFF FAIL``: 24 checks pass, and slack, clocks, electrical and record
do not. Each class of run 12 against this run:

========================  =============================  ============================
class                     run 12                         run 15, routed
========================  =============================  ============================
setup, func, SS           -55.1 ps on 26 endpoints       -37.9 ps on 1 endpoint
setup, shift              -3.77 ns (SDC error)           met at every corner
hold                      +3.8 ps at FF                  +3.0 ps at FF
slew over 320 ps          374 pins (281 SE), SS          118 pins at SS, 28 TT, 35 FF
clock-pin slew at TT      62.86 ps                       under 60 ps
clk spread at SS          107.1 ps                       80.0 ps
macro lead, SS / FF       24.4 to 80.0 / 3.6 to 48.5 ps  26.1 to 77.2 / 13.0 to 39.8 ps
kit-update margin         15.4 / 58.5 ps                 29.4 / 123.8 ps
========================  =============================  ============================

The shift-mode and clock-pin slew items now pass, so their pending rows
fail as stale ("nothing fails under the pending row"), and the record item
fails because the figures moved from run 12's record. The one setup miss
runs from ``u_back.u_release.pending[487]`` through five AND gates into
``u_back.u_core_regs.status_q[3]``. The flop's QN drives 24.9 fF at a 318 ps
slew. The slew misses are mostly the QN nets of the release map's flops
(0.32 to 0.46 ns). Four SE pins remain among them, against 281 in run 12.
``check_clock`` passes at TT and misses at SS (three register files 26.1 to
29.5 ps ahead, under 30 ps) and at FF (one at 13.0 ps, under 15 ps).
``group_slack`` gives the interpolation 29.4 ps and the counter loop
123.8 ps. ``scan_shift`` passes through all 16 chains of the final netlist (115 s),
and ``four_state`` passes on the synthesized one.

Routed ECO
----------

``flow/eco.tcl`` repaired on the extracted parasitics (18 buffers on 28
slew nets, two buffers and one Vt swap for setup, two hold buffers), which
took its own estimate of SS setup from -37.9 ps to +29.4 ps. It touched 48
nets and removed the wires of 26. The router then went over the whole die
again and left violations at the kept wires that no pass removed:

.. code-block:: none

   pass 0: 3,466 violations, 67 minutes     pass 1: 3,132 violations, 70 minutes
   Viol/Layer          M1     M2     M3     M4     V5     M6
   Metal Spacing     1067   2049      5      2      0      0

The stage puts the fill back only after the router. A second try that
filled before the router, as the frozen flow does, gave 1,554 M1 and 2,055
M2 spacing violations after pass 0, so the fill is not the cause. Both were
stopped. No violation report was written before the stop.

Both readings of "no pass removed" were too early. OpenROAD's detailed
router, when the design already holds routing, runs its first three passes
in its incremental rip-up mode, which routes what is open and leaves the
existing wires in place; only from the fourth pass on does it rip up the
nets at violations. Two passes of a kept-wire route could therefore not
show whether it converges. Where the kept-wire violations come from was
read on the frozen route's own database: the router's checker
(``drt::check_drc``, one thread, 5 minutes), run on a 40 x 40 um window
(x 60 to 100 um, y 40 to 80 um) of ``6_3_detail_route.odb`` as written,
found 50 violations there (32 end-of-line keep-out, 7 corner spacing, 5
minimum width of 18 x 9 nm pieces on M3 and M4, 4 metal spacing, 2
end-of-line spacing), where the router had ended with none. The router's
wires thus read back with violations under its own rules, and a kept-wire
ECO starts from them. The sign-off DRC of run 15, on 55 of its 273
windows, found none in the GDS; whether those pieces reach the GDS
elsewhere was not checked.

A repair by Vt swaps alone would need no routing. ``repair_timing -setup
-sequence vt_swap`` on the extracted database took SS setup from -37.9 ps
to +29.4 ps with hold unchanged at +3.0 ps, but two of its five changes
were upsizes (AND4x1 to AND4x2), whose footprints differ, and swaps do not
mend the 118 slew pins.

A third try removes the wires of every signal net after the same repair,
so that the router starts from the guides as in the frozen route. Its
first pass took 60 minutes and left 20,802 violations, 55 of them M1
spacing, against the frozen route's 20,813 and 53. The M1 and M2 spacing
violations of the first two tries therefore sat at the kept wires. This
try needs about as long as the frozen route. It was ended with the
session in its second pass; the next session ran it again from the start
(below). ``flow/eco.tcl`` and the kit-update ECO's
``eco/eco_route.tcl`` now remove every signal wire before their routes.

Not done
--------

There is no ECO database, so the final files of run 15 come from its
detailed route, and no sign-off run has judged a repaired design. The
kit-update ECO and the views were not run on run 15. The next run takes
a2a7bb2 and 211c770 (run 16).
