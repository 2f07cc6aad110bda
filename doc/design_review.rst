Design review
=============

The plan was read against the requirements before any RTL was written, and
concrete cases were worked through it by reading and arithmetic. A second
reading of the plan later added R15 to R18, and the records of runs 12 and
13 added R19 to R27, those of runs 15 to 17 R28 to R31, and those of runs
18 to 21 R32 to R37, and the trims of run 22 R38 and R39, which are
findings about the layout flow and its constraints rather than the plan.
Each row gives the failing case as it stood in the plan, the fix that the
design now carries, and the test or run that covers it. Test names are the
bench runs of the verification plan (``+test=NAME``).

Run 24, ``make signoff`` from a clean checkout of release 1.0's tree, gave
the frozen design with run 22's DEF, netlist and sign-off figures, and the
kit-update ECO with run 23's, so the rows that name run 22 or run 23 as
their cover hold for run 24 as well.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case in the plan
     - severity
     - fix
     - covered by
   * - R1
     - The last block of tile N at index 9 and the first block of tile N+1 at
       index 9, three cycles apart. The second reads at the edge where the
       first writes, takes tile N's depth as its own old value and decrements
       tile N's tags in tile N+1's counters.
     - serious
     - Every in-flight record carries its tile's slot bit. A bypass match
       needs the same slot and index, and a block reads the valid vectors
       of its own tile.
     - ``directed``: tile boundary on one index at gaps of 0 to 4 records
   * - R2
     - ``shd_ready`` low while slot 0 flushes. The next tile-start finds no
       free slot, flows on and clears slot 0's valid vector, so blocks of
       the old tile are never shaded. Two tile-starts in consecutive cycles
       both see slot 1 free.
     - serious
     - Slots are claimed when the tile-start is accepted. Only the flush
       clears a slot's vector, after its last record.
     - ``directed``: ``shd_ready`` low across two tile ends, back-to-back
       tile-starts, empty tiles
   * - R3
     - Bank 0 updates tag 4, then tag 8, then tag 4 again. The third read
       meets the first write on one edge and returns the old word, so tag 4
       keeps pixels it lost and is never released.
     - serious
     - The counter forwards from both updates that the macro does not hold
       yet, through a 3:1 mux whose select is registered a cycle early.
     - ``directed``: overwrites of one primitive at distances 1, 2 and 3;
       release check of every random run
   * - R4
     - A full-tile primitive over 256 one-block primitives releases four
       primitives in each of its 64 blocks, while the port sends one a
       cycle.
     - serious
     - A 1,024-bit release-pending map per slot, drained one tag a cycle by
       find-first-set, older slot first.
     - ``directed``: the burst case, every release checked, block rate
       printed
   * - R5
     - The flush walks all 64 blocks, so sparse tiles of 18 records flush
       in 64 cycles and the rate falls to a quarter.
     - serious
     - The flush visits only written blocks (find-next-set on the valid
       vector).
     - ``small``: sparse tiles, block rate printed
   * - R6
     - The block-rate figure read 100% with blocks arriving at half rate.
     - serious
     - N = 100 x blocks x (16/``LANES``) / cycles, with the workload's
       header share stated before the first measurement.
     - ``workload`` (goal ``bench_block_rate_pct`` of 90 or more)
   * - R7
     - With toggle crossings, ``rst_n`` alone replays the last write and
       ``presetn`` alone makes a phantom request.
     - serious
     - Four-phase level handshake. A reset returns its own level to 0. The
       core's reset state crosses to ``pclk`` and ends a pending access with
       ``apb_pslverr``. The core acts on a request only after it has seen it
       low since its reset, and the ``pclk`` side waits two edges after its
       own reset before it acts on its synchronizers.
     - ``resets``: each reset alone in every cycle of an access, both
       together from random states, released in either order with an
       access on the first ``pclk`` edge out of the APB reset
   * - R8
     - A block after the last-block flag writes tags of a closed primitive,
       which is later released while its pixels are still shaded.
     - serious
     - The decoder counts and drops the four kinds of record in the
       interface document, and a dropped record changes nothing else.
     - ``directed``: each drop code, error registers, later results
       against the model
   * - R9
     - Nine macros a row with a 15 um channel at every pin edge need the
       whole core width.
     - serious
     - Facing pin edges of neighbouring pairs share one 15 um channel. The
       core is sized with the scan flops' area counted.
     - the first placed run: layout picture and the floorplan check
   * - R10
     - A tile with no surviving pixel sends nothing, so shading never sees
       it end.
     - minor
     - Such a tile sends one record with a zero mask and ``last`` set.
     - ``directed``: empty tile, tile whose primitives all fail
   * - R11
     - The interpolation stages were stated two ways.
     - minor
     - E0 to E1 reduces 7 terms to 2, E1 to E2 adds sum, carry and lane
       offset.
     - placed timing of the interpolation paths
   * - R12
     - A macro clock offset of 60 ps at SS shrinks to about 33 ps at FF,
       while the macro's 50 ps hold does not, so about 2,500 macro inputs
       are near zero hold slack.
     - minor
     - The offset is stated at each corner, and the cell budget keeps one
       hold buffer for each macro input.
     - hold at FF in the first routed sign-off run: run 12 (commit 99d3832)
       passes hold in both modes at every corner, worst +3.8 ps at FF; the
       lead itself is 3.6 ps to 48.5 ps
       at FF on extracted wires, under the 15 ps asked at seven macros
       (``signoff/pending``)
   * - R13
     - A record accepted in the cycle before the reset takes effect is lost.
     - minor
     - None. The logic behind the port is not in reset when it accepts the
       record, and a reset discards the tile in flight. The interface
       document says so.
     - ``resets``: reset in mid-traffic
   * - R14
     - The grid was sized for 1.5 mW a macro, but sign-off takes the
       Liberty energy on both clock pins, about 5.8 mW a busy macro and up
       to 104 mW for all 18.
     - serious
     - The macro grid and straps are sized for the Liberty power, and
       ``power.macro_mw`` is left unset.
     - sign-off's ir check on the first routed run
   * - R15
     - Tile N has tags 0 to 1022 with one pixel each, then tag 1023 over
       all 64 blocks. About 770 releases are still pending when the flush
       ends, tile N+2 reuses the slot, and the old releases go out with
       the wrong tile number. A stalled release port does the same on
       ordinary tiles.
     - serious
     - A slot is free only when its flush has ended, every counter update
       of its tile has been made and its release-pending map is empty.
       Tile-start back-pressure then covers the release port.
     - ``directed``: the 1,023-release tile, and stalled ``rel_ready``
       over ordinary tiles
   * - R16
     - After a core reset in mid-tile, a header and its blocks are legal
       again and write tags into a slot that no tile-start claimed.
     - serious
     - Reset leaves no tile open, as after an end flag, so every record
       but a tile-start is dropped with code 2.
     - ``resets``: headers and blocks right after ``rst_n``
   * - R17
     - A primitive writes one pixel twice (depth function always), its count
       reaches 2, and a later primitive decrements it once, so it is never
       released.
     - serious
     - A primitive's own count adds only tag-written pixels whose old tag,
       after bypass, is invalid or differs from the new tag.
     - ``directed``: repeated pixel, then one overwrite
   * - R18
     - On a block's first write of a tile, the stencil write mask goes to
       the macro's bit mask, so the previous tile's stencil bits stay in
       the macro while the block is marked valid.
     - serious
     - A first write enables all bits and writes merged data over the clear
       values. Masks reach the macro's bit mask only on later writes.
     - ``directed``: stencil 0xFF left behind, clear 0x00, replace 0x05
       under mask 0x0F, at every spacing
   * - R19
     - In shift, ``scan_en`` carries input delays on both clocks, and the
       crossing bound ``set_max_delay -from [get_clocks pclk] -to
       [get_clocks clk]`` held its ``pclk``-referenced paths into every
       ``clk`` register to 952 ps: -3.77 ns at SS on run 12.
     - serious
     - The crossing bounds name the 44 and 34 crossing registers, so
       ``scan_en`` is timed against the 10 ns shift period (307f62d).
     - STA of run 12's routed database with the new SDC: +247.6 ps in
       shift at SS, func unchanged; sign-off runs of run 15 and run 17:
       shift setup +410.9 ps at SS (run 17)
   * - R20
     - The decrement queue's gate clones, made during the tree, put 281 SE
       pins on one ``scan_en`` net, and no later repair saw it while the
       functional SDC held ``scan_en`` at 0: 0.96 ns at SE on run 12.
     - serious
     - The repair after the tree, at global route and in the ECO lifts the
       case of ``scan_en`` (57763bc).
     - run 13 at global route: worst SE slew 212 ps at SS on placement
       estimates; run 17's sign-off run: no SE pin over at SS, but 0.331 ns
       at FF on the same clones' SE pins (listed in ``signoff/pending``)
   * - R21
     - Run 12's worst path ran from ``u_release.tail_valid`` through the
       idle AND and the core-register read select into
       ``u_apb_regs.read_hold[3]``: -55.1 ps at SS.
     - minor
     - The status is registered before the read select (aa4deb4).
     - bench, coverage and mutants pass; the path no longer exists at run
       13's global route
   * - R22
     - Run 13's worst path ran from ``u_tag_group.group_type[1]`` through
       the tile-close event into the 32-bit increment of
       ``u_core_regs.tile_count[31]``, a chain of 20 OR3 cells: -51.1 ps
       at global route.
     - minor
     - The core-register events are registered before the counters
       (aa4deb4).
     - bench; run 17's sign-off run: the path is gone, worst SS setup
       +22.5 ps elsewhere
   * - R23
     - The global-route estimate read -16.7 ps where extraction read
       -55.1 ps (run 12). The platform's M7 capacitance is 30% below
       extraction's.
     - serious
     - Fitted layer capacitance after global routing, a second routed
       repair, and margins derived in the specification (57763bc).
     - ``runs/rc-correlation-run12.rst``; run 13 at global route; held in
       part: run 15's global route read -15.3 ps where extraction read
       -37.9 ps, so the routed ECO repairs on extraction (run 17: +22.5 ps)
   * - R24
     - The two ``tile_q[6]`` registers lay 96 um from their leaf buffer,
       since gate clones were grouped by count: 62.86 ps clock slew at TT
       and 107 ps of spread at SS on run 12.
     - serious
     - A register over 40 um from its clone group gets a clone of its own
       (57763bc).
     - run 13: 23 such clones, and no register over 80 um from its driver;
       run 17: TT clock-pin slew 35.7 ps (limit 60), clk spread 81.1 ps at
       SS (limit 80, listed)
   * - R25
     - One offset against all flops left the register files 24 ps to 80 ps
       ahead of their own flops at SS and 3.6 ps to 48.5 ps at FF (run 12).
     - serious
     - Each macro's leaf gets delay buffers until its lead is within 10 ps
       of the least (57763bc).
     - run 13 at the tree: 57.6 ps to 74.1 ps at SS, estimated; run 17:
       27.3 ps to 78.6 ps at SS and 13.9 ps to 40.6 ps at FF, so four
       macros at SS and one at FF stay under the lead (listed)
   * - R26
     - Scan chains stitched before the tree link flops up to 21.5 ps apart
       in clock arrival, which was thought to cause most of the 6,050 hold
       cells of run 12.
     - minor
     - Chains are reordered after the tree from late to early arrival
       (57763bc). Held only in part: most hold endpoints after the tree are
       functional D pins, and the hold cells fell by about 7%.
     - run 13 at global route: 5,627 hold cells
   * - R27
     - The interpolation lane add and the counter loop kept 15.4 ps and
       58.5 ps at SS on run 12, under the 60 ps that the kit update needs.
     - serious
     - The lane add is split with part of it in the first stage, and the
       counter loop's select is one-hot from the issue register (aa4deb4).
     - ``interpolation`` directed case; +46.4 ps and +67.0 ps at synthesis;
       ``scripts/group_slack.tcl`` on run 17: interpolation 31.8 ps (still
       short, listed), counter loop 125.7 ps
   * - R28
     - Run 14's lane add still had no margin at global route, and the
       counter loop's subtract was a ripple of nine MAJ cells. The flow's
       ABC script maps for the slowest path of the whole design and
       recovers area on faster ones, so both adds came out as carry chains
       (22 and 15 levels) although Yosys had built Kogge-Stone trees.
     - serious
     - Both adds were written as Kogge-Stone trees whose level nets are
       kept (a2a7bb2 and 211c770), with the clamp cases and the zero
       detect computed beside them, and then taken out again for release,
       since a new layout needs a frozen build and two full-reroute ECOs
       while run 15 is routed; the interpolation margin is a listed miss
     - Yosys equivalence of each module (equiv_induct), bench at 8 and 16
       lanes; full-design synthesis at SS without wires: lane path
       704.9 ps to 531.2 ps, counter loop 695.8 ps to 481.9 ps; run 16 to
       global route only: 97.2 ps and 208.6 ps estimated (run 15 there:
       23.9 ps and 131.5 ps); not routed
   * - R29
     - The routed ECO removed the wires of only the nets it changed, and
       its router kept about 3,100 M1 and M2 spacing violations at the
       other wires through two passes of 70 minutes (run 15): the router
       reads its own wires back with violations under its rules, and with
       routing present its first three passes leave existing wires in
       place.
     - serious
     - The ECO removes every signal wire and routes from the guides
       (7b95d68).
     - run 17: clean after seven passes, 3 h 43 min on fourteen threads;
       sign-off routing check 0 violations
   * - R30
     - The routed ECO's repair_design had no slew margin, and the sign-off
       extraction found 32 pins over at SS (to 0.373 ns) where the ECO's
       own extraction found 28 nets (run 17).
     - minor
     - Both ECOs keep the 20% slew and capacitance margin of the stages
       before (65f42be).
     - not yet routed; listed in ``signoff/pending``
   * - R31
     - The kit-update ECO repaired on placement estimates, which read run
       15's worst SS endpoint 90.3 ps better than extraction with the new
       rules (+7.5 against -82.8 ps).
     - serious
     - It repairs on the frozen layout's new-rule extraction first
       (4fae249); clock gates are no longer do-not-touch, which had
       stopped that repair (RSZ-3006).
     - trial on run 15 to the routes: -82.8 ps to +13.3 ps on extraction
       (``runs/eco-trial-run15.rst``); not yet routed
   * - R32
     - A database written before the clock gates were freed keeps their
       do-not-touch flag, so the kit-update ECO on run 17 stopped in its
       first repair with RSZ-3006 at an update gate clone's enable.
     - minor
     - ``flow/corners.tcl`` clears the flag on every clock gate when it
       loads a database (b5519fd).
     - run 18: the repair on extraction inserted 117 buffers on 129 nets
       and went on
   * - R33
     - The kit-update ECO started its incremental global route after the
       replacement and the repair, so the router took their new nets as
       routed and gave them no guide, and the detailed router passed
       them by without a message: run 18 routed clean with 1,442 nets
       open. No check of the ECO looked for nets without wire; the
       sign-off run's parasitics and LVS checks found them, and
       ``scripts/group_slack.tcl`` stopped on the SPEF's coverage.
     - serious
     - ``eco/route_open.tcl`` routes nets without wire on a routed
       database with the other wires kept; ``eco/eco_route.tcl`` makes one
       plain global route after legalization and stops on any net of two
       pins or more without guide or wire (b50602f).
     - route_open's own guide check failed on the first try (an
       incremental route with each net marked changed left all 1,442
       without guide); its plain global route gave every net guides; its
       detailed route's first pass took 60 minutes and left 5,461
       violations at the kept wires, and it was stopped; the fixed
       eco_route.tcl has not run
   * - R34
     - repair_design judges a load's slew on its own wire estimate, not
       on the extraction that it reads. On run 17's layout extracted with
       the kit's rules it left a BUFx5 net of 24 loads along 65 um of one
       row at 363 ps at its far loads (its estimate: 107 ps) and an OA22
       input at 335 ps behind a driver at 314 ps; run 18 routed both
       again at 345 and 328 ps, its five SS slew misses.
     - serious
     - ``eco/split.tcl``: before repair_design, every net with a load over
       256 ps on the extraction whose driver's own slew is under half of
       the load's is split, its far half of loads moved to a new buffer
       at their centroid; after it, the nets that it left over 256 ps are
       split the same way (9f2463c).
     - trial session on run 17's new-rule extraction: 129 nets over
       256 ps, 13 split for their wire and 29 after repair_design, and
       no pin over 320 ps left; run 19: run 18's five pins are no longer
       over, but its full reroute put 91 other SS pins over (see R36)
   * - R35
     - The ECO's own goal ``cells_moved`` at most 0 counted resized start
       cells that legalization moved: a run of ``--only frozen,goals``
       on run 18's database read 4 (three inverters or ORs and one buffer,
       each widened), while the kit update locks only unchanged cells.
     - minor
     - The figure is kept without a bound and counts in
       ``eco_changed_cells``; [frozen] placement judges the unchanged
       cells outside its except list, and the ECO report's 'cells moved'
       counts every unresized start cell whose place changed (60a093f).
     - run 19's sign-off run: goals pass (cells_moved 4, the same four
       resized cells; 2,866 changed cells, at most 5,000)
   * - R36
     - The kit-update ECO removes every signal wire, and the clock
       tree's nets with them, so each run routes the tree and the weak
       nets again with new results: in run 19 the clk spread at SS rose
       to 89.1 ps (run 18: 82.2, run 17: 81.1), two register-file clock
       pins lead by 16.3 and 23.8 ps at SS, 17 endpoints miss hold at FF
       (-14.5 ps) and one setup at SS (-0.65 ps), and release-map QN nets
       that read 227 ps in run 18's route read 468 ps.
     - serious
     - ``eco/eco_route.tcl`` removes the wires only of the nets whose
       pins changed or moved, and starts the incremental global route
       before its first edit (0167e1c, with ``flow/incremental.tcl``,
       R37); the clock tree keeps its route.
     - trial on run 17 to the placed database (``ECO_TRIAL`` = 1): 3,924
       nets touched, 2,432 wires removed, every net with guides; run 23
       (``runs/run23.rst``), the ECO on run 22: 3,707 nets routed again,
       clean in six passes, clk spread 77.8 ps and register-file lead at
       least 34.8 ps at SS after the Vt trims, and its sign-off run ends
       ``SIGNOFF PASS`` (SS setup +12.3 ps, FF hold +2.2 ps, no slew pin
       over 320 ps)
   * - R37
     - The frozen flow's routed ECO removed every signal wire to change
       48 nets, and the router then routed the whole die again (3 hours
       43 minutes in run 17), the clock tree too. Keeping the wires
       does not help with the router's stock schedule: on a database with
       wires its first three passes run in its incremental mode, each
       over the whole die (55 and 61 minutes in run 20), and cannot move a
       kept wire, while the first already counts 5,154 violations at the
       kept routes (1,067 M1 and 2,094 M2 spacing). Its third pass can
       also stop with DRT-1231 at a pin of a net that the ECO never
       touched (run 20, after two hours), and starting again repeats
       the passes.
     - serious
     - ``flow/incremental.tcl``: the ECO sequence of ``signoff help
       closing`` for both ECOs (snapshot, incremental global route from
       before the first edit, legalization with unchanged cells locked,
       wires removed only where pins changed or moved, guide and wire
       checks) (8220637, 0067172); the detailed route by steps, one
       incremental pass and then only marker passes (ecfba63); a pass
       stopped by DRT-1231 ends the attempt, since the router keeps no
       state after an error, and the route starts again without the
       wires of that pin's net, whose name a memory file keeps for a
       later session of the same stage on the same inputs (4db0334).
     - ``scripts/test_incremental.tcl`` on the gcd example (four tests
       pass; the wire check fails on a stand-in router that routes
       nothing, and a memory file of other inputs is not read); run 21
       (``runs/run20.rst``); run 25's kit-update ECO (``runs/run25.rst``)
   * - R38
     - A routed design's last slew misses can only be repaired by
       buffers, and each buffer costs another routed ECO of about three
       hours (run 17: 32 pins over 320 ps at SS, most of them loads of
       release-map flops and of buffers that repair placed before the
       route).
     - moderate
     - ``flow/vt_swap.tcl`` (stage ``vt_swap`` and the kit-update ECO's
       ``eco-vt``): the driver of each pin over 310 ps on the routed
       extraction takes its SLVT flavour, whose outline and pins are the
       LVT cell's, so no wire changes; a swap that leaves a hold miss on
       the driver's output is undone (a9e5f13, 648c94f).
     - on run 17's final database: 16 drivers, 45 pins over 320 ps at
       any corner down to 23 (worst 372.9 to 345.2 ps); on run 19's: 29
       drivers, 82 down to 23; setup and hold unchanged in both; run 22
       (``runs/run22.rst``): no pin over 310 ps after its routed ECO, so
       no swap, and its sign-off run passes slew at every corner (worst
       0.259 ns); run 23, the kit-update ECO on run 22: no pin over
       310 ps on its extraction with the new rules, and its sign-off run
       passes slew at every corner (worst 0.265 ns)
   * - R39
     - The clock targets of the specification missed by a few ps at SS
       and FF after the route (run 17: clk spread 81.1 ps, four register
       files 27.3 to 30.0 ps ahead of their flops at SS, one 13.9 ps at
       FF), and only a new tree stage, thus a new frozen build, could
       move them.
     - moderate
     - ``flow/clock_vt.tcl`` (first part of ``vt_swap``): at SS, each
       register file under 33 ps of lead takes SLVT on the buffers that
       clock it alone, leaf first; the buffers above the latest clk
       registers take SLVT while the spread narrows to 78 ps (f4e684c).
     - on run 17's final database: 8 buffers; ``scripts/check_clock.tcl``
       passes at SS (spread 77.9 ps, lead at least 34.0 ps) and at FF
       (lead at least 16.1 ps), SS setup and FF hold unchanged; run 22:
       6 buffers, the clock check passes at SS (spread 77.2 ps, lead
       33.5 ps at least), TT and FF (16.4 ps at least), and its sign-off
       run ends ``SIGNOFF PASS``; run 23 (the kit-update ECO on run 22):
       5 buffers, spread 81.7 to 77.8 ps at SS, and the clock check passes
       at SS, TT and FF (lead 17.0 ps at least at FF); run 25 (the RTL
       of a0de80c) missed with this trim (spread 106.0 ps at SS, four
       files 10.5 to 14.0 ps ahead at FF), and d2d9b18 takes the buffer
       that narrows the spread most, trims the leads after the spread
       and again at FF: 17 buffers, spread 76.0 ps, leads 44.7 ps at SS
       and 17.4 ps at FF at least, and the sign-off run ends
       ``SIGNOFF PASS``
