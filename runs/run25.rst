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

The routed ECO (``flow/eco.tcl``) first started at 22:09 on 2026-12-27
and printed, up to its routing:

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
hold slack -5.9 ps on ten. The repaired lines are the ECO's own estimates,
with the changed nets' wires removed and not yet routed again. A
session's landing stopped that start in its route. ``make signoff
NUM_CORES=8`` in the same folder, on a checkout of 91c4a11 (records only
since 26fadc1), started the stage again at 23:51 from its beginning, with
the detailed route's stamp and database kept. Every line above came out
the same, and the route by steps (``flow/incremental.tcl``, fourteen
threads) ended clean:

=====  ====================================  ========  ==========  ==================
pass   mode (clip 7)                         minutes   violations  run 24 violations
=====  ====================================  ========  ==========  ==================
0      incremental, offset 0                 48.1      5,513       (not kept)
1      markers, offset 0                     55.6      1,430
2      markers, offset -1                    20.2      19
3      markers, offset -2                    2.1       1
4      markers, offset -3                    --        1
5      markers, offset -4                    0.8       0
=====  ====================================  ========  ==========  ==================

Minutes are the router's last elapsed-time line in each pass
(``logs/6_4_eco.log``); pass 4 printed none. The stage took 8,188 s (2
hours 16 minutes, against run 24's 2 hours 38 minutes) with a peak of
36.4 GB, and left 573,534 um of wire and 813,391 vias.

First Vt stage and sign-off run: the clocks miss
------------------------------------------------

``vt_swap`` (``flow/clock_vt.tcl`` and ``flow/vt_swap.tcl`` of 91c4a11)
then read SS setup +29.5 ps and hold +5.0 ps. Its clock trims took the
``clk`` spread from 110.4 to 106.0 ps only, with twelve SLVT swaps, and its
slew trims found no pin over 310 ps. The sign-off run on the final files
ended:

.. code-block:: none

   FAIL  clocks       15 of 16 items passed, 914 s
           fail port_skew/func/SS/clk: 0.052083 ns (at most 0.0476), u_back.u_queue.g_entry[14].entry_q[8]$_DFF_P_/CLK at 0.3814, mean 0.3293; 1 of 228 port registers over
   SIGNOFF FAIL othrys_hsr (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them setup +29.5 ps at SS and hold +2.4
ps at FF. The own clock check failed at SS (``clk`` spread 106.0 ps, over
80) and at FF (four register files 10.5 to 14.0 ps ahead of their flops,
under 15: ``depth_store`` 0 to 2 on ``rclk`` and ``g_bank[3]`` on
``wclk``), and passed at TT.

The cause, read from the clock paths on the final database and its
extraction at SS: the tree builder put a delay buffer, ``delaybuf_22``,
below ``clkbuf_4_9_0_clk``, and its nine leaf buffers clock 424 gated
registers of ``u_back.u_queue`` at 398 to 409 ps, while the earliest
register (``u_core_reset.stage1``) is at 303 ps and the next at 316 ps.
The latest 820 registers all sit below ``clkbuf_1_1_0_clk`` and
``clkbuf_2_2_0_clk``. The trim of 91c4a11 swapped the LVT buffer nearest
the latest register first, which below a gate clone moves only that
clone's eight to sixteen registers, and stopped after twelve steps. The
register files' lead was trimmed at SS alone (target 33 ps), and a file
at 33.7 ps at SS was 10.5 ps ahead at FF.

Commit d2d9b18 changes the trims (``flow/clock_vt.tcl``) and nothing else
in the flow. This is a second flow change in this round, which the new
layout forced; it was not asked for. At each step every LVT buffer above
the latest register is tried, and the one that narrows the spread most
is kept; the register files' lead is trimmed after the spread, from the
leaf up through the shared row and root buffers; a swap that takes any
file's lead over 97 ps or leaves a setup or hold miss is undone; and
``flow/vt_swap.tcl`` runs the script at SS and then at FF, where the lead
target is 18 ps. The kit-update ECO's Vt stage calls the same scripts.

Second Vt stage and sign-off run
--------------------------------

``make signoff NUM_CORES=8`` on a checkout of d2d9b18 at 02:54 on
2026-12-28 found the routed ECO's stamp and ran ``vt_swap`` (455 s) and the
final files (97 s) again:

.. code-block:: none

   clock_vt: clk spread 110.4 to 76.0 ps
   clock_vt: u_back.g_bank\[2\].u_bank.u_macro.u_macro lead 18.4 to 37.1 ps at SS (3 buffers of its own, 4 shared)
   clock_vt: u_back.g_bank\[3\].u_bank.u_macro.u_macro lead 5.9 to 35.0 ps at SS (2 buffers of its own, 4 shared)
   clock_vt: u_front.u_depth_store.g_macro\[0\].u_sram.u_macro lead 32.0 to 44.6 ps at SS (1 buffers of its own, 4 shared)
   clock_vt: u_front.u_depth_store.g_macro\[5\].u_sram.u_macro lead 31.9 to 39.0 ps at SS (3 buffers of its own, 4 shared)
   clock_vt: 13 buffers swapped; SS setup 29.5 to 34.1 ps, hold 4.9 to 6.1 ps
   clock_vt: u_back.g_bank\[3\].u_bank.u_macro.u_macro lead 14.0 to 17.4 ps at FF (2 buffers of its own, 4 shared)
   clock_vt: u_front.u_depth_store.g_macro\[1\].u_sram.u_macro lead 14.3 to 19.2 ps at FF (1 buffers of its own, 4 shared)
   clock_vt: u_front.u_depth_store.g_macro\[2\].u_sram.u_macro lead 15.3 to 20.2 ps at FF (1 buffers of its own, 4 shared)
   clock_vt: 4 buffers swapped; FF setup 149.0 to 149.1 ps, hold 2.9 to 2.9 ps
   vt_swap after: 0 pins over 320 ps (worst input slew 302.0 ps); SS setup 34.1 ps, hold 6.9 ps; TT setup 112.4 ps, hold 5.7 ps; FF setup 149.1 ps, hold 2.8 ps;

The spread took four swaps, in this order: ``clkbuf_4_9_0_clk``,
``clkbuf_0_clk``, ``delaybuf_22_clk`` and ``clkbuf_2_2_0_clk``
(``reports/clock_vt.rpt``). The lead of ``g_bank[3]``'s file fell to 5.9
ps at SS once its flops moved earlier, and took its leaf, its delay
buffer, the south row buffer and the branch root; the FF pass took the
two shared root delay buffers and two leaves (``reports/clock_vt_ff.rpt``).

The sign-off run that followed (``runs/run25-signoff.txt``) ends
``SIGNOFF PASS othrys_hsr: 27 passed``: setup +34.1 ps at SS, +112.4 ps
at TT, +149.1 ps at FF; hold +2.9 ps at FF, +5.7 ps at TT, +6.2 ps at SS
(func and shift alike); ``clk`` port skew 34.9 ps at SS (limit 47.6); no
pin over Liberty's slew limit (worst 0.302 ns at SS); 0 router
violations and 0 of 73,017 nets open; DRC 0 on 55 of 273 windows; static
IR drop 1.11% on VDD and 1.14% on VSS; 125.9 mW on the workload, of it
104.3 mW in the register files. The worst paths are in
``runs/run25-paths.rst`` (``scripts/path_excerpts.py``), and
``runs/othrys_hsr_routed.png`` is this build's final DEF drawn by
``scripts/layout_image.py``.

Own checks
----------

=================  ========  ==================================================
check              result    figures
=================  ========  ==================================================
scan_shift         PASS      16 chains of the right length and polarity,
                             115 s
four_state         PASS      control outputs known and at their reset values
check_clock SS     PASS      clk spread 76.0 ps, register files 44.7 to 72.2
                             ps ahead, clock-pin slew 37.5 / 51.8 ps
check_clock TT     PASS      spread 65.3 ps, lead 27.9 to 50.3 ps, clock-pin
                             slew 32.2 / 37.5 ps
check_clock FF     PASS      spread 60.2 ps, lead 17.4 to 38.5 ps, clock-pin
                             slew 30.4 / 30.3 ps
floorplan          PASS      core 203.04 x 126.90 um, utilization 53.8%, 15
                             chains of 806 or 807 and 90 pclk flops
vt_share           PASS      SLVT 7.4% (5,333 of 72,429)
cell_count         PASS      72,429 cells, 12,185 flops, 18 macros
group_slack        FAIL      interpolation 55.5 ps (under 60), counter loop
                             102.4 ps
=================  ========  ==================================================

``group_slack`` is the listed miss of ``signoff/pending``. On this layout
the interpolation keeps 55.5 ps (run 24: 28.9 ps) and the counter loop
102.4 ps (run 24: 125.5 ps), from the same RTL of those adders.

Kit-update ECO
--------------

``scripts/signoff.sh`` then started ``make eco-final`` on this build's
final files at 03:34. The kit update (banned list, layer RC and rules),
which depends on the kit alone, had ended at 02:40 in the ECO that the
first sign-off run's ``scripts/signoff.sh`` started and that was stopped
once the clock misses were read. The frozen extraction with the new rules
ran again, and the slack before
(``logs/eco_before.log``) reads, in func mode: SS setup +34.1 ps on the
old rules and +16.7 ps on the new, FF hold +2.8 and +3.2 ps, and the
interpolation 55.5 and 45.5 ps. ``eco/eco_route.tcl`` then repaired on
that extraction (41 buffers for 44 slew violations; 47 nets over 256 ps,
10 split; setup +21.3 ps after three cells resized), replaced the 652
banned instances (594 MAJx2 LVT, 57 MAJx2 SLVT, 1 MAJx3 SLVT) by 1,956
cells and legalized them, and stopped 6.1 minutes in, in the first
``repair_design`` after the replacement:

.. code-block:: none

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   Error: eco_route.tcl, 164 ORD-2018

The replacement destroys instances through the database, which the
resizer does not follow, and the setup repair before it had resized three
cells and added no buffer, so the resizer's list of drivers by level is
read as gone stale (OpenROAD issue 9851 reports the same error and cause
for module swaps). Why run 24's ECO passed the same step was not looked
into. Commit 5a2e9a1 calls ``remove_buffers`` on one new NAND2 after the
replacement: it removes nothing (RSZ-0097) and marks the list for
rebuilding. This is a third script change in this round, forced by the
new layout. ``make eco-final NUM_CORES=8`` in the same folder with that
change, at 04:37, passed the ``repair_design`` (RSZ-0034: 2 slew
violations, 3 buffers inserted). On its placement estimates the repairs
left SS setup at +20.0 ps and FF hold at +5.1 ps in func mode, with the
interpolation at 27.8 ps, and shift setup at +438.6 ps at SS. It printed
"3954 nets touched (1372 new), 2582 wires removed" (run 24: 3,707, 1,389
and 2,318) and wrote its placed database 13.9 minutes in. Its detailed
route did not start: the session stopped at the call with

.. code-block:: none

   Error: eco_route.tcl, 311 wrong # args: should be "eco_detailed_route drc_report end_iter"

Cause: OpenROAD reads its script file as it runs, not once at the start
(a three-line script extended while it slept ran the added line), and
the comment above the ``remove_buffers`` call in ``eco/eco_route.tcl``
was extended in the run's folder while the session ran, so the session
read the rest of the file from a shifted place. The call itself is
right: in a session on the placed database with the same files sourced
and ``remove_buffers`` called, ``eco_detailed_route`` takes its two
arguments. The earlier record that this route was running at the landing
was wrong. No file of a running session is edited in its folder again.

The stage was started again, unchanged (``make eco-final NUM_CORES=8``,
checkout 1f4486a, whose ECO scripts are those of 5a2e9a1), at 05:47 on
2026-12-28. Its repair and replacement printed the same figures to the
digit, and its placed database was written 15.8 minutes in. The route's
first pass (incremental, 14 threads) then ran for 68 minutes, to "90%
with 5,317 violations", and stopped with

.. code-block:: none

   [ERROR DRT-1231] Pin u_back.u_queue.g_entry\[11\].entry_q\[81\]$_DFF_P_/D does not have access point
   eco: route pass 0 stopped with DRT-1231 at u_back.u_queue.g_entry\[11\].entry_q\[81\]$_DFF_P_/D; the next pass goes on
   [ERROR DRT-0002] Detailed routing has not been run yet.
   Error: eco_route.tcl, 312 eco: detailed route stopped: DRT-0002

The pin's net, ``net4273`` (``place4273``, a BUFx6f, to the same bit of
the 15 queue entries), was not touched by the ECO and keeps its wire; the
flop, its neighbours and the fill beside it stand where they stand in the
frozen database, and no new cell lies within 1.5 um of it along its row
or 0.6 um across (read from
both databases). Why the router finds no access point there was not
found. The code of 8184449 let the next pass go on after a DRT-1231, but
the router keeps no state after an error, so the next pass stopped with
DRT-0002; the stage failed after 96 minutes. The third test of
``scripts/test_incremental.tcl`` had raised its stand-in error after a
real pass had ended normally, so it did not show this.

Commit 4db0334 (``flow/incremental.tcl``, ``eco/eco_route.tcl``,
``scripts/test_incremental.tcl``) ends the attempt at such a stop, removes
the wires of the pins' nets and starts the route again, as ``signoff help
closing`` describes, and keeps those nets in
``reports/drt1231_nets.txt`` under the stage's input hashes, so that a
later session of the stage on the same inputs removes their wires before
its first attempt. The test's third case now ends the router's session
before its stand-in error, and a fourth checks the memory file; on ORFS's
gcd example (asap7, 4 threads) the four cases pass, and the new third
case fails on the code before. This is a fourth script change in this
round, forced by the new layout. Since the stopped session ran the
scripts before 4db0334, its stop was written into that file by hand, as
``net4273`` under the new stamp's hashes, so that the new session starts
where the stopped one would have gone on and does not spend 68 minutes
to reach the same stop; the repair and placement before the route are
the same as the stopped session's. ``make eco-final NUM_CORES=8`` on a
checkout of 4db0334 started at 08:14. Its repair and replacement printed
the same figures again (SS setup +16.7 ps on the new extraction, +20.0 ps
after the repairs, shift +438.6 ps; 3,954 nets touched, 1,372 new, 2,582
wires removed), it wrote its placed database 13.3 minutes in, and before
its route it printed "1 more wires removed before the route, of nets at
which an earlier session of this stage stopped with DRT-1231 (net4273)".

Its route by steps then ended clean, with no further DRT-1231:

=====  ====================================  ========  ==========
pass   mode (clip 7)                         minutes   violations
=====  ====================================  ========  ==========
0      incremental, offset 0                 56.8      6,667
1      markers, offset 0                     61.9      2,137
2      markers, offset -1                    27.8      18
3      markers, offset -2                    2.0       6
4      markers, offset -3                    0.5       6
5      markers, offset -4                    8.6       0
=====  ====================================  ========  ==========

The stage took 10,477 s (174.5 minutes to its database) with a peak of
35.5 GB, and left 575,175 um of wire and 831,189 vias
(``logs/6_4_eco.log``). The ECO's Vt stage (``make eco-vt``, part of
``make eco-final``) then stopped after 244 s, on the routed ECO's
extraction with the updated rules:

.. code-block:: none

   clock_vt: clk spread 79.5 to 74.4 ps
   clock_vt: 1 buffers swapped; SS setup 7.3 to 7.3 ps, hold 8.7 to 10.7 ps
   clock_vt: 0 buffers swapped; FF setup 147.0 to 147.0 ps, hold -16.8 to -16.8 ps
   Error: clock_vt.tcl, 310 clock_vt: the trims leave a miss at FF (setup 146.95167363953226 ps, hold -16.767032274096717 ps)

The FF hold miss of -16.8 ps stands before any FF trim, so the routed
kit-update ECO itself leaves it: its repairs met FF hold (+5.1 ps) on
placement estimates with the changed nets unrouted, and the route of
3,954 nets changed that. SS setup is +7.3 ps (20.0 ps on the
estimates). The failing paths were not read in this session. The ECO has
no final files, no sign-off run and no views on this layout.

Still open
----------

The kit-update ECO is routed clean on this layout, but its Vt stage
stops on an FF hold miss of -16.8 ps that the route left (above); its
hold repair after the route, final files, sign-off run and own checks,
and ``make views`` have not run on this layout. Until they do,
the kit-update column of the README's targets table stays run 24's, on
release 1.0's RTL. The ECO configuration's ``[frozen]`` table now
excepts the seven repair buffers that this ECO resized and legalization
moved (ebc7786), read from the frozen and the ECO's placed databases; the
sign-off run has not checked it yet.
