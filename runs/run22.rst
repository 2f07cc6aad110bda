Run 22: the routed ECO that keeps the wires, to the end, and the Vt trims
=========================================================================

What ran
--------

Run 22 is run 21 again: the frozen flow's routed ECO (``flow/eco.tcl`` and
``flow/incremental.tcl`` of commit 8184449, the same in f4e684c) on run
15's detailed route (tree of 4a8f404, RTL of aa4deb4), run directly with
``openroad -threads 14 -exit flow/eco.tcl`` in the copy of run 15's build
folder that runs 20 and 21 used (``runs/run20.rst`` says why not by
``make``). The end of the last session had stopped run 21 in its fourth
route pass. Run 22 then ran the new ``vt_swap`` stage (commit f4e684c,
eight threads) and ``flow/final.tcl`` on its database.

The ECO
-------

The repair matched runs 20 and 21 to the line (``runs/run20.rst``): SS
setup -37.9 to +29.4 ps and FF hold -13.3 to +3.3 ps on the extraction of
run 15's route; 99 nets over 256 ps, 13 split for their wire and 37 after
``repair_design``; 72 repair buffers, 1 setup buffer, 1 Vt swap and 5 hold
buffers; 233 nets touched and 105 wires removed. The route by steps:

=====  ====================================  =======  ==========
pass   mode (clip 7)                         minutes  violations
=====  ====================================  =======  ==========
0      incremental, offset 0                 68       5,154
1      markers, offset 0                     76       1,211
2      markers, offset -1                    25       10
3      markers, offset -2                    1.5      0
=====  ====================================  =======  ==========

Each pass's count is run 21's. No pass stopped with DRT-1231, and the
wire check found no net of two pins or more without a wire. 561,602 um of
wire and 804,227 vias. The whole stage took 10,770 s (2 hours 59
minutes; about 10 minutes of it before the route) with a peak of 36.5 GB.

The Vt trims
------------

``vt_swap`` (``flow/vt_swap.tcl``, design review R38 and R39) extracts the
ECO's route once and changes no wire:

* Clock trims at SS (``flow/clock_vt.tcl``, ``reports/clock_vt.rpt``): six
  BUFx12 buffers to SLVT. Five are the leaves of the register files that
  led their flops by less than 33 ps (u_back.g_bank[2] from 27.3 to 34.3
  ps; tag store g_slot[1].g_macro[2] 30.9 to 38.0; depth store
  g_macro[4], [5] and [6] 32.3, 30.9 and 29.5 to 39.4, 38.0 and 36.5).
  One is the last buffer of ``u_back.g_bank[1]``'s read clock, above the
  latest clk registers: the clk spread fell from 79.3 to 77.2 ps. SS
  setup +28.9 ps and hold +16.0 ps before and after.
* Slew trims at SS, TT and FF: no input pin was over 320 ps, nor over the
  trim's 310 ps target, on the ECO's extraction, so no driver was
  swapped. Setup +28.9 ps at SS, +100.4 at TT and +135.8 at FF; hold
  +15.9, +9.6 and +3.3 ps.

The stage took 443 s on eight threads (3.7 GB).

Sign-off run
------------

``flow/final.tcl`` wrote the final files from the trimmed database (157
s). The sign-off run ``signoff run signoff/othrys_hsr.toml -j 12 --record``
ran from the tree of commit 47c9612 with ``build/`` linked to that
folder, and took 22 minutes. It ends **SIGNOFF PASS**: 28 checks pass,
none is open or failed, and six do not apply (``runs/run22-signoff.txt``;
``runs/signoff.csv`` is its record; ``runs/run22-paths.rst`` holds its
worst paths).

========================  =============================  ============================
item                      run 17 (full reroute)          run 22 (kept wires, trims)
========================  =============================  ============================
setup func SS             +22.5 ps                       +28.9 ps
setup func TT / FF        +102.1 / +136.9 ps             +100.8 / +135.7 ps
setup shift SS            +410.9 ps                      +412.4 ps
hold FF (both modes)      +1.8 ps                        +3.3 ps
slew SS / TT / FF         32 / 2 / 17 pins               0 / 0 / 0 pins
clock-pin slew TT         35.7 ps                        36.2 ps
clk port skew SS          --                             24.2 ps (limit 47.6)
IR drop VDD / VSS         1.11% / 1.17%                  1.11% / 1.20%
power on the workload     125.8 mW                       125.8 mW
routing                   0 violations                   0 violations
DRC (55 of 273 windows)   0                              0
========================  =============================  ============================

The worst SS setup path runs from ``u_front.u_interp.block_base[1]``
through 23 SLVT cells into ``u_front.u_interp.lane_depth[181]`` (the
interpolation adders); the worst FF hold is a scan link,
``u_back.u_queue.g_entry[13].entry_q[218]`` to the SI pin of
``u_back.g_bank[3].u_bank.written_entry[1]``.

Own checks on run 22's final files
----------------------------------

Each ran on ``build/othrys_hsr`` with the commands of
``scripts/signoff.sh``, on the tree of 47c9612:

=================  ========  ==================================================
check              result    figures
=================  ========  ==================================================
check_clock SS     PASS      clk spread 77.2 ps (limit 80), register files
                             33.5 to 77.2 ps ahead (30 to 100), clock-pin
                             slew 39.8 ps at registers, 51.7 ps at macros
check_clock TT     PASS      spread 58.6 ps, lead 22.3 to 53.1 ps, clock-pin
                             slew 36.2 / 37.7 ps
check_clock FF     PASS      spread 47.6 ps, lead 16.4 to 40.0 ps (at least
                             15)
group_slack        FAIL      interpolation 28.9 ps (under 60), counter loop
                             125.5 ps
cell_count         PASS      72,469 cells, 11,057.9 um2, 12,183 flops, 679
                             clock gates, 14,013 buffers, 4,342 taps, 18
                             macros
vt_share           PASS      SLVT 7.7% (5,577 of 72,469)
scan_shift         PASS      16 chains of the right length and polarity
                             (15 of 806 or 807 clk flops, 1 of 88 pclk
                             flops), 131 s
four_state         PASS      control outputs known and at their reset values
                             (synthesized netlist, which run 22 shares with
                             run 15)
=================  ========  ==================================================

The interpolation's margin cannot be reached by Vt: every logic cell on
its worst path is SLVT already (23 cells; a trial of an SLVT pass over
the interpolation paths in ``flow/vt_swap.tcl``, on run 17's final
database, found no LVT cell to swap there and was not kept); only the
launching and capturing flops are LVT.
The Kogge-Stone adds of a2a7bb2 and 211c770 reached 97.2 ps on run 16's
global-route estimates, and need a new frozen build.

Hand-off views and the kit-update ECO's first steps
---------------------------------------------------

``flow/views.tcl`` wrote run 22's views into ``build/othrys_hsr/views``
(Liberty at SS, TT and FF, one session a corner; the SDC of each mode;
the SPEF under each corner's name), run directly rather than by ``make
views``, whose stamps would have rebuilt the design from its first
changed stage. They are not committed.

``ECO_TRIAL=1 make eco-route`` (eco scripts of 579f76a) took the
kit-update ECO on run 22's final files to its placed database in 22.5
minutes (``build/othrys_hsr_eco``), and stopped there by design:

* run 22 on the kit update's extraction: SS setup +28.9 to +1.1 ps,
  interpolation 28.9 to 15.9 ps, counter loop 91.5 to 74.6 ps (on the
  ECO's own path groups), FF hold +3.3 to +3.2 ps;
* 657 MAJx2 (566 LVT, 91 SLVT) replaced by 1,971 cells; SS setup -22.7
  ps on placement estimates with 9 endpoints failing, +10.4 ps after the
  setup repair (interpolation 10.4 ps, counter loop 90.1 ps); no hold
  endpoint failing, FF hold +6.4 ps;
* 3,707 nets touched (1,389 new) and 2,318 wires removed, every net with
  guides.

Its detailed route (about three hours at run 22's rate) and sign-off run
did not fit in this session.

Not done
--------

* The kit-update ECO has not been routed on run 22 (its route alone takes
  about three hours), so it has no sign-off run, no views and no release.
* No clean checkout's ``make signoff`` has run in one session: run 22's
  figures come from run 15's build folder taken through the stages that
  changed since (``routed_run`` in ``signoff/pending``).
* The interpolation's kit-update margin is a listed miss (``group_slack``).
