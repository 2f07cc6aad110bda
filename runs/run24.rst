Run 24: ``make signoff`` from a clean checkout of release 1.0's tree
====================================================================

Run 24 is the first ``make signoff`` from a clean checkout: a clone of
commit bb13dbe, whose flow, RTL, ECO scripts, benches and sign-off
configurations are those of the commit tagged ``v1.0`` (the tag's commit
changes the README only), with ``build/`` linked to an empty folder. It
is the run that ``routed_run`` in ``signoff/pending`` asked for. The
frozen design's part has ended, and what is left stands there as
``eco_routed_run``. This record gives the stages that it has ended, and
is extended as it goes on.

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

Still to run
------------

The kit-update ECO (``make eco-final``, about three and a half hours in
run 23) started at 00:15 on 2026-12-27, and its sign-off run, own checks
and the views follow it in the same command. This record is extended when
they end.
