Run 18: the kit-update ECO on run 17
====================================

What ran
--------

Run 18 is the kit-update ECO (``eco/``) on run 17's final files, the frozen
design's latest routed database. It ran from the project's root with
``build/`` linked to run 15's folder, where run 17 stands:

* ``make eco-final FROZEN_BUILD=<run 15's folder>/othrys_hsr
  ECO_BUILD=<eco folder>`` with the tree of commit b5519fd: the kit update,
  the frozen layout's extraction with the new rules, the slack before,
  ``eco/eco_route.tcl`` (replacement, repair, legalization, the removal of
  every signal wire, fill and the detailed route), then ``eco/final.tcl``,
  ``eco/report.tcl`` and ``scripts/banned_cells.tcl``, each on fourteen
  threads (``ECO_CORES``). A first start with fbcf092 stopped at once in
  the repair with RSZ-3006: run 17's database kept the do-not-touch flag
  that an older stage had stored on the clock gates, and b5519fd clears
  it.
* The sign-off run ``signoff run signoff/othrys_hsr_eco.toml -j 12`` found
  1,442 nets open (see `Open nets`_), and was stopped.
* ``eco/route_open.tcl`` (``make eco-route-open``, commit b50602f) on the
  routed ECO database, fourteen threads, stopped in its second pass (see
  `Completion route`_), so no sign-off run of a complete ECO database
  exists.

Banned instances and what changed
---------------------------------

The kit update bans 105 cell names (210 Liberty cells in both libraries
that hold them) and leaves 378 allowed. Run 17 holds 657 banned
instances, all MAJx2 (566 L, 91 SL), as run 15 did; no FA, HA or xp33
cell. By the unit each feeds within twelve levels: interpolation 230,
decrement queue 150, input queue 131, pass halves 62, counter banks 36,
depth store 17, tag group 6, release map 3, none 22. From
``reports/eco_changes.rpt``:

==========================================  ======
change                                      count
==========================================  ======
banned instances replaced (MAJx2)           657
cells added                                 2,118
  of them replacements (NAND2, OAI21,       1,971
  NAND2 for each MAJx2)
  of them repair and hold cells             147
cells removed by the repair                 0
cells resized                               56
cells moved (start cells, same master)      0
nets whose pins changed                     3,873
nets routed again                           74,298 (every signal net)
==========================================  ======

The repair on the frozen layout's new-rule extraction inserted 117 slew
buffers on 129 nets (with the flow's 20% slew margin), and its setup
repair resized 11 cells and swapped one pin pair. After the replacement
the repair inserted 2 buffers for slew and 20 for setup and resized 48
cells; the shift-mode and func-mode hold repairs added the rest.
Legalization moved one resized start cell, ``clone15075`` (BUFx4 to
BUFx4f), one row up; the sign-off configuration's ``[frozen]`` table
excepts it by name with that reason.

Slack
-----

``reports/eco_summary.rpt``, worst slack in ps (``eco/figures.tcl``: SS,
TT and FF in func mode; interpolation and counter are the ECO report's
groups, all paths into ``u_front.u_interp`` registers and into the counter
banks' registers):

==========================================  =====  =====  =====  =======  =======  =======
step                                        SS     TT     FF     hold FF  interp.  counter
==========================================  =====  =====  =====  =======  =======  =======
frozen, old RC, extracted                   22.5   101.0  136.3  1.8      31.8     95.1
frozen, new RC, extracted                   2.8    98.5   134.3  0.7      19.1     77.7
frozen, new RC, extracted, repaired         13.7   102.8  138.0  -10.8    13.7     78.8
frozen, new RC, placement estimate          7.5    96.6   132.7  -1.2     7.5      125.8
replaced, new RC, placement estimate        -22.7  96.6   132.7  -1.1     7.4      90.1
func setup repaired (estimate)              10.4   96.6   132.7  -1.1     10.4     90.1
shift and func repaired (estimate)          10.4   96.3   132.2  6.4      10.4     90.1
==========================================  =====  =====  =====  =======  =======  =======

On run 17 the new rules cost only 19.7 ps at SS (+22.5 to +2.8 ps), where
on run 15's detailed route they had cost 44.9 ps (-37.9 to -82.8 ps). The
replacement cost 30.1 ps on estimates (nine endpoints failed), and the
repair took them back to +10.4 ps. The ECO's final figures on its own
extraction and the sign-off run's are below.

Open nets
---------

The ECO's route ran clean: the detailed router's passes went from 20,421
to 2,378, 1,439, 38 and 0 violations in 45, 76, 52, 26 and 5 minutes
(3 hours 26 minutes; the whole stage 3 hours 40 minutes, 35.5 GB at its
peak), with 554,728 um of wire and 794,746 vias. The sign-off run then
failed ``parasitics`` (1,442 of 74,298 nets without parasitics) and
``lvs`` (1,442 nets open, e.g. ``net15447`` from ``wire15446/Y`` to
``_060701_/A``), and ``scripts/group_slack.tcl`` stopped on the SPEF's
coverage (72,856 of 74,409 nets). All 1,442 are nets that the replacement
and the repair made: 1,358 of them two-pin nets inside the replaced
majority gates.

Cause: ``eco/eco_route.tcl`` started ``global_route -start_incremental``
after the replacement and the repair. The incremental router takes every
net that exists at its start as routed, so the new nets got no guide, and
the detailed router passes a net without guides by without a message.
The frozen nets kept the guides that their database holds. The sign-off
run was stopped there.

``eco/route_open.tcl`` found the 1,442 nets, tried an incremental global
route with each of them marked changed (it left all 1,442 without a guide,
and the script stopped on its own check), and then ran one plain global
route and the detailed router on the routed database, which keeps the
existing wires in its first passes. ``eco/eco_route.tcl`` now makes one
plain global route after legalization and stops if any net of two pins or
more has no guide before the detailed route or no wire after it; that
version has not run.

Figures of the ECO database with its nets open
----------------------------------------------

``run18-eco-summary.txt`` holds the ECO's report and
``run18-signoff-stopped.txt`` the check lines of the stopped sign-off run.
These come from the database that the sign-off run found open, so every
figure that rests on parasitics leaves out the wire of the 1,442 nets
(their pins see no wire capacitance) and is optimistic there:

* ``eco/report.tcl`` on the ECO's extraction with the new rules: SS setup
  +14.0 ps, TT +99.7 ps, FF +135.4 ps, FF hold +1.5 ps, no failing
  endpoint in either mode; shift setup +394.7 ps at SS; interpolation
  group 14.2 ps, counter group 48.0 ps.
* The stopped sign-off run had passed ``lock``, ``placement``, ``size``,
  ``grid``, ``structure``, ``design``, ``macros``, ``bench`` (with the
  16-lane bench), ``equiv``, ``slack``, ``corners``, ``coverage`` and
  ``crossings``, and failed ``parasitics``, ``lvs`` (the open nets),
  ``frozen`` (placement: ``clone15075`` moved, now excepted) and
  ``electrical`` (slew: 5 pins over 320 ps at SS, 4 at TT and 4 at FF,
  worst 0.3446 ns at ``place5608/A``; run 17 had 32, 2 and 17). Routing,
  DRC, IR, power, clocks and the goals had not reported.
* ``scripts/banned_cells.tcl``: PASS, no banned instance among 173,110.
* Own checks: ``cell_count`` PASS (73,824 cells, 11,211.2 um2, 14,054
  buffers), ``vt_share`` PASS (SLVT 7.9%), ``scan_shift`` PASS (16 chains
  of the right length and polarity, 104 s), ``check_clock`` TT PASS
  (spread 62.9 ps), SS FAIL (spread 82.2 ps, three register files 26.1 to
  29.7 ps ahead) and FF FAIL (``g_bank[2]`` rclk 12.4 ps ahead);
  ``group_slack`` stopped on the SPEF's coverage, as it must.
* ``scripts/check_floorplan.tcl`` on the ECO's final database failed
  (utilization 96.8% with the fill, and no chain traced through the hold
  cells on the scan links): it judges a placed database, so ``make
  signoff`` no longer runs it on the ECO, whose outline, pins and
  placement the ``[frozen]`` table judges.

Completion route
----------------

``eco/route_open.tcl`` found the 1,442 open nets, and its plain global
route gave each of them guides in under two minutes. The detailed router
on the routed database (fourteen threads) ended its first pass after 60
minutes with 5,461 violations (31.2 GB at its peak): 3,134 metal spacing
on M1 and M2, 1,003 shorts, 741 end-of-line keep-outs, the rest on M3 to
M6 and the cuts. The new wires meet the kept ones, and with routing
present the router's first three passes keep the existing wires
(``runs/run15.rst``), so violations at them wait for the fourth pass; a
pass costs as much as in a full route. The completion route therefore
costs no less than the full reroute of the fixed ``eco/eco_route.tcl``,
which is known to converge (run 17, run 18), and it was stopped in its
second pass. ``6_4_eco.odb`` is still the database with the nets open.

Not done
--------

* The ECO database has no sign-off run without open nets; the kit-update
  ECO is not signed off, and its views were not made.
* The fixed ``eco/eco_route.tcl`` (one plain global route, the guide and
  wire checks) has not run. The next step is ``make eco-final`` with it on
  run 17 (about 3 hours 40 minutes on fourteen threads), then the ECO's
  sign-off run and views.
* The register files' clock lead and the clk spread still miss the
  project's own limits, as on run 17: the ECO leaves the tree alone.
