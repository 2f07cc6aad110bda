Run 24: ``make signoff`` from a clean checkout of release 1.0's tree
====================================================================

Run 24 is the first ``make signoff`` from a clean checkout: a clone of
commit bb13dbe, whose flow, RTL, ECO scripts, benches and sign-off
configurations are those of the commit tagged ``v1.0`` (the tag's commit
changes the README only), with ``build/`` linked to an empty folder. It
is the run that ``routed_run`` in ``signoff/pending`` asks for. It is not
finished: this record gives the stages that it has ended, and is extended
as it goes on.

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
  detailed route at 15:58 and the routed ECO at 20:22.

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

Still to run
------------

The routed ECO of the frozen design (``flow/eco.tcl``, about three hours
in run 22), the Vt trims and final files, the sign-off run of
``signoff/othrys_hsr.toml`` and the project's own checks, then the
kit-update ECO (about three and a half hours in run 23), its sign-off run
and own checks, and the views. Each goes on from the last stage that
ended, when the same command is run again in the same folder.
