Kit-update ECO, trial on run 12
===============================

Run on 24 December from 09:48 to 14:22 (the report deadline). The ECO
(``eco/``, ``make eco-route``) ran on run 12's routed database in
``/var/cache/othrys_hsr/run12`` with four threads::

   make eco-route FROZEN_BUILD=/var/cache/othrys_hsr/run12 \
     ECO_BUILD=/var/cache/othrys_hsr/eco_trial

**Status: not finished.** The detailed route was still running at the
deadline (openroad pid 2205 under make pid 2162; log
``/var/cache/othrys_hsr/eco_trial/logs/6_4_eco.log``). ``eco-final``,
``eco-views`` and the sign-off run have not been run.

Banned cells
------------

``scripts/banned_cells.tcl`` reads 105 banned cells (35 families in R, L
and SL) from 73 Liberty files. On the frozen database it fails, as
expected (9 s)::

   banned_cells: MAJx2_ASAP7_75t_L     707   e.g. _058872_
   banned_cells: MAJx2_ASAP7_75t_SL     97   e.g. _061674_
   banned_cells: FAIL, 804 banned instances of 169195 in .../run12/6_final.odb

There is no FA, HA or xp33 cell, since the adder map is off and ``*xp*`` is
already don't-use. The instances by the unit of the first register they
feed: u_front.u_interp 319, u_front.u_input_queue 150, u_back.u_queue 147,
u_front.g_pass_half 120, u_back.g_bank[*] (the counters) 34,
u_back.u_tag_group 7, u_back.u_release 4, u_front.u_depth_store 2, none
within 12 levels 21.

Slack
-----

Worst slack in ps, func mode, from each step's ``eco figures`` line. The
counter loop is the worst path into u_back.g_bank[*].u_bank.*, the adders
the worst path into u_front.u_interp.*.

=====================================  ======  ========  =====  ===========  ========  ==========
step                                   SS      SS fails  FF     hold FF      interp    counter
                                                                             SS        SS
=====================================  ======  ========  =====  ===========  ========  ==========
frozen, old RC, extracted              -55.1   26        135.6  3.8          15.4      54.1
frozen, new RC, extracted              -92.3   115       131.1  1.9          2.2       36.5
frozen, new RC, placement estimate     -15.3   79        116.8  9.7          -15.3     42.7
replaced (NAND form), placement est.   -73.3   775       116.8  9.7          -35.4     54.2
func setup repaired, placement est.    -38.6   438       111.4  6.6          -16.5     44.0
all repaired, placement est.           -14.0   45        130.0  2.4          3.7       44.0
ECO routed, extracted                  --      --        --     --           --        --
=====================================  ======  ========  =====  ===========  ========  ==========

The routed ECO has not been extracted yet (``eco-final`` not run). Shift mode at SS: +273.2 ps setup and +13.9 ps hold before and after its
repair (with the committed SDC the scan_en paths pass).

The new capacitance alone costs 37 ps of WNS at SS on extraction, 13 ps on
the adders and 18 ps on the counter loop. Neither group keeps the 60 ps
the specification asks of the frozen design even before the update (15.4
and 54.1 ps). Estimates do not track extraction: placement estimates are
77 ps too good on WNS but 17 ps too bad on the adders, and global-route
estimates (an earlier attempt) gave -51.8 ps on 605 endpoints. Replacing
a MAJx2 by one AO222x2 (first attempt) took the counter loop from +30.6 to
-86.0 ps on global routes, and the adders from -29.1 to -64.8 ps. The
NAND2/OAI21/NAND2 form took them to +11.4 and -59.2 ps. The repair meets
setup only within its 20 ps margin, not at 0. It ended with 45 endpoints
under 0 (RSZ-0062) and 897 + 568 Vt swaps.

Changes (``reports/eco_changes.rpt``): 804 replaced by 2,412 cells, 158
repair buffers, 1,345 cells resized, 0 start cells moved (legalization
moved only new cells: 880 um in all, 3.7 um at most; then 178 um for
the repair's cells), 6,847 nets rerouted (5,081 wires removed, 1,766 new
nets). 90,853 fill cells were placed again before the route.

Times
-----

Kit update 6 s; extraction of the frozen layout 27 to 34 s; the slack of
the frozen layout (``eco-before``) 3 minutes. In ``eco_route.tcl``: load 1
minute, replacement and legalization 1 minute, func setup repair 15
minutes, shift 2 minutes, func hold and setup 18 minutes, global route,
legalization and fill 0.2 minutes. The detailed route (4 threads) took
1 h 16 min for its first pass (8,206 violations) and 1 h 13 min for the
second (3,445). At 14:21 it was in its third, of at most eight
(``-droute_end_iter 8``). Each pass walks the whole die, however few nets
changed.

Problems met, and what the script does about them
-------------------------------------------------

* Since run 13 the flow pads each SDFH flop by one site. The run 12
  placement has no padding, so detailed placement fails its check on the
  locked flops (DPL-0033, 4,729 failures). The ECO sets the padding to 0.
* The repair failed on global routes. After the database edits, repair
  stopped with EST-0104 even after ``estimate_parasitics -global_routing``.
  A second full ``global_route`` in the session left nets half routed
  (slack 110 ps too good). Global routes made incrementally stopped
  ``repair_design`` with RSZ-0074. The repair therefore works on placement
  estimates, and the only global route is the ECO's own
  ``-start_incremental`` after the repair.
* New cells stacked at the old cell's origin share pin grid points. They
  are legalized, with every start cell locked, before any estimate.

Not checked
-----------

The routed result: DRC, slack on extraction, equivalence, the ``[frozen]``
figures and the goals in ``signoff/othrys_hsr_eco.toml`` (only ``signoff
validate`` and ``--only lock``, which passed). The trial never ran the
FA, HA and xp33 replacements, because run 12 has none of those cells.
