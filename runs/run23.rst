Run 23: the kit-update ECO on run 22, to a passing sign-off run
===============================================================

What ran
--------

Run 23 is the kit-update ECO (``eco/``) on run 22's final files, the
signed-off frozen design. It ran from the project's root on the tree of
commit 7db3baa, with ``build/`` linked to the folder of run 22 (run 15's
build taken through the later stages, ``runs/run22.rst``):

* ``make eco-final`` (``FROZEN_BUILD`` and ``ECO_BUILD`` at their defaults,
  ``build/othrys_hsr`` and ``build/othrys_hsr_eco``), fourteen threads
  (``ECO_CORES``), alone on the machine. The kit update, the frozen
  layout's extraction with the new rules and the slack before were those
  of run 22's trial in the same folder, whose inputs' content had not
  changed; ``eco/eco_route.tcl`` ran from the start to the routed
  database, then ``make eco-vt`` (``flow/vt_swap.tcl``) and
  ``eco/final.tcl``, ``eco/report.tcl`` and ``scripts/banned_cells.tcl``.
* The sign-off run ``signoff run signoff/othrys_hsr_eco.toml -j 12
  --record --out build/signoff/othrys_hsr_eco`` on the tree of a748e50,
  which took the ECO's rows of run 19 off ``signoff/pending``.
* The project's own checks on the ECO's final files, with the commands of
  ``scripts/signoff.sh`` (two threads each, beside the sign-off run), and
  ``scripts/group_slack.tcl`` on the same files.
* The ECO's views, ``flow/views.tcl`` run directly, one session a corner
  and a mode, as for run 22 (``make eco-views`` would have run the Vt
  trims again, since ``flow/vt_swap.tcl``'s report line changed after the
  run).

The ECO
-------

Up to the placed database the run matched run 22's trial to the line
(``runs/run22.rst``): on the kit update's extraction the frozen design
has SS setup +1.1 ps and the interpolation 15.9 ps; 657 MAJx2 (566 LVT,
91 SLVT) became 1,971 cells (a NAND2x1, an OAI21x1 and a NAND2x2 each);
SS setup -22.7 ps on placement estimates, +10.4 ps after the setup
repair; 44 nets over 256 ps on the extraction, 7 split after
``repair_design``; 3,707 nets whose pins changed (1,389 new) and 2,318
wires removed, every other net keeping its wire. The placed database was
written at 19.1 minutes.

The route by steps (``flow/incremental.tcl``):

=====  ====================================  ========  ==========
pass   mode (clip 7)                         minutes   violations
=====  ====================================  ========  ==========
0      incremental, offset 0                 about 62  6,232
1      markers, offset 0                     about 67  1,809
2      markers, offset -1                    about 28  11
3      markers, offset -2                    about 4   5
4      markers, offset -3                    about 3   5
5      markers, offset -4                    about 10  0
=====  ====================================  ========  ==========

Minutes are the router's last elapsed-time line in each pass. No pass
stopped with DRT-1231, and no net of two pins or more was left without a
wire. 562,905 um of wire and 821,450 vias. The stage took 11,884 s
(3 hours 18 minutes; the route 2 hours 59 minutes of it) with a peak of
36.9 GB.

``eco/report.tcl`` (``reports/eco_changes.rpt``): 657 banned instances
replaced (566 MAJx2_ASAP7_75t_L, 91 MAJx2_ASAP7_75t_SL), 2,046 cells
added (1,971 replacements, 75 repair, split and hold cells), 0 removed
by repair, 46 resized, 0 unresized start cells moved, 3,707 nets routed
again. The sign-off run's ``frozen`` check counts 2,046 cells added, 657
removed, 51 resized, 4 moved and 7,864 nets rerouted (its own counts: a
net whose wire the router touched counts too), 2,758 changed cells in
all against the bound of 5,000. ``scripts/banned_cells.tcl``: PASS, no
banned instance among 173,148.

The Vt trims
------------

``make eco-vt`` (``flow/vt_swap.tcl`` on the ECO's extraction with the
kit update's rules, 302 s on fourteen threads):

* Clock trims at SS (``reports/clock_vt.rpt``): no register file was
  under 33 ps of lead; five BUFx12 buffers above the latest clk
  registers took SLVT (four in ``u_back.g_bank[1]``'s read and write
  clocks, one on ``u_back.u_queue.g_entry[6]``'s clock), and the clk
  spread fell from 81.7 to 77.8 ps. SS setup +12.3 ps and hold +15.6 ps
  before and after.
* Slew trims at SS, TT and FF: no input pin over 310 ps, so no driver
  was swapped. Setup +12.3 ps at SS, +98.3 at TT and +134.2 at FF; hold
  +15.8, +9.8 and +2.2 ps.

Its summary line printed ``worst 0.0 ps`` with no pin over the limit,
since it took the worst over the pins over the limit only; the script now
gives the worst input slew of all pins (commit after this run).

Sign-off run
------------

It ends **SIGNOFF PASS**: 29 checks pass, none is open or failed, and
five do not apply (``runs/run23-signoff.txt``; ``runs/signoff.csv``
holds its figures under ``othrys_hsr_eco``; ``runs/run23-paths.rst``
holds its worst paths). It took 22 minutes with ``-j 12``.

========================  =============================  ============================
item                      run 19 (ECO on run 17)         run 23 (ECO on run 22)
========================  =============================  ============================
setup func SS             -0.65 ps (1 endpoint)          +12.3 ps
setup func TT / FF        +101.1 / +135.9 ps             +98.1 / +133.8 ps
setup shift SS / TT / FF  +379.1 / +514.3 / +583.0 ps    +399.8 / +547.2 / +618.0 ps
hold FF / TT / SS         -14.5 / -8.5 / -- ps           +2.2 / +9.8 / +15.7 ps
slew SS / TT / FF         91 / 1 / 0 pins                0 / 0 / 0 pins (worst 0.265 ns)
clock-pin slew TT         35.7 ps                        38.5 ps
clk port skew SS          --                             25.1 ps (limit 47.6)
IR drop VDD / VSS         1.18% worst rail               1.11% / 1.20%
power on the workload     126.1 mW                       126.1 mW
routing                   0 violations                   0 violations, 0 of 74,441 nets open
DRC (55 of 273 windows)   0                              0
========================  =============================  ============================

Hold is the same in both modes at each corner. The worst SS setup path
runs from ``u_front.u_interp.block_base[1]`` into
``u_front.u_interp.lane_depth[181]``, as in run 22 (the interpolation
adders, whose majority gates the kit update replaced).

Own checks on run 23's final files
----------------------------------

=================  ========  ==================================================
check              result    figures
=================  ========  ==================================================
banned_cells       PASS      no banned instance among 173,148
check_clock SS     PASS      clk spread 77.8 ps (limit 80), register files
                             34.8 to 79.5 ps ahead (30 to 100), clock-pin
                             slew 42.4 ps at registers, 51.8 ps at macros
check_clock TT     PASS      spread 60.1 ps, lead 23.4 to 54.6 ps, clock-pin
                             slew 38.5 / 37.7 ps
check_clock FF     PASS      spread 49.8 ps, lead 17.0 to 41.1 ps (at least
                             15)
group_slack        FAIL      interpolation 12.3 ps, counter loop 96.9 ps, on
                             the ECO's extraction with the new rules (the
                             60 ps margin is asked of the frozen design, ahead
                             of the kit update; the ECO's own target is
                             setup met, which it is)
cell_count         PASS      73,858 cells, 11,211.5 um2, 12,183 flops, 679
                             clock gates, 14,088 buffers, 4,342 taps, 18
                             macros
vt_share           PASS      SLVT 7.9% (5,803 of 73,858)
scan_shift         PASS      16 chains of the right length and polarity on
                             the ECO's netlist, 145 s
=================  ========  ==================================================

``check_floorplan`` is not run on the ECO: it judges a placed database
before fill (``scripts/signoff.sh`` says why); the outline, pins and
placement are judged by the sign-off run's ``frozen`` check.

Hand-off views
--------------

``flow/views.tcl`` wrote the ECO's views into ``build/othrys_hsr_eco/views``
(Liberty at SS, TT and FF, one session a corner; the SDC of each mode;
the SPEF under each corner's name), beside ``6_final.gds``,
``6_final.lef``, ``6_final.v`` and ``6_final_pg.v``. They are not
committed.

Not done
--------

* No clean checkout's ``make signoff`` has run in one session: run 22's
  and run 23's figures come from run 15's build folder taken through the
  stages that changed since (``routed_run`` in ``signoff/pending``). Run
  23 adds 3 hours 30 minutes to it (ECO, trims, final files).
* The interpolation's kit-update margin is a listed miss
  (``group_slack``): 28.9 ps on the frozen design, 12.3 ps after the ECO.
