Run 25: layout of the APB crossing change, from a clean checkout
================================================================

Run 25 lays out the RTL of commit a0de80c, the one RTL change since
release 1.0. A core register write whose setup phase fell on the first
``pclk`` edge after the APB reset, with the core leaving reset 15 to 35 ns
after ``presetn``, ended with ``apb_pslverr`` and yet took effect. The
``pclk`` side's core-reset and acknowledge synchronizers are reset by
``prst`` and read 0 for two edges after it, which ``CORE_START`` took for
"core out of reset". It raised the request, saw the core reset one edge
later and ended the access with an error, while a core that had left reset
in between saw the request low, armed itself, and then performed the write.
The two-bit ``pclk_settled`` register now holds ``CORE_START`` for those two
edges, as the core side's ``settled`` register does for the request
synchronizer. The both-resets case of the bench's ``resets`` test now
releases the resets in either order and sets up an access on the first
``pclk`` edge out of the APB reset. It fails on the RTL before a0de80c and
passes on it (``doc/verification.rst``).

Release 1.0 was laid out by run 24 on a build folder that is no longer on
the machine, so no routed database of the old RTL was left to take a
functional ECO. Run 25 is therefore the whole ``make signoff`` again: a new
frozen build, its routed ECO, the kit-update ECO on the result and both
sign-off runs.

What ran
--------

* A clone of a0de80c in ``/var/cache/othrys_hsr/run25/src``, with
  ``build/`` linked to an empty folder, and ``make fill NUM_CORES=8``
  then ``make route NUM_CORES=8`` in it (the stages of ``make signoff``
  up to the detailed route, on the Makefile's thread counts). The
  remaining stages are ``make signoff NUM_CORES=8`` in the same folder,
  which goes on from the last stage that ended.
* Nothing else that routes ran beside it.

Against run 24
--------------

Synthesis gives 62,257 cells against run 24's 62,019. The change adds two
flip-flops and their logic, and ABC maps the rest of the flat netlist a
little differently, so every later stage differs from run 24 in detail.
The flow's slack after each stage, from its logs (run 24's from
``runs/run24.rst``):

======================  ======================  ===========  ======================
stage                   run 25: SS setup (ps),  run 25       run 24
                        failing endpoints       elapsed (s)
======================  ======================  ===========  ======================
global placement        -31.5, 19               1,036        -17.1, 116
repair_design           -35.6, 26               83           -24.9, 257
repair_timing           +0.6, 0                 55           +1.0, 0
detailed placement      -6.6, 2                 42           -1.7, 8
tree                    -332.8, 1,123           256          -340.9, 1,264
scan order              +101.8, 0               73           +102.4, 0
tree repair             +1.4, 0                 532          +6.5, 0
global route, before    -22.7, 51               --           -147.7, 108
global route            -33.5, 5                1,757        -73.8, 5
route repair            -89.2, 3                982          -15.3, 2
======================  ======================  ===========  ======================

Synthesis to the fill took 92 minutes (13:23 to 14:55), beside the bench
runs of the new test and a CI run on three threads. The route repair's own
repair reached +25.2 ps on its first global route; the final global route
after the hold buffers and legalization leaves three endpoints short, all
from one start point (``reports/6_1_route_repair.rpt``):

.. code-block:: none

   u_back.u_release.pending[213]  ->  u_back.slot_busy[0]          -89.2 ps
   u_back.u_release.pending[213]  ->  u_back.flushed[0]            -80.5 ps
   u_back.u_release.pending[213]  ->  u_back.u_core_regs.status_q[3]  -41.3 ps

The start flop's output has a slew of 311 ps into four loads and an
``AND5x1`` on the path drives 15.2 fF with a 201 ps slew, so these are
wire-bound estimates on global routes. The routed ECO (``flow/eco.tcl``)
repairs setup with a 20 ps margin on the extraction of the detailed route,
which is where run 24's -15.3 ps closed to +28.9 ps; whether it closes
these is still to be seen.

The synthesized netlist passes the bench at gate level. ``signoff run
signoff/othrys_hsr.toml --only gatesim -j 2`` in the run's folder, with the
bench of 2c2f7bf, passed every run on ``1_synth.v`` from three random starts
and from all ones (the resets runs simulate 83 us in about 5 s each). It
reported an error for the final netlist, which does not exist yet, so the
check as a whole is still to be run on the final files.

A scratch probe outside the flow (``openroad -threads 2`` in its own
folder, no database written) read ``6_1_route_repair.odb``, ran the stage's
global route again with the same layer settings and timed it: -25.4 ps on
three endpoints, against the stage's own -89.2 ps on the same database.
The probe ran on two threads in a fresh session, the stage on eight after
its repairs, and which of the two moves the route was not looked into, so
these estimates carry tens of picoseconds of noise. ``repair_timing
-setup -setup_margin 20``, the routed ECO's setup repair, then took it to
+20.9 ps with 13 buffers and one Vt swap.

The first detailed route (``6_3_detail_route``, twelve threads) started
at 14:55 and was stopped by a session's end in its second pass, after a
first pass of 21,684 violations. The stage had no stamp, so the next
``make signoff NUM_CORES=8`` in the same folder, on a checkout of 26fadc1
(whose flow, RTL and configurations are 2c2f7bf's; only documents and
records differ), started it again from the fill at 17:29.

Detailed route
--------------

The second detailed route ended clean in 4 hours 37 minutes (stage
16,901 s, peak 32.3 GB resident), with 577,612 um of wire and 808,880 vias
(run 24: 565,211 um, 800,670 vias). Its first pass repeats the stopped
route's count exactly:

=====  ========  ==========  ==================
pass   minutes   violations  run 24 violations
=====  ========  ==========  ==================
0      63.6      21,684      20,813
1      101.5     2,567       2,493
2      59.5      1,583       1,500
3      35.1      29          33
4      7.7       2           2
5      2.1       1           2
6      1.4       1           0
7      6.2       0           --
=====  ========  ==========  ==================

Minutes are the router's elapsed time for each pass
(``logs/6_3_detail_route.log``); run 24's route ended at its pass 6 and
this one at its pass 7 (a stubborn-tiles pass). ``reports/6_3_route_drc.rpt``
is empty, and the antenna check after the route found no net or pin
violation.

Routed ECO
----------

The routed ECO (``flow/eco.tcl``) started at 22:09 and printed, up to its
routing:

.. code-block:: none

   eco: 0 router violations on 0 nets
   eco before: setup -120.4 ps (3 endpoints), hold -5.9 ps (10 endpoints)
   eco: 119 nets over 256 ps on the extraction; 9 split for their wire, 46 split after repair_design
   eco func, repaired: setup 26.5 ps (0 endpoints), hold -20.9 ps (11 endpoints)
   eco func, hold repaired: setup 26.5 ps (0 endpoints), hold 3.1 ps (0 endpoints)
   eco: 345 nets touched, 159 wires removed

The "before" line is the detailed route's extraction with the SS and FF
corners loaded: the worst setup slack is -120.4 ps on three endpoints
(-89.2 ps at the route repair, on global-route estimates), and the worst
hold slack -5.9 ps on ten. The repaired lines are the ECO's own estimates, with
the changed nets' wires removed and not yet routed again. The ECO touches
345 nets against run 24's 233, so its route is likely to take at least run
24's 2 hours 38 minutes; it was stopped by the session's landing in its
route. The stage has no stamp until it ends, so the next ``make signoff
NUM_CORES=8`` in the same folder starts again from the ECO, with the
detailed route's stamp and database kept.

Still open
----------

The routed ECO's route, the ``vt_swap`` stage, the final files, the
kit-update ECO and both sign-off runs have not run yet. Until they do,
the RTL of a0de80c is neither laid out nor signed off, and the README's
targets table stays release 1.0's (run 24).
