Clock tree and routing
======================

Runs 8 to 11 took the placed design through the clock tree, hold repair and
routing. Timing is at SS in func mode with propagated clocks, 5% OCV and
30 ps setup uncertainty, and the port budgets count from the registers'
mean clock arrival. Parasitics are estimated from placement until global
route, and from the global routes there.

Run 8: gate enables (d2f4746 with the first tree stages)
--------------------------------------------------------

The first tree put the register files on a branch of their own, 53 ps ahead
of the flops' mean of 346 ps. Setup after the tree was 276 ps short, and
the worst paths all ended at clock gate enables:

.. code-block:: none

   Endpoint: u_back.u_queue.g_entry[8].u_gate.u_icg (clock gating-check)
                      394.8  394.8   clock network delay (propagated)   launch
                    1266.8   data arrival time
                      151.6 1103.6   clock network delay (propagated)   gate
                     -239.5   slack (VIOLATED)

A gate sits ahead of its registers by the depth of its own subtree, here
190 ps, and its enable loses that much. The queue entries' enables came
through the banks' pop logic. The decrement queue now computes its pop a
cycle ahead (commit a252db9), and an assertion holds it equal to the old
one. Hold repair at FF then put 10,416 buffers on 6,342 endpoints, most of
them scan links (2,299 SI pins against 250 D pins and 145 macro inputs below
10 ps). With the HB delay cells allowed for hold only, a trial on the same
database needed 6,274 cells.

Run 9: header and flush gates (168d75f)
---------------------------------------

.. code-block:: none

   5_1_cts: worst slack -305.3 ps, tns -47518.0 ps, 1184 failing endpoints
   5_2_cts_repair: worst slack -47.9 ps, tns -12567.1 ps, 706 failing endpoints
   6_1_global_route_before_repair: worst slack -88.4 ps, tns -40703.6 ps
   6_1_global_route: worst slack -42.7 ps, tns -11507.0 ps, 777 failing endpoints

The input queue's header gate (206 ps short) and the flush unit's gates
took the queue's place. Rather than move every enable a cycle earlier, the
tree stage now splits each gate with more than 16 registers into clones by
place, so that a clone drives its registers without a subtree. On this
run's placed database, the same setup repair then ended at -1.4 ps and
-3.4 ps of TNS, against -47.9 ps and -12.6 ns without clones.

Global route had no overflow (M2 at 48%, M3 at 39%). Detailed routing, run
on this database to learn its cost, ended its first pass after 24 minutes
on six threads at 24 GB with 26,315 violations, 8,043 of them end-of-line
keep-outs on M2, and was stopped. Global route now keeps 45% of the M2
tracks free. Fill stopped with DPL-0050, as gaps next to SLVT cells need
SLVT fill, and ``detailed_route`` refused its layer options (DRT-0509).

Run 10: interpolation (a093589 with the gate clones)
----------------------------------------------------

With clones the tree run gave -58.2 ps after repair, all of it in the
8-lane interpolation:

.. code-block:: none

   Startpoint: u_front.stage_valid[2]   clock network delay 354.7
   Endpoint: u_front.u_interp.lane_depth[159]   clock network delay 290.4
     select of the pixel offset, 34-bit carry-propagate add, clamp
                              -58.2   slack (VIOLATED)

The lane adders began with a select between the offsets of pixels 2m and
2m+1, driven by a valid flop through a fan-out tree. Those offsets differ
by exactly 2a, so the base registers now take base + 2a for the second
pixel, precomputed at issue, and the lane adds the even pixel's offset both
times (commit 249a946). The bench passes, and fails on a copy that adds 4a.
The capture registers also came out 64 ps ahead of the launch, so the tree
stage now adds delay buffers in front of gates whose registers are early.

Global route then stopped in the repair with GRT-0228 (an edge usage of
65535) inside ``global_route -start_incremental``. The repair now works
from the first routes and the design is routed again after it.

Run 11: the full pass (commit 3cb885b)
--------------------------------------

.. code-block:: none

   4_5_detail_place: worst slack -4.5 ps, tns -10.9 ps, 8 failing endpoints
   cts: round 1, flops at 336.2 ps, ungated flops at 339.1 ps, 136 gate delay buffers
   cts: flops at 334.6 ps, macros at 276.2 ps, offset 58.4 ps
   5_2_cts_repair: worst slack -0.6 ps, tns -1.7 ps, 4 failing endpoints
   shift_hold: round 0, 9 endpoints, 9 delay cells
   6_1_global_route_before_repair: worst slack -105.8 ps, tns -17296.1 ps, 1037 failing endpoints
   6_1_global_route: worst slack -4.3 ps, tns -24.6 ps, 10 failing endpoints

The 70 clock gates became 661 after cloning. Hold repair after the tree
found 5,892 endpoints at SS and FF and took the design from 62,683 placed
cells to 72,852, most of them HB delay cells on scan links. Global route
used 54% of M2 and 41% of M3, with no overflow. Its worst setup paths are
depth-store paths from the ungated ``stage_valid[3]``, and its worst FF hold
paths are scan links between release-map flops whose clocks are 47 ps
apart, 6.8 ps short after the second routing.

The project's clock check on the global-route database, with placement
parasitics, read a ``clk`` spread of 35.0 ps at SS (90.7 ps on run 8's
tree), register files 36.9 ps to 76.5 ps ahead of their flops at SS and
13.9 ps to 49.5 ps at FF, under the 15 ps it asks for at FF on one macro,
and a clock-pin transition of 69.9 ps at TT on two ``g_slot_tile``
registers at the far end of their leaf nets, over the 60 ps limit.

Detailed routing on eight threads (up to 28 GB) converged slowly:

=====  ==========  ==========
pass   minutes     violations
=====  ==========  ==========
0      33          25,393
1      51          3,719
2      38          2,603
3      about 20    62
4      a few       22
5      a few       16
6      about 1     16
=====  ==========  ==========

Most of the early ones were end-of-line keep-outs and shorts on M2. The
router then spent more than ten minutes a pass on the 16 left in stubborn
tiles, and was stopped in pass 7, about two and a half hours in, without
a database. So there is no GDS yet.

Not done in this run: the end of detailed routing, the GDS, the full
sign-off run, the scan shift through the final netlist and the clock check
on extracted parasitics. The next run should cap the router's passes
(``-droute_end_iter``) and mend what is left in a scripted ECO, and start
from a global route that leaves M2 more room at the cell rows.

Run 12: routed, ECO and sign-off run (commit 8a2a56e)
-----------------------------------------------------

Run 12 starts from run 11's database after the shift-mode hold stage, which
the flow rebuilds unchanged from the same scripts. What changed:

* ``5_4_clock_split``: a BUFx12 half-way to each register more than 80 um
  from its leaf driver, which were the two ``tile_q[6]`` registers.
* Global route keeps 65% of M2 and 45% of M3 free (0.45 and 0.25 before),
  since three quarters of run 11's first-pass violations lay on M2 and M3
  while M5 to M7 were under 22% used.
* Each hold endpoint still within 5 ps after repair, with 80 ps of setup
  slack, gets an HB4 delay cell at its pin before the second routing.
* ``insert_buffer`` stopped with SIGFPE in its legalizer on these
  databases (``dpl::Opendp::pointOffMacro``), so the stages make their own
  buffers by database edits (``flow/buffer.tcl``). The estimator then
  refused a repair in the same session (EST-0104), so the clock split is a
  stage of its own.
* Detailed routing stops after pass 7 on twelve threads, and a scripted
  ECO stage (``6_4_eco``) repairs timing on extracted parasitics and routes
  again what changed and the nets of the router's leftover violations.

.. code-block:: none

   clock_split: u_back.g_slot_tile[0].tile_q[6]$_DFF_P_/CLK 96.3 um from clkbuf_1_0__f_u_back.g_slot_tile[0].tile_clk/Y
   clock_split: u_back.g_slot_tile[1].tile_q[6]$_DFF_P_/CLK 95.9 um from clkbuf_1_0__f_u_back.g_slot_tile[1].tile_clk/Y
   6_1_global_route_before_repair: worst slack -90.9 ps, tns -11583.4 ps, 800 failing endpoints
   route_hold: round 0, 1 endpoints, 1 delay cells
   6_1_global_route: worst slack -16.7 ps, tns -242.6 ps, 49 failing endpoints

Global route used 59.8% of M2's remaining tracks, 48.7% of M3's, 45.4% of
M4, 29.4% of M5, 26.2% of M6 and 8.4% of M7, with no overflow; the demand
on M2 fell from 206,041 to 138,715 and on M3 from 315,801 to 253,805, and
the wire length rose from 684,433 um to 708,228 um. Setup at global route
came out 12 ps worse than run 11's (-16.7 ps on 49 endpoints, led by the
APB read-hold and core-register paths), and FF hold was +4.0 ps.

Detailed routing on twelve threads (up to 31 GB) ended clean after pass 7,
in 2 hours 16 minutes, against run 11's 25,393 first-pass violations and a
router that had not converged after 2.5 hours on eight threads:

=====  ==========  ==========
pass   minutes     violations
=====  ==========  ==========
0      27          21,634
1      44          2,644
2      31          1,694
3      16          32
4      5           6
5      4           4
6      0           4
7      8           0
=====  ==========  ==========

Most first-pass violations were still end-of-line keep-outs on M2 (5,580),
which come from pin access at the cell rows rather than from global-route
demand. ``check_antennas`` found no violation; ASAP7's technology LEF has no
antenna rules, so there was no antenna repair to do.

ECO stage
~~~~~~~~~

The ECO stage (``flow/eco.tcl``, ``make eco``) was tried four times on the
routed database and is not yet part of the hand-off:

* Removing the fill and then starting the incremental global router made
  ``repair_timing`` stop with EST-0104 (inconsistent parasitics state) on
  extracted parasitics, and ``repair_design`` on a global-route estimate.
  In short test sessions ``repair_design`` ran after removing the fill with
  a placement estimate, after starting the incremental router alone, and
  on extracted parasitics alone, so the repair now runs with the fill in
  place and the fill goes afterwards.
* With the extraction in the same session, the router found 948,859
  violations in the first third of its first pass: extraction drops the
  router's patches from the database it reads. Extraction now runs in a
  session of its own (``flow/extract.tcl``).
* A shift-mode repair of the ``scan_en`` network stopped in
  ``repair_timing`` with GRT-0703 (no segment at a pin) inside the
  incremental router, so the stage repairs the functional mode only.
* The last try repaired the functional mode on extracted parasitics, from
  -55.1 ps on 26 endpoints to +11.7 ps in its own estimate (17 buffers, 6
  cells resized, 2 hold buffers), and removed the wires of 37 of the 56
  nets it touched. Its router then went over the whole die again: 40% of
  the first pass after 14 minutes, with 1,364 violations. It was stopped
  for time, and the final stage reads the detailed-route database.

Sign-off run
~~~~~~~~~~~~

The full sign-off run on the routed design (``make signoff``, commit
99d3832, both modes at SS, TT and FF, on the sign-off command's own
extraction) passes every check but three, each listed in
``signoff/pending``:

* **slack**: functional setup at SS is -55.1 ps on 26 of 26,893 endpoints
  (263 ps in all), from ``u_back.u_release.tail_valid`` through the
  core-register read mux to ``u_back.u_apb_regs.read_hold[3]``; TT is
  +96.1 ps and FF +135.1 ps. Global route had estimated -16.7 ps. In shift
  mode every corner misses by 3.3 ns to 3.8 ns on 12,819 endpoints, all
  from ``scan_en``: the functional SDC holds it at 0, so repair_design at
  placement saw its net only as a slew problem and buffered it as a chain
  of BUFx24 repeaters, each with 41 to 61 loads on the worst path. Hold passes in both
  modes at every corner, worst +3.8 ps at FF.
* **electrical**: 374 pins over Liberty's 320 ps slew at SS, 281 of them SE
  pins on the ``scan_en`` network, the worst 0.96 ns at the decrement
  queue's clock-gate clones, whose test enables share one net; the other 93
  are functional pins at 0.32 ns to 0.36 ns.
* **clocks**: clock-pin slew 62.86 ps at TT at two ``g_slot_tile[0]``
  registers, over 60 ps. The split buffer of ``tile_q[6]`` stands half-way
  to it, so the leaf buffer still drives 48 um of wire.

Routing has no violation (563,797 um of wire and 806,973 vias), the DRC
deck finds nothing on the 55 of 273 windows that it draws, LVS traces every
pin to its net (the kit has no LVS deck, so no device is extracted), static
IR drop is 1.11% (7.8 mV) and power on the bench's workload 125.8 mW, of
which 104.3 mW is the register files' Liberty power. The bench passes on
the RTL and on both netlists (block rate 98%), coverage is 100% of lines
and 99.7% of branches, and 90% of mutants (95% in control logic) are
caught. Equivalence, the RTL match, structure and crossings pass.

The project's own checks on the same database: the scan shift passes all
16 chains of the final netlist, and the four-state run passes. The clock
check on extracted parasitics misses at every corner: a ``clk`` spread of
107.1 ps at SS, set by the two ``tile_q[6]`` registers behind their split
buffers (59.3 ps without them); register files 24.4 ps to 80.0 ps ahead of
their flops at SS and 3.6 ps to 48.5 ps at FF, under the 30 ps and 15 ps
asked at four and seven macros; and 62.9 ps of clock-pin transition at TT.
At global route with placement parasitics (run 11) the same tree read
35.0 ps of spread and 13.9 ps of least lead at FF, so the figures on
extracted wires are the ones to design for. ``runs/run12-paths.rst`` holds the worst paths.

``make views`` then wrote the Liberty views at SS, TT and FF, one session
a corner, and the SDC from the same routed database.

Next: build a buffer tree for ``scan_en`` and repair it in shift mode
before routing; place a far sink's split buffer beside its leaf buffer;
raise the register files' lead so that it holds 15 ps at FF on extracted
wires; and make the ECO's reroute incremental, so that it can mend the
functional setup after routing.

After run 12 the delay-cell loop of the global-route and ECO stages and the
ECO's fill list moved into ``flow/buffer.tcl`` as procedures, unchanged in
what they do. The global-route stage's content changed with it, so the next
``make`` rebuilds from that stage on.
