Run 15: the closure flow into detailed routing
==============================================

Run 15 took the flow of commit 57763bc and the RTL of aa4deb4 (the tree of
commit 4a8f404) from an empty build folder on a new machine, on eight
threads and twelve for the router. It was meant to give the first routed
database and sign-off run of the current RTL and flow. Up to the fill it
repeats run 14 exactly: the same 62,019 cells at synthesis, the same slack
at every stage and -15.3 ps on 2 endpoints at the second global-route
repair, so run 14's record (``run13.rst``) holds for those stages. The
detailed route had not ended when the session that ran it stopped, so run
15 has no routed database, no ECO and no sign-off run.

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
======  ==========  ==========

The seventh pass was still running with 2 violations when the session's
work was committed, 4 hours 16 minutes into the route; the pass limit is
eight and the ECO stage mends what the router leaves.

The first pass left 20,813 violations (run 12: 21,634; run 13: 21,421),
5,484 of them M2 end-of-line keep-out at pin access (run 12: 5,580). The
flop padding of run 13 and the RTL changes of aa4deb4 did not change that.
Its six passes took 4 hours 15 minutes, against 2 hours 16 minutes for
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

Not done
--------

The detailed route did not finish, so nothing of run 15 is judged by the
sign-off command, and the ECO on extracted parasitics, the final files,
``group_slack`` on extraction, the kit-update ECO on the frozen design and
the views were not run. The next run takes a2a7bb2 and 211c770.
