Run 17: run 15's routed ECO and its sign-off run
================================================

What ran
--------

Run 17 is run 15's detailed-route database (tree of 4a8f404, RTL of
aa4deb4) taken through the routed ECO stage and the final files, with
``flow/eco.tcl``, ``flow/corners.tcl`` and ``flow/final.tcl`` of commit
7b95d68, in a copy of the tree whose build folder held run 15. The ECO ran
on fourteen threads with nothing else routing (a single-thread CI run and
the kit-update ECO trials beside it), ``flow/final.tcl`` on fourteen, and
the sign-off run ``signoff run signoff/othrys_hsr.toml -j 12`` from the
project's root of commit aed178e with ``build/`` linked to that folder
(its RTL, bench, SDC and sign-off files equal run 15's; the lock was
compared).

Routed ECO
----------

On the extracted parasitics of run 15's detailed route (a session of its
own for the extraction), the ECO found SS setup at -37.9 ps on 1 endpoint
and FF hold at +3.0 ps:

* ``repair_design`` (``scan_en`` free): 28 slew nets, 18 buffers.
* ``repair_timing -setup -setup_margin 20``: 2 buffers and 1 Vt swap,
  -37.932 ps to +29.369 ps on the ECO's extraction.
* ``repair_timing -hold``: 2 hold buffers (the repair had left -13.6 ps on
  one endpoint).
* Legalization with the unchanged cells locked: 16.4 um of displacement
  in all, 3.5 um at most.
* 48 nets with changed or moved pins; then every signal wire removed
  (72,815 nets), the fill put back, and the router from the guides.

The router ended clean after seven passes, in 3 hours 43 minutes (46.2
hours of CPU time, 35.1 GB at its peak), and the whole ECO took 3 hours
51 minutes:

=====  =======  ==========
pass   minutes  violations
=====  =======  ==========
0      47       20,802
1      74       2,552
2      58       1,487
3      30       46
4      4        5
5      2        3
6      2        3
7      6        0
=====  =======  ==========

Against run 15's frozen route (56, 86, 69 and 35 minutes for the first
four passes, on twelve threads beside CI and synthesis runs) each pass was
15% to 20% shorter. Wire: 563,877 um and 799,624 vias (run 15: 565,211 um
and 800,670).

Sign-off run
------------

``runs/run17-signoff.txt`` holds the check lines and ``runs/run17-paths.rst``
the worst paths. The sign-off run took 18.7 minutes with ``-j 12``.

========================  =============================  ============================
item                      run 15 (detailed route)         run 17 (routed ECO)
========================  =============================  ============================
setup func SS             -37.9 ps (1 endpoint)          +22.5 ps
setup func TT / FF        +100.9 / +135.9 ps             +102.1 / +136.9 ps
setup shift SS            +412.9 ps                      +410.9 ps
hold FF (both modes)      +3.0 ps                        +1.8 ps
slew SS / TT / FF         118 / 28 / 35 pins             32 / 2 / 17 pins
clock-pin slew TT         36.2 ps                        35.7 ps
IR drop VDD / VSS         1.11% / 1.17%                  1.11% / 1.17%
power on the workload     125.8 mW                       125.8 mW
routing                   0 violations                   0 violations
DRC (55 of 273 windows)   0                              0
========================  =============================  ============================

The worst SS setup path now runs from ``u_front.g_stage[4].payload_q[1]``
through two BUFx10 repeaters and an OA211/OR3/AND3 chain into the write
mask of tag register file ``g_slot[0].g_macro[2]``. The first sign-off run
(with ``--record``, which wrote ``runs/signoff.csv``) ended ``SIGNOFF
FAIL`` for one reason only in ``slack``: the pending row of SS setup no
longer had a miss under it. The row was removed, the slew row renewed,
and a second full run (20.0 minutes) gave the verdict in
``runs/run17-signoff.txt``: ``SIGNOFF OPEN``, 28 checks passed, the record
check compared against the new ``runs/signoff.csv``, and only
``electrical`` open, on its pending row.

Slew: 32 pins at SS from 0.320 to 0.373 ns (worst ``_099475_/B1``), most
on the release map's SDFH QN nets and the SI pins they feed, and 17 at FF,
led by the SE pins of the decrement queue's gate clones
``u_queue.g_entry[12..13].u_gate.u_icg_clone19`` at 0.331 ns. The ECO's
``repair_design`` ran without the 20% slew margin that the stages before
it keep, and its own extraction saw 28 nets over. ``flow/eco.tcl`` and the
kit-update ECO now keep that margin; no routed run has taken it yet.

Own checks on run 17's final files
----------------------------------

=================  ========  ==================================================
check              result    figures
=================  ========  ==================================================
check_clock SS     FAIL      clk spread 81.1 ps (limit 80); four register files
                             27.3 to 30.0 ps ahead (under 30); clock-pin slew
                             39.4 ps at registers, 51.7 ps at macros
check_clock TT     PASS      spread 61.8 ps, macro lead 18.2 to 54.0 ps,
                             clock-pin slew 35.7 / 37.7 ps
check_clock FF     FAIL      ``g_bank[2]`` rclk 13.9 ps ahead (under 15)
group_slack        FAIL      interpolation 31.8 ps (under 60), counter loop
                             125.7 ps
cell_count         PASS      72,363 cells, 11,045.3 um2, 12,183 flops, 679 clock
                             gates, 13,907 buffers, 4,342 taps, 18 macros
vt_share           PASS      SLVT 7.7% (5,569 of 72,363)
scan_shift         PASS      16 chains of the right length and polarity, 109 s
=================  ========  ==================================================

The four-state run reads the synthesized netlist, which run 17 shares with
run 15 (pass, ``runs/run15.rst``).

Not done
--------

* Slew at 32 SS pins is open until a routed ECO with the slew margin
  (about four hours).
* The clock-lead and spread misses need the tree stage again; the routed
  ECOs leave the tree alone.
* The kit-update ECO has not run on run 17; its trial on run 15
  (``runs/eco-trial-run15.rst``) stopped before the routes.
