Placed timing at SS
===================

Target: worst setup slack no worse than -0.048 ns at SS after detailed
placement, with scan flops, clock gates, 5% OCV derates and 30 ps setup
uncertainty, clocks still ideal.

Run 1 (16 lanes, no timing repair stage)
----------------------------------------

.. code-block:: none

   worst slack max -421.3 tns max -850348.6

The worst paths ran through the release unit's find-first-set over the
1,024-bit pending maps. The release unit was restructured: the next group of
32 tags is chosen a cycle ahead from registered group summaries, and the
chosen group is loaded into a word register. A ``repair_timing`` stage was
added between repair_design and detailed placement.

Run 5 (16 lanes)
----------------

.. code-block:: none

   4_3_repair_design: worst slack -153.2 ps, tns -10629.0 ps, 366 failing endpoints
   4_4_repair_timing: worst slack -106.7 ps, tns -437.1 ps, 11 failing endpoints
   4_5_detail_place: worst slack -109.6 ps, tns -487.3 ps, 27 failing endpoints

The one path far out was ``rel_ready`` (input at 380 ps) into
``u_core_regs.release_count[31]``: the release counter incremented from the
port handshake in the same cycle, a 32-bit increment mapped as a 19-deep OR3
chain. The back end now registers the release pulse before counting. The
next path was 11 ps short in the flush unit.

Run 6 (8 lanes, commit 14256c1)
-------------------------------

.. code-block:: none

   4_1_global_place: worst slack -102.4 ps, tns -44221.8 ps, 959 failing endpoints
   4_3_repair_design: worst slack -111.1 ps, tns -52069.3 ps, 962 failing endpoints
   4_4_repair_timing: worst slack 0.2 ps, tns 0.0 ps, 0 failing endpoints
   4_5_detail_place: worst slack -2.2 ps, tns -21.0 ps, 21 failing endpoints

   Startpoint: u_front.g_stage[2].type_q[0]$_DFF_P_
   Endpoint: u_front.u_interp.lane_depth[113]$_SDFF_PP0_
     ... MAJx2_ASAP7_75t_L ... AO33x2 ... OA211x2 ... 
                              892.3   data arrival time
                              890.1   data required time
                               -2.2   slack (VIOLATED)

This meets the target. The 21 failing endpoints are interpolation lane
registers, where the record-type bit of stage 2 selects between a block's
depth and a header's offsets, through the per-lane carry-propagate add.

Still open
----------

* The interpolation paths have no margin, while the plan keeps 60 ps on the
  interpolation adders and the counter loop for the kit update, which bans
  the MAJ and full-adder cells that these paths use.
* Hold, the clock tree, global routing and its congestion map have not been
  run. The macro clock offset of the plan (R12) is not built yet.
* Shift mode was not repaired. Only func timing is reported above.
* The power grid carries M7 straps under each M9 strap that the plan does not
  draw, because pdngen could not stack vias from M6 to M9 past the M8 straps.
  No IR analysis has been run on it.
