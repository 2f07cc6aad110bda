Run 13: closure flow to global route
====================================

Run 13 took the flow of commit 57763bc, with the RTL before aa4deb4 plus
its first change only (status registered before the read select; this tree
was never committed on its own), from synthesis to the
first passes of detailed routing. It was meant as the first closure run
after run 12 and decided the flow changes below. Its detailed route was
killed by the kernel's out-of-memory handler an hour in, because a trial
of the kit-update ECO on run 12 was routing at the same time (30.5 GB and
29 GB on a 47 GB machine), so it has no routed database and no sign-off
run.

Constraints
-----------

Run 12's shift-mode miss of -3.77 ns was a constraint error. The worst
shift path started at ``scan_en`` clocked by ``pclk``, ended at a ``clk``
register, and had a required time of 0.889 ns, which is the 952 ps crossing
bound: ``scan_en`` has input delays on both clocks, and
``set_max_delay -from [get_clocks pclk] -to [get_clocks clk]`` took all of
its ``pclk``-referenced paths. The bounds now name the crossing registers
(44 from ``pclk``, 34 from ``clk``), so every crossing keeps its bound and
``scan_en`` is timed against the 10 ns shift period. STA of run 12's
routed database and SPEF with the new SDC (not a sign-off run):

======================  ==========  ==========
SS                      run 12 SDC  new SDC
======================  ==========  ==========
func setup              -55.1 ps    -55.1 ps
shift setup             -3.77 ns    +247.6 ps
worst ``scan_en`` path  --          5,355 ps of slack
======================  ==========  ==========

Flow changes and what they gave
-------------------------------

.. code-block:: none

   4_5_detail_place: worst slack -0.6 ps, tns -3.8 ps, 10 failing endpoints
   cts: 23 gate clones for far registers
   cts: 29 leaf delay buffers
   5_2_cts_repair: worst slack -2.6 ps, tns -4.4 ps, 2 failing endpoints
   clock_split: 0 buffers
   6_1_global_route: worst slack -35.8 ps, tns -239.2 ps, 23 failing endpoints
   6_1_route_repair_before: worst slack -101.2 ps, tns -617.9 ps, 27 failing endpoints
   6_1_route_repair: worst slack -51.1 ps, tns -155.1 ps, 7 failing endpoints

* Far clock sinks. A register more than 40 um from its gate clone's group
  gets a clone of its own, which made 23 clones. The far-sink stage then
  found no register over 80 um from its driver (run 12: the two
  ``tile_q[6]`` at 96 um).
* Register-file lead. Each macro's lead is now balanced to its own flops.
  Estimated at the tree, the leads are 57.6 ps to 74.1 ps at SS (run 12
  at the same point gave a single offset; extracted, 24.4 ps to 80.0 ps).
* ``scan_en``. The repair after the tree lifts its case, so the gate
  clones' SE pins are on a buffered net. On placement estimates at the
  second global-route repair the worst SE slew at SS is 212 ps (run 12,
  extracted: 0.96 ns) and ``scan_en`` reaches the SE pins 1.64 ns after
  the port.
* Scan order. Each chain was put in order after the tree from late to early
  clock arrival in 10 ps bins. In the stitched order a link's launching
  flop was clocked up to 8.7 ps to 21.5 ps ahead of the flop it feeds (the
  worst of each chain, on this run's first tree); after the reorder the
  worst is 8.1 ps to 17.4 ps, and 426 links lead by more than 5 ps. Hold repair after the tree
  still found 5,366 endpoints (run 12: 5,892), most of them functional
  D pins such as ``u_input_queue.record``, and the design carries 5,627 hold
  cells at the second global-route repair (run 12 final: 6,050). The
  reorder saved about 7% of them, far from the 10,000 that were expected.
* Estimates. The platform's layer capacitance is 30% low on M7 against run
  12's extraction (``rc-correlation-run12.rst``). Re-estimated with the
  fitted values, the routed design read -101.2 ps where the platform's
  values gave -35.8 ps. A second repair with a 40 ps margin reached +1.8 ps,
  and the route after it -51.1 ps on 7 endpoints. Each full reroute gives
  other routes, so a repaired path can lose again.
* Flop padding. One free site right of every flop did not relieve M2: the
  first pass of detailed routing left 21,421 violations (run 12: 21,634),
  5,655 of them M2 end-of-line keep-out (run 12: 5,580).

The worst path at the second repair, -51.1 ps, runs from
``u_tag_group.group_type[1]`` through the tile-close event into the 32-bit
increment of ``u_core_regs.tile_count[31]``, whose carry synthesis built as
a chain of 20 OR3 cells behind the event. Commit aa4deb4 registers the
events before the counters.

===========================  ==================  =====================
figure                       run 12              run 13
===========================  ==================  =====================
cells, taps and fill aside   73,145 (final)      73,614 (global route)
hold cells                   6,050 (final)       5,627 (global route)
global-route overflow        0                   0
router, first pass           21,634              21,421
router result                0 after pass 7      killed in pass 1
===========================  ==================  =====================

Not checked
-----------

No routed database of run 13 exists, so nothing here is judged by the
sign-off command. The clock figures are estimates at the tree. Run 13
predates the other RTL changes of aa4deb4, which need a new synthesis.

Run 14: the RTL of aa4deb4 to global route
==========================================

Run 14 took the RTL of aa4deb4 (core-register events registered, the
interpolation lane add split, the counter loop's select registered) with
run 13's flow, from synthesis to the second global-route repair, to judge
the RTL changes before any detailed route. The tree is the same as at
commit 57763bc for these stages.

.. code-block:: none

   cell_count: 62019 cells (62019 unplaced), 8463.2 um2, 12183 flops, 70 clock gates, 4911 buffers, 0 taps, 18 macros
   floorplan: starting utilization 52.6% in the pinned core
   4_1_global_place: worst slack -17.1 ps, tns -641.1 ps, 116 failing endpoints
   4_5_detail_place: worst slack -1.7 ps, tns -7.5 ps, 8 failing endpoints
   cts: 20 gate clones for far registers
   cts: 17 leaf delay buffers
   scan_order: links to a clock over 5 ps later 1193 -> 301
   5_2_cts_repair: worst slack 6.5 ps, tns 0.0 ps, 0 failing endpoints
   6_1_global_route: worst slack -73.8 ps, tns -222.2 ps, 5 failing endpoints
   6_1_route_repair_before: worst slack -5.1 ps, tns -5.1 ps, 1 failing endpoints
   6_1_route_repair: worst slack -15.3 ps, tns -15.6 ps, 2 failing endpoints

=============================  ==================  ==================
at the second repair           run 13              run 14
=============================  ==================  ==================
worst setup, SS (estimate)     -51.1 ps, 7 ends    -15.3 ps, 2 ends
cells, taps and fill aside     73,614              72,359
hold cells                     5,627               5,551
worst SE slew, SS (estimate)   212 ps              253 ps
global-route overflow          0                   0
=============================  ==================  ==================

Global placement came out at -17.1 ps where run 13 had -106.4 ps. The scan
reorder, measured here against the stitched order, took the links whose
launching flop is clocked more than 5 ps ahead of the capturing flop from
1,193 to 301. The register files' leads at the tree are 40.0 ps to 57.8 ps
at SS (estimated): the root's last delay buffer took the least lead from
74.0 ps to 48.5 ps, below the 60 ps aimed at.

The worst path left runs from ``u_release.pending[487]`` through the idle
AND into ``u_core_regs.status_q[3]`` (-15.3 ps), and the next is the
interpolation lane add into ``lane_depth[175]`` (-0.3 ps). So the lane add
is still far from the 60 ps that the kit update needs, on these estimates.
Run 14 has no detailed route yet.
