Run 24: ``make signoff`` from a clean checkout of release 1.0's tree
====================================================================

Run 24 is the first ``make signoff`` from a clean checkout: a clone of
commit bb13dbe, whose flow, RTL, ECO scripts, benches and sign-off
configurations are those of the commit tagged ``v1.0`` (the tag's commit
changes the README only), with ``build/`` linked to an empty folder. It
is the run that ``routed_run`` and then ``eco_routed_run`` in
``signoff/pending`` asked for. Both builds have ended, and both sign-off
runs end ``SIGNOFF PASS``; only ``group_slack`` stays pending.

What ran
--------

* ``make signoff NUM_CORES=8``: eight threads for each stage, twelve for
  the detailed route and fourteen for the ECOs, as the Makefile pins
  them (``CORES_detail_route``, ``CORES_eco``). Nothing else that routes
  ran beside it.
* It started at 14:02 on 2026-12-26 and was stopped during global route.
  The same command, run again at 15:13 in the same folder, went on from
  global route, the first stage without a stamp (``Makefile``: a stage
  restarts when the content of its inputs changes), reached the
  detailed route at 15:58 and the routed ECO at 20:22. The routed ECO
  was stopped in its first route pass. The same command, run again at
  20:55, restarted the routed ECO (a stage that has not ended has no
  stamp), and reached the frozen design's sign-off run at 23:38 and the
  kit-update ECO at 00:15 on 2026-12-27.

Against run 15
--------------

Run 15 took the tree of 4a8f404 (RTL of aa4deb4) from an empty build
folder, on the same thread counts. The RTL and synthesis are the same
here. Of the flow changes since, one reaches the stages up to the
detailed route: ``flow/corners.tcl`` now marks the clock tree's cells
do-not-touch for the repairs. Every other change is in a later stage.
Run 24 repeats run 15 all the same:

* The synthesized netlist (``1_synth.v``) and the databases of the power
  grid, detailed placement and tree (``3_pdn.odb``, ``4_5_detail_place.odb``,
  ``5_1_cts.odb``) are byte for byte run 15's. ``5_2_cts_repair.odb``
  and ``5_4_clock_split.odb`` differ as files, but a dump of every
  instance (name, master, location, orientation) and every net's pins
  is the same for both (``5_2_cts_repair.odb``).
* The flow's slack at every stage is run 15's:

  ======================  =======================  ============
  stage                   SS setup (ps), failing   elapsed (s)
  ======================  =======================  ============
  synthesis               62,019 cells             about 240
  global placement        -17.1, 116               826
  repair_design           -24.9, 257               49
  repair_timing           +1.0, 0                  57
  detailed placement      -1.7, 8                  27
  tree                    -340.9, 1,264            174
  scan order              +102.4, 0                65
  tree repair             +6.5, 0                  584
  global route, before    -147.7, 108              --
  global route            -73.8, 5                 1,051
  route repair            -15.3, 2                 746
  ======================  =======================  ============

* The detailed route (``6_3_detail_route``, twelve threads) ended clean
  in 4 hours 27 minutes (stage 16,306 s, peak 31.0 GB), with run 15's
  violations after every pass, 565,211 um of wire and 800,670 vias, as
  in run 15:

  =====  ========  ==========
  pass   minutes   violations
  =====  ========  ==========
  0      53.7      20,813
  1      91.3      2,493
  2      62.7      1,500
  3      37.6      33
  4      7.7       2
  5      1.6       2
  6      12.1      0
  =====  ========  ==========

  Minutes are the router's elapsed time for each pass
  (``logs/6_3_detail_route.log``). The routed database differs from
  run 15's as a file; its wire length and via count are the same.

Routed ECO, trims and final files
---------------------------------

The routed ECO (``flow/eco.tcl``, fourteen threads) printed run 22's
lines, from the repair on the extraction to the last route pass:

.. code-block:: none

   eco: 99 nets over 256 ps on the extraction; 13 split for their wire, 37 split after repair_design
   eco: 233 nets touched, 105 wires removed
   eco: route pass 0 (7  0 3  8   0   8 0.950 3 1): 5154 violations
   eco: route pass 1 (7  0 8  8  32  16 0.950 0 0): 1211 violations
   eco: route pass 2 (7 -1 8  8  32  16 0.950 0 0): 10 violations
   eco: route pass 3 (7 -2 8  8  32  16 0.950 0 0): 0 violations
   Elapsed 9459.92 s, peak memory 35675644 KB

==========  ==============  ==============
pass        run 22 minutes  run 24 minutes
==========  ==============  ==============
0           68              66.8
1           76              59.4
2           25              22.0
3           1.5             1.3
stage       179.5           157.7
==========  ==============  ==============

The ``vt_swap`` stage (343 s) and ``flow/final.tcl`` (87 s) followed.
Their lines match run 22's, except that ``vt_swap`` now prints the worst
input slew (258.9 ps) where run 22's script printed 0.0 ps. The final DEF
(``6_final.def``) and netlist (``6_final.v``) are byte for byte run 22's,
and the routed picture drawn from run 24's DEF by
``scripts/layout_image.py`` is byte for byte ``runs/othrys_hsr_routed.png``.
The GDS and SPEF differ from run 22's only as files (they carry dates)
and were not compared further.

Sign-off run of the frozen design
---------------------------------

``scripts/signoff.sh`` ran ``signoff run signoff/othrys_hsr.toml -j 8
--record`` on the final files. It took 28 minutes and ends
**SIGNOFF PASS** (``runs/run24-signoff.txt``):

.. code-block:: none

   SIGNOFF PASS othrys_hsr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check line and note is run 22's, apart from the seconds that each
check took and ``lock``. The clone
has no lock folder beside it, so ``lock`` does not apply there. The same
limits file, compared with ``signoff run signoff/othrys_hsr.toml --only
lock`` in the project's own checkout, passes. The figures that it wrote
(``runs/signoff.csv``) are run 22's to the last digit, so the committed
file does not change, and the worst paths (``runs/run24-paths.rst``) are
run 22's path for path.

=====================  ========================
item                   run 24 (as run 22)
=====================  ========================
setup func SS          +28.9 ps
setup func TT / FF     +100.8 / +135.7 ps
setup shift SS         +412.4 ps
hold FF (both modes)   +3.3 ps
slew SS / TT / FF      0 / 0 / 0 pins
IR drop VDD / VSS      1.11% / 1.20%
power on the workload  125.8 mW
routing                0 violations
DRC (55 of 273)        0
=====================  ========================

Own checks
----------

``scripts/signoff.sh`` then ran the project's checks on the same files
(logs in ``build/signoff_logs``):

=================  ========  ==================================================
check              result    figures
=================  ========  ==================================================
scan_shift         PASS      16 chains of the right length and polarity,
                             131 s
four_state         PASS      control outputs known and at their reset values
check_clock SS     PASS      clk spread 77.2 ps, register files 33.5 to 77.2
                             ps ahead, clock-pin slew 39.8 / 51.7 ps
check_clock TT     PASS      spread 58.6 ps, lead 22.3 to 53.1 ps, clock-pin
                             slew 36.2 / 37.7 ps
check_clock FF     PASS      spread 47.6 ps, lead 16.4 to 40.0 ps, clock-pin
                             slew 35.3 / 30.5 ps
floorplan          PASS      core 203.04 x 126.90 um, utilization 53.7%, 16
                             chains of 806 or 807 and 88 flops
vt_share           PASS      SLVT 7.7% (5,577 of 72,469)
cell_count         PASS      72,469 cells, 12,183 flops, 18 macros
group_slack        FAIL      interpolation 28.9 ps (under 60), counter loop
                             125.5 ps
=================  ========  ==================================================

``group_slack`` is the listed miss of ``signoff/pending``, after three
attempts (``runs/run22.rst``). Every figure here is run 22's.

The kit-update ECO
------------------

After the frozen design's own checks, ``scripts/signoff.sh`` ran ``make
eco-final`` (``build/othrys_hsr_eco``). Its first start, at 00:15 on
2026-12-27, ended with the session in the first route pass. The same
command, run again at 01:49 in the same folder, ran the frozen design's
sign-off run and own checks again (``scripts/signoff.sh`` keeps no
stamps for them; every line was the same), then went on from the kit
update's stamps: the kit update, the frozen layout's extraction with the
new rules and the slack before had ended, so ``eco/eco_route.tcl`` ran
from the start, and after it the Vt trims and the final files.

Each step repeats run 23 (``runs/run23.rst``), which took run 22's final
files, equal to run 24's, through the scripts of 7db3baa:

* The kit update's logs and the slack before are run 23's line for line
  apart from timings and folder names: SS setup +1.1 ps and the
  interpolation 15.9 ps on the frozen design with the new rules.
* ``reports/eco_changes.rpt`` is run 23's apart from the folder name: 657
  banned instances replaced (566 MAJx2_ASAP7_75t_L, 91
  MAJx2_ASAP7_75t_SL), 2,046 cells added (1,971 replacements, 75 repair,
  split and hold cells), 46 resized, 0 moved, 3,707 nets whose pins
  changed (1,389 new) and 2,318 wires removed.
* The route by steps (``flow/incremental.tcl``, fourteen threads):

  =====  ====================================  ========  ==========
  pass   mode (clip 7)                         minutes   violations
  =====  ====================================  ========  ==========
  0      incremental, offset 0                 67.2      6,232
  1      markers, offset 0                     76.2      1,809
  2      markers, offset -1                    33.7      11
  3      markers, offset -2                    5.4       5
  4      markers, offset -3                    3.2       5
  5      markers, offset -4                    11.7      0
  =====  ====================================  ========  ==========

  The violation counts are run 23's pass for pass; the minutes are the
  router's last elapsed-time line in each pass, 3 hours 17 minutes in
  all against run 23's 2 hours 59. 562,905 um of wire and 821,450 vias.
  The stage took 13,334 s with a peak of 36.0 GB.
* ``make eco-vt`` (435 s): the same five BUFx12 clock buffers took SLVT
  (``reports/clock_vt.rpt``, run 23's apart from the folder name), the
  clk spread fell from 81.7 to 77.8 ps, and no driver was swapped for
  slew (no pin over 310 ps).
* The final DEF, ``6_final.v`` and ``6_final_pg.v`` are byte for byte
  run 23's, and the routed picture drawn from the DEF by
  ``scripts/layout_image.py`` is byte for byte
  ``runs/othrys_hsr_eco_routed.png``.

ECO sign-off run
----------------

``signoff run signoff/othrys_hsr_eco.toml -j 8 --record`` (in
``scripts/signoff.sh``, 06:17 to 06:51) ends **SIGNOFF PASS**: 28 checks
pass, none is open or failed, and six do not apply
(``runs/run24-eco-signoff.txt``; ``runs/run24-eco-paths.rst`` holds its
worst paths). Every check line, note and figure is run 23's, apart from
the seconds that each check took and ``lock``, which does not apply in
the clone (no lock folder beside it) and passes in the project's own
checkout (``signoff run signoff/othrys_hsr_eco.toml --only lock``). The
figures that it wrote to ``runs/signoff.csv`` are run 23's, so the
committed file does not change, and the worst paths are run 23's path
for path.

=========================  ========================
item                       run 24 (as run 23)
=========================  ========================
setup func SS              +12.3 ps
setup func TT / FF         +98.1 / +133.8 ps
setup shift SS / TT / FF   +399.8 / +547.2 / +618.0 ps
hold FF / TT / SS          +2.2 / +9.8 / +15.7 ps
slew SS / TT / FF          0 / 0 / 0 pins (worst 0.265 ns)
IR drop VDD / VSS          1.11% / 1.20%
power on the workload      126.1 mW
routing                    0 violations, 0 of 74,441 nets open
DRC (55 of 273 windows)    0
changed instances          2,758 (bound 5,000)
=========================  ========================

Own checks on the ECO's files
-----------------------------

``scripts/signoff.sh`` then ran the project's checks on the ECO's final
files (logs in ``build/signoff_logs/eco_*.log``). ``group_slack`` is not
one of its ECO steps. ``make group-slack BUILD=build/othrys_hsr_eco
NUM_CORES=4``, started beside the views step, ran the frozen flow's
stages from synthesis into the ECO's folder instead (the Makefile's rule
for ``6_final.odb`` is the frozen flow's), and was stopped; the ECO's
figure is run 23's, on the same files.

=================  ========  ==================================================
check              result    figures
=================  ========  ==================================================
banned_cells       PASS      no banned instance among 173,148
scan_shift         PASS      16 chains of the right length and polarity on
                             the ECO's netlist, 116 s
check_clock SS     PASS      clk spread 77.8 ps, register files 34.8 to 79.5
                             ps ahead, clock-pin slew 42.4 / 51.8 ps
check_clock TT     PASS      spread 60.1 ps, lead 23.4 to 54.6 ps, clock-pin
                             slew 38.5 / 37.7 ps
check_clock FF     PASS      spread 49.8 ps, lead 17.0 to 41.1 ps, clock-pin
                             slew 37.5 / 30.6 ps
vt_share           PASS      SLVT 7.9% (5,803 of 73,858)
cell_count         PASS      73,858 cells, 11,211.5 um2, 12,183 flops, 679
                             clock gates, 14,088 buffers, 4,342 taps, 18
                             macros
group_slack        --        not run in run 24; run 23 on the same files:
                             interpolation 12.3 ps, counter loop 96.9 ps
=================  ========  ==================================================

Every figure is run 23's. ``check_floorplan`` is not run on the ECO (it
judges a placed database before fill); outline, pins and placement are
judged by the sign-off run's ``frozen`` check.

Views
-----

The views step (``make views NUM_CORES=8``) wrote the frozen design's
views (Liberty at SS, TT and FF, one session a corner; SPEF under each
corner's name; the SDC of each mode) into ``build/othrys_hsr/views``.
For the ECO it did not write views: ``eco/eco.mk`` rewrote the stamp
of the frozen extraction at 07:01 and ran the kit-update ECO again from
there (``frozen_kit.spef``, the slack before, then ``eco/eco_route.tcl``
from 07:11), while the ``make group-slack`` above ran in the same clone.
Both were stopped at 07:28, before any of the ECO's final files was
written again (they keep their 06:15 times). ``scripts/signoff.sh`` ended
``failed steps: group_slack views``. The likely cause, read from
``eco/eco.mk`` and not yet tried: ``FROZEN_BUILD`` defaults to
``BUILD``, so the group-slack make, with ``BUILD`` set to the ECO's
folder, hashed the ECO's ``6_final.odb`` as the frozen one and rewrote
the stamp of the frozen extraction; the views make then found the stamp
newer than ``frozen_kit.spef``. The extraction in ``views.log`` ran with
the right ``FROZEN_BUILD``. The ECO's final files have not changed since
the sign-off run.

The ECO's views were then written directly, as in run 23: ``flow/views.tcl``
with the environment of ``eco/eco.mk``'s ``ECO_ENV``, one session a corner
(Liberty at SS, TT and FF) and a mode (SDC of func and shift), two threads
each, at 07:26, with ``6_final.spef`` copied under each corner's name. All
five ended with status 0, and the Liberty and SDC files are line for line
run 23's. ``make views`` for the ECO has therefore not been shown end to
end from a clean checkout.

Not done
--------

* The interpolation's kit-update margin stays a listed miss
  (``group_slack`` in ``signoff/pending``): 28.9 ps on the frozen design,
  12.3 ps after the ECO, against 60 ps asked ahead of the update.
* The first two route passes of both routed ECOs still cover the whole
  die, and the frozen detailed route's length (4 hours 27 minutes) is not
  treated at its cause (M2 end-of-line at pin access).
* The whole command took about thirteen hours, over three sessions; each
  restart went on from the last stage that ended, by content stamps.
