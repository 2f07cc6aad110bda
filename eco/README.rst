Kit-update ECO
==============

The kit update bans every MAJ, full-adder (FA), half-adder (HA) and 0.33x
(xp33) cell in the R, L and SL flavours, and raises wire capacitance 12% on
M1 to M3 and 8% on M4 to M7. The ECO applies it to a frozen routed build
without touching the RTL or the frozen flow's scripts. No kit file is copied
into the repository: ``make kit-update`` derives everything from the
installed kit into the ECO's build folder.

=====================  ===================================================
make target            result (in ``ECO_BUILD``)
=====================  ===================================================
``kit-update``         ``kit/banned_cells.txt`` (from the Liberty files),
                       ``kit/setRC_kit.tcl`` (set_layer_rc with the new
                       capacitance, sourced after the platform's
                       setRC.tcl), ``kit/rcx_patterns_kit.rules`` (the
                       platform's rules with capacitance scaled)
``eco-before``         ``frozen_kit.spef`` and ``reports/eco_before.rpt``:
                       the frozen layout's slack on the old and the new
                       extraction
``eco-route``          ``6_4_eco.odb``: replacement, repair, legalization
                       with the unchanged cells locked, fill, and a
                       detailed route of the nets whose pins changed or
                       moved, every other wire kept
                       (``eco/eco_route.tcl``, ``flow/incremental.tcl``);
                       ``reports/eco_changes.rpt`` counts what changed
``eco-route-open``     ``6_4_eco.odb`` again, with every net that had no
                       wire routed and the other wires kept
                       (``eco/route_open.tcl``; run 18 needed it, the
                       fixed ``eco-route`` does not); not a stage of
                       ``eco-final``
``eco-vt``             ``6_5_vt_swap.odb``: the driver of each pin over
                       310 ps of slew on the ECO's extraction takes its
                       SLVT flavour, with no wire changed
                       (``flow/vt_swap.tcl``; ``reports/vt_swap.rpt``)
``eco-final``          ``6_final.*`` (odb, DEF, netlists, GDS, SPEF, LEF),
                       ``reports/eco_summary.rpt`` (slack before and
                       after), and ``scripts/banned_cells.tcl`` on the result
``eco-views``          Liberty views at SS, TT and FF (``flow/views.tcl``)
``eco-banned``         the banned-cell count of the frozen and the ECO
                       database (the frozen one fails)
=====================  ===================================================

``FROZEN_BUILD`` (default: the frozen build folder, ``BUILD``) and
``ECO_BUILD`` (default ``build/othrys_hsr_eco``) select the folders. Every
session runs on fourteen threads. ``signoff/othrys_hsr_eco.toml`` judges the
result; give it the folders with ``-D eco_build=... -D frozen_build=...``.

The ECO starts from the frozen ``6_final.odb``. It is the hand-off database,
the one that ``[frozen]`` compares against and whose SPEF gives the slack
before; in run 12 it is the detailed-route database written again before
extraction (the two files are byte for byte the same), so nothing of the
router's work is lost.

Replacement (``eco/replace.tcl``), with the functions checked against the
Liberty by ``kit-update``:

==============  ==========================  ===================================
banned          function                    replacement
==============  ==========================  ===================================
MAJx2, MAJx3    Y = maj(A,B,C)              NAND2x2(NAND2x1(A,B), OAI21x1(A,B,C))
MAJIxp5         Y = !maj(A,B,C)             AND2x2(NAND2x1(A,B), OAI21x1(A,B,C))
FAx1            CON = !maj(A,B,CI)          as MAJIxp5
                SN = !(A ^ B ^ CI)          XNOR2x1(XOR2x1(A,B), CI)
HAxp5           CON = !(A.B),               NAND2x1, XNOR2x1
                SN = !(A ^ B)
AOI222xp33      (no other drive)            AO222x2, INVx1
other xp33      same function               the smallest allowed drive
==============  ==========================  ===================================

Tool traps met here, besides those in ``flow/eco.tcl`` and
``flow/buffer.tcl``: after database edits an estimate from global routes
leaves the edited nets marked, and the next repair stops with EST-0104, so
each edit is followed by a placement estimate, a global route and an
estimate from it (``eco_reroute_estimate``). An incremental global route
started after the replacement and the repair takes their new nets as
routed and gives them no guide, and the detailed router then passes them
by without a word: run 18 left 1,442 nets open so, and
``eco/route_open.tcl`` routed them afterwards with the other wires kept.
The ECO therefore starts the incremental global route before its first
edit (``global_route -start_incremental``), ends it after legalization, and
stops if any net of two pins or more lacks a guide before the detailed
route or a wire after it (``flow/incremental.tcl``). Runs 18 and 19 removed
every signal wire, the clock tree's too; the ECO now removes only the wires
of the nets whose pins changed or moved; on run 22 (run 23,
``runs/run23.rst``) that was 3,707 nets, routed clean in six passes, and
the result's sign-off run ends ``SIGNOFF PASS``. One AO222x2 in place of a
MAJx2 cost about 15 ps a carry stage at SS (the counter loop fell from
+30.6 to -86.0 ps on global routes), hence the NAND form.
