Othrys-HSR verification
=======================

We check Othrys-HSR at its ports and registers against a reference model
written from the interface document (Othrys-HSR interface). The testbench
``othrys_hsr_tb`` holds one instance ``dut`` of ``othrys_hsr`` with its
default parameters, drives the rasterizer port and the APB bus, takes the
shading and release streams with random back-pressure, and compares every
output record with the model. Nothing inside ``dut`` is read, so the same
bench runs on the RTL and on the netlists.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (0.952 ns by default) and
``pclk`` at 10 ns, started 3.137 ns late so that its edges drift against
``clk``. The bench changes its inputs on the falling edge of each clock and
samples a quarter period later, so it never races the clock gates of the
design. Each transfer is decided from the values that the design sees at the
next rising edge.

================  ==============================================================
part              function
================  ==============================================================
source            sends a queue of records, each with an optional number of idle
                  cycles before it, plus random idle cycles at a set percentage
shading sink      random ``shd_ready`` at a set percentage, or held low
release sink      random ``rel_ready`` at a set percentage, or held low
APB master        one access at a time, abandoned when ``presetn`` falls
reset drivers     pins move 0.3 ``clk`` periods after an edge, low for 40 ns,
                  or longer for the later of two pins released apart
scoreboard        compares every shading and release record with the model
probe builder     a second model instance that follows the directed records as
                  they are queued, so a probe can be built from the state they
                  leave
register checks   reads every core register once the design is idle
watchdog          ends the run with ``BENCH FAIL`` after a fixed simulated time
================  ==============================================================

The bench reads ``LANES`` from ``CONFIG`` at start-up and uses it only for
the block-rate figures.

Reference model
---------------

The model (``hsr_model_pkg``) takes every record in the order in which it is
accepted. It decodes the record, applies the drop rules and their codes,
interpolates depth with the exact integer formula, runs the stencil and depth
tests and operations per covered pixel, and keeps the depth, stencil and tag
buffer of the open tile. Each primitive's count is the number of pixels that
hold its tag, so a primitive that writes one pixel twice still counts it
once. A primitive is released when it is closed and its count is zero, either
at its close or at the block that takes its last pixel. When a tile closes,
the model lists its shading records by block in increasing index, one per
distinct tag with its pixel mask, or a single empty record, and marks the
last block group. It also keeps ``TILE_COUNT``, ``BLOCK_COUNT``,
``RELEASE_COUNT``, ``ERROR_COUNT`` and ``ERROR_INFO``.

The scoreboard takes each shading record from the model's head block group,
in any order within the group, and checks its tag, mask, tile bits and last
flag. A release must match a pending release of the model with the same tag
and tile bits. A release that the model has not produced yet fails at once,
so an early release is caught as well as a wrong one. At the end of every
case the bench waits until every expected record has arrived, then watches
40 more cycles for strays.

Besides the records, the bench checks the valid/ready rule on both outputs,
that ``rast_ready``, ``shd_valid`` and ``rel_valid`` are low while the core is
in reset, that ``rast_ready`` is also low in the first cycle after it, and
that every APB access takes at least one wait state.

When ``rst_n`` takes effect (the third ``clk`` edge after the pin falls) the
model is reset and its pending records are dropped, because the interface
lets a core reset lose everything in flight. Records accepted up to that
edge are still given to the model first, and any output sent up to it must
match.

Sustained workload
------------------

The workload stands for a frame region of 16 tiles (a 128 x 128 pixel area)
drawn with large primitives. Every tile has five primitives and one
tile-start, in this order:

=====  ===============================================  ====================
tag    primitive                                        blocks
=====  ===============================================  ====================
0      background quad over the whole tile, far depth   64
1      opaque triangle                                  20 to 40
2      stencil-only triangle that sets stencil bit 0    16 to 32
       where it passes depth (no tag or depth write)
3      opaque triangle drawn only where stencil bit 0   20 to 40
       is clear
4      opaque triangle, steep depth slopes              20 to 40
=====  ===============================================  ====================

Triangles have random vertices from -12 to 44 pixels, so they often cross
the tile edge, and are drawn again until their block count is in range.
Depths are random planes in separate bands, so the triangles overlap each
other and the background in depth. Blocks come in raster order with exact
pixel-centre coverage. The scene uses a fixed seed, so every run sends the
same records.

Generated, the scene has 2,670 block records and 97 other records (16
tile-starts, 80 headers and the closing end-of-frame tile-start), which is
2.6 blocks for each block position of a tile. The header share is therefore
3.5%. With 16 lanes a record takes one cycle, so the best rate the source
allows is 100 x 2,670 / 2,767 = 96%. With 8 lanes a block costs two cycles
and a header one, which gives at best 100 x 2 x 2,670 / (2 x 2,670 + 97) = 98%.
Five primitives with tags 0 to 4 never put two overwritten primitives of one
counter bank in a block, and the flush of a tile (about 100 shading records)
finishes well inside the next tile's 170 cycles, so the scene stays within
the conditions under which the interface promises one record a cycle.

The source offers a record in every cycle and both outputs are always ready.
The measured window runs from the cycle in which the first record is offered
to the cycle in which the last one is accepted. The run prints
``FIGURE block_rate_pct N`` with N = 100 x blocks x (16/``LANES``) / cycles,
``FIGURE cycles`` with the window's length, and ``window_start_ns`` and
``window_end_ns`` for a power window. The whole run is about 3,600 cycles.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - run
     - drives
     - checks
     - finding
   * - ``workload``
     - the scene above, no idle cycles, outputs always ready
     - all records and registers, ``block_rate_pct`` (goal 90 or more)
     - R6
   * - ``small``
     - 4 tiles of 48 small triangles (3 to 9 pixels), then 12 sparse tiles
       of one header and 16 blocks
     - all records, ``small_block_rate_pct`` and ``sparse_block_rate_pct``
       (no bound)
     - R5
   * - ``directed``
     - last block of a tile and first block of the next on one index, with 0
       to 4 idle cycles or 0 to 4 empty headers between them
     - clear values and tags of the new tile, no decrement across tiles
     - R1
   * - ``directed``
     - ``shd_ready`` low for 400 cycles across three tile ends, six
       back-to-back tile-starts, two end flags in a row, empty tiles
     - every tile flushed complete and in order, tile-starts wait for a slot
     - R2, R10
   * - ``directed``
     - one primitive overwriting pixels of bank-0 primitives in blocks 1, 2
       and 3 cycles apart, with and without a pixel left, and four spacings
       of repeated blocks on one counter
     - releases exactly when the count reaches zero
     - R3
   * - ``directed``
     - 256 one-block primitives (one per bank in each block), then a
       full-tile primitive in front
     - all 256 releases, ``burst_block_rate_pct``
     - R4
   * - ``directed``
     - a tile of tags 0 to 1,022 with one pixel each, tag 1,023 over all 64
       blocks, then two full tiles, and six tiles with ``rel_ready`` at 3%
     - 1,023 releases with the right tile, none lost, none early
     - R15
   * - ``directed``
     - a primitive writing one pixel twice (depth function always) at
       spacings 1 to 4, then overwritten once
     - that primitive is released
     - R17
   * - ``directed``
     - stencil 0xFF left by one tile, clear 0x00, replace with 0x05 under
       write mask 0x0F, same index tested again at spacings 1 to 8
     - later blocks see 0x05
     - R18
   * - ``directed``
     - 24 tiles with a random clear depth, each with one full-tile
       primitive whose plane passes through that depth (slopes up to 64
       or 4,096, functions equal, less and greater-or-equal, no depth
       write)
     - the pixels that take the tag, so a depth one unit off the exact
       interpolation is seen
     - interpolation
   * - ``directed``
     - each drop code, error records inside a primitive, clears
     - ``ERROR_COUNT``, ``ERROR_INFO`` and later results against the model
     - R8
   * - ``directed``
     - empty tiles, tiles whose primitives all fail depth or stencil, have
       no coverage or no tag write
     - one empty record with ``last``, every primitive released
     - R10
   * - ``directed``
     - unknown offsets, writes to read-only registers, ``paddr[1:0]`` set
     - ``apb_pslverr`` and zero data, ignored writes
     - register map
   * - ``directed``
     - two tiles of four full-tile layers, outputs always ready
     - each record is taken in its first possible cycle (a block costs
       16/``LANES`` cycles, any other record one)
     - throughput rule
   * - ``directed``
     - three tile-starts back to back from idle and after a written tile
       or an end flag, with ``shd_ready`` held low, then a header and a
       block
     - from idle the three are taken in consecutive cycles, then nothing
       is taken for 150 cycles while both slots are busy
     - R2
   * - ``directed``
     - one block per stencil operation and path (``sfail``, ``zfail``,
       ``zpass``) on stored values set bit by bit, random and then
       complemented, full write masks and then random ones, some blocks
       mixing the paths. Then one probe primitive per stored value with
       stencil function equal.
     - every pixel holds exactly the model's stencil value, because a
       pixel with any other value is not taken by its probe
     - stencil operations
   * - ``directed``
     - one owner per block, then a primitive that overwrites exactly two
       of its pixels for each of the 120 pixel pairs, then three owners
       per block with random coverage, then a full-tile primitive
     - every owner released once, when its last pixel goes
     - old-tag grouping
   * - ``directed``
     - in each bank a primitive of 1,024 pixels, or two of 512, taken
       back block by block with random coverage and gaps
     - counts of 256 to 1,024 through the counter's forwarding, releases
       at zero
     - R3
   * - ``directed``
     - 16 primitives of one bank owning one pixel in each of 16 blocks,
       then blocks that overwrite all 16 at once, back to back or each
       followed by up to 20 empty headers
     - the decrement queue stalls the port and loses no update
     - decrement queue
   * - ``directed``
     - 1,024 empty primitives in each of two tiles, first with
       ``rel_ready`` high, then held low until all 2,048 are pending,
       then four sparse patterns held the same way
     - every release once with the right tile, 2,048 pending releases
       sent in at most 2,052 cycles
     - R4, release map
   * - ``random``
     - random tiles: triangles and random blocks, random depth and stencil
       state, tag gaps, error records, end flags, random idle cycles and
       back-pressure on both outputs, ``SCRATCH`` traffic
     - all records, registers at every third batch
     - R3, R8, general
   * - ``resets``
     - ``rst_n`` in mid-traffic, then headers and blocks before a tile-start
       offered on the first possible cycle
     - code 2 for each, nothing shaded, later tiles correct
     - R13, R16
   * - ``resets``
     - ``presetn`` in mid-traffic, and ``presetn`` after a completed write of
       ``ERROR_COUNT``
     - core keeps running, no repeated or phantom access
     - R7
   * - ``resets``
     - each reset alone at 36 points, 2.5 ns apart, of an access to
       ``SCRATCH``, then an access right after ``presetn`` rises
     - no replay after ``rst_n``, ``apb_pslverr`` for an access that outlasts
       the core reset by 40 ns, allowed ``SCRATCH`` values
     - R7
   * - ``resets``
     - both resets at their minimum length from random states, with traffic
       and an access in flight, three times with ``presetn`` falling 0 to
       30 ns after ``rst_n``. Then both pins fall together and the later
       release is moved from ``presetn`` 40 ns after ``rst_n`` to ``rst_n``
       100 ns after ``presetn``, every three ``clk`` periods, and every 1 ns
       from 15 to 35 ns with ``rst_n`` last. Each time a core register write
       is set up on the first ``pclk`` edge out of the APB reset
       (``SCRATCH``, or a clear of ``ERROR_COUNT`` or ``ERROR_INFO`` when
       ``rst_n`` rises first) and followed by reads, and a record waits for
       the first cycle in which ``rast_ready`` may be high.
     - a write that ends with ``apb_pslverr`` has no effect and one that ends
       without it is done, a read without error gives the register's value,
       ``apb_pslverr`` exactly for the accesses that meet the core reset, the
       record taken in that cycle, then all records and registers against
       the model
     - R7

Runs
----

The bench has nine runs, which design.json lists as plusargs entries. The
sign-off adds ``+period_ns`` last. The sign-off configuration runs the same
nine again as a second bench built with ``HSR_LANES=16``, since the bench may
not override the top's ``LANES`` parameter. Each run prints the lane count it
read from ``CONFIG`` (``LANES 16``).

========================  ==================================================
plusargs                  content
========================  ==================================================
``+test=workload``        sustained workload
``+test=small``           small primitives and sparse tiles
``+test=directed``        every directed case in turn
``+test=random +seed=1``  random traffic, and seeds 2, 3 and 4
``+test=resets +seed=1``  reset cases, and seed 2
========================  ==================================================

``+case=NAME`` runs one directed case (``boundary``, ``flush``,
``counter``, ``burst``, ``reuse``, ``pixel``, ``stencil``,
``interpolation``, ``errors``, ``empty``, ``registers``, ``rate``,
``claim``, ``operations``, ``grouping``, ``large``, ``queue``,
``releases``). ``+print_limit=N``
prints more than the first 20 errors.

Running the bench
-----------------

From the project's root:

.. code-block:: none

   verilator --binary --timing -Wno-fatal --top-module othrys_hsr_tb \
     -Mdir /tmp/hsr_tb rtl/hsr_pkg.sv rtl/*.sv tb/models/*.sv \
     tb/hsr_model_pkg.sv tb/othrys_hsr_tb.sv -o simv
   /tmp/hsr_tb/simv +test=directed +period_ns=0.952

Verilator warns that ``rtl/hsr_pkg.sv`` is given twice, which is harmless.
A run passes when its last line is ``BENCH PASS``. Every mismatch prints a
line starting with ``ERROR`` with the simulated time and bench cycle.

Results
-------

These results come from the sign-off bench run (``--only bench,coverage``,
four runs at a time beside a layout run) of Verilator 5.046 on the RTL of
commit a0de80c with its default of 8 lanes, with ``+period_ns=0.952``. All
nine runs pass. The times are Verilator's wall time for each run, 22.8 s in
all.

========================  ======  =======  ===========================================
run                       time    result   figures
========================  ======  =======  ===========================================
``workload``              0.8 s   pass     ``block_rate_pct`` 98 over 5,437 cycles, the
                                           best the scene allows with 8 lanes
``small``                 0.4 s   pass     ``small_block_rate_pct`` 86,
                                           ``sparse_block_rate_pct`` 74
``directed``              4.7 s   pass     ``burst_block_rate_pct`` 99,
                                           ``release_burst_cycles`` 2,048
``random``, seeds 1 to 4  6.3 s   pass
``resets``, seeds 1, 2    10.3 s  pass
========================  ======  =======  ===========================================

The ``directed`` run now covers 51,851 cycles (49 us simulated), well inside
its 120 us watchdog. The ``resets`` run covers about 87,000 cycles (83 us
simulated) inside a watchdog of the same length. The ``rate`` case takes its
523 records in exactly the 1,035 cycles the rule allows. The sparse release
patterns are printed but not bounded. Their figures are in the limits below.

Mutant check
~~~~~~~~~~~~

We ran the sign-off's mutant check on the same nine runs, before and after
the cases ``rate``, ``claim``, ``operations``, ``grouping``, ``large``,
``queue`` and ``releases`` were added. One mutant of the general draw was
proved equivalent and replaced.

=====================  ==========  ==========  =====
draw                   before      after       bar
=====================  ==========  ==========  =====
general                23 of 30    27 of 30    26
control                17 of 20    19 of 20    14
=====================  ==========  ==========  =====

The new cases catch a ``zfail`` stencil operation bit in one lane
(``operations``), a set and a clear term of the release-pending map
(``releases``), the decrement queue's stall threshold (``rate``, through the
extra stall it causes at a level of one entry), the spare-slot term of the
tile-start claim (``claim``, one cycle lost between tile-starts from idle)
and one term of the release map's refill decision (``releases``).

Three survivors of the general draw and one of the control draw remain.
We ran each of them on the mutated design with all nine runs of both
benches, and every run passes, as it does with no mutant. Note that the
mutated design is built with 8 lanes, so the second bench also reads
``LANES 8`` there and the 16-lane design is never mutated. A repeat of the
whole mutant check on the current bench gave the same draw, 27 of 30 and
19 of 20, with the same four survivors, and so did the check on the RTL of
commit a0de80c with the bench of its both-resets sweep. No mutant of that
draw falls in ``pclk_settled``, whose checks are the scratch faults below.

* Three forms of the read enable of the slot-0 tag macros stuck at 1: the
  whole term, its slot compare, and the ``ren_in`` pin of the second macro
  alone. The macros then read in cycles where nothing asked for a read. The
  block pipeline uses the read data only in the cycle after a read that it
  asked for itself, at the same address, and the flush uses it only in the
  cycle after its own read. No output changes. No document gives a rule
  for when a tag macro may read, and the register file's Liberty view
  charges every ``rclk`` edge (1.345 pJ) whether ``ren_in`` is high or not,
  so the power figure does not change either. A read count at the macro
  pins would need a probe inside ``dut``, which the bench does not use, and
  a rule that we would have to make up. The bench therefore has no check
  for them.
* ``drain_word[1]`` stuck at 0 in the refill decision of the release map.
  A word of two pending tags {1, k} then loads the next group one tag early
  and leaves tag k in the map for a later pass. Nothing is lost or
  repeated, and only the cycle in which a release is sent can move. The
  word of a full group never comes down to such a pair, so the one bound
  that the documents give (one release a cycle for a dense map) still
  holds. The ``releases`` case shows the change in one sparse pattern,
  where the mutant is faster:

  =======  ===================================  ==========  ======
  pattern  pending map of each slot             no mutant   mutant
  =======  ===================================  ==========  ======
  full     all 1,024 tags                       2,048       2,048
  0        tag 1 and one random tag per group   190         190
  1        tags 0 and 1 of each group           190         190
  2        each tag with probability 12%        290         288
  3        one random tag per group             125         125
  =======  ===================================  ==========  ======

  The figures are cycles from ``rel_ready`` rising until the last release.
  Release order is free and the interface sets no bound for a sparse map,
  so no port check can catch this mutant without a rule of our own.

When the interpolation base was split into a low add and the XOR and AND
of the upper sum and carry, the draw took one bit of that XOR stuck at 0.
It moves the depth of some blocks by 16 units, which the random depth bands
never bring near a decision, and it survived every run. The
``interpolation`` case, which tests each pixel against the exact clear
depth, catches it. It also fails on scratch copies with that bit cleared
in the issue base only and in the step base only.

We also checked the new checks against hand-made faults in a scratch copy
of the RTL: a stall threshold one level late and early (the ``rate`` case
fails with 1,232 cycles for 1,035), a spare slot stuck at 0 and at 1
(``claim``), a release drain slowed to every other cycle (the release burst
fails with 4,094 cycles), and a set term of tag 746 in slot 1 (``releases``).

The checks of the both-resets sweep were seen to fail on scratch copies in
the same way. Without ``pclk_settled``, with it cleared to 01 or with
``CORE_START`` waiting on its low bit, 9 or 10 of the 21 steps with
``rst_n`` 15 to 35 ns last end a ``SCRATCH`` write with ``apb_pslverr``
although the write took effect, and one or two steps of the wider sweep do
the same. The other faults were ``rast_ready`` held low for one more cycle
after reset, the core's reset state seen three ``pclk`` edges late, every
``ERROR_COUNT`` write answered with ``apb_pslverr``, and no error for an
access that finds the core in reset in ``CORE_START``. The ``pclk_settled``
term of the response load in ``CORE_START`` is redundant, because the core
reset synchronizer still reads 0 at that edge, so removing it changes
nothing.

Gate-level and layout checks
----------------------------

Three checks of the project's own cover what the sign-off command does not
trace. Each ends with one verdict line and exits non-zero on a miss, on a
missing input or on a tool error.

=======================  ===========================================================
check                    what must hold
=======================  ===========================================================
``scan_shift.sh``        With ``scan_en`` high, a pseudo-random pattern shifted in
                         at ``scan_in[N]`` leaves ``scan_out[N]`` exactly LENGTH
                         cycles later, inverted when LENGTH is odd, for all 16
                         chains, with the lengths of the stitch stage's chain
                         list. With one clock stopped, its chains must hold.
                         Verilator, two-state, models made from the Liberty
                         files.
``four_state.sh``        With every flop and macro word unknown at start,
                         ``rast_ready``, ``shd_valid``, ``rel_valid``,
                         ``apb_pready`` and ``apb_pslverr`` are known after the
                         resets and take their reset values. Icarus, four-state,
                         on the synthesized netlist.
``check_clock.tcl``      At one corner: insertion spread of the ``clk``
                         registers at most 80 ps at SS, every register file
                         clocked 30 ps to 100 ps ahead of the flops that drive
                         it at SS and at least 15 ps ahead at FF, clock-pin
                         transition at most 60 ps at TT.
=======================  ===========================================================

Each was seen to fail on a bad input:

* ``scan_shift.sh`` on netlists with one chain's SI pin moved to its own D
  net (broken), an inverter in front of an SI pin (wrong polarity), one flop
  skipped (wrong length) and one flop clocked by ``pclk`` (fails with
  ``clk`` alone), and on a chain list with an unparsed line.
  ``scripts/scan_shift_bad_netlist.py`` makes the first two.
* ``four_state.sh`` on netlists with the reset term of the ``rast_ready``
  or the ``shd_valid`` flop removed (``scripts/four_state_bad_netlist.py``).
  On the first synthesized netlist it found ``apb_pslverr`` unknown after
  ``presetn`` with the bus idle, which the RTL then fixed.
* ``check_clock.tcl`` on the placed database without a tree, on copies of a
  tree with one register file moved behind four buffers, onto a register
  leaf and behind a clock gate, with one clock pin unconnected, and with a
  parasitics file that lacks the clock nets.

CI runs the first two on the stitched database of its own build. ``make
signoff`` runs all three on the final database.

Limits
------

* Only the 8-lane design is synthesized and laid out. The 16-lane design
  is checked by the second bench in simulation only, and the mutant check
  mutates only the 8-lane design.
* Four mutants survive the mutant check (see above). Three add tag macro
  reads that no output uses, and one changes only when sparse releases
  are sent.
* ``rst_n`` clears ``SCRATCH``, so a write cut by a core reset reads 0
  whether it took effect or not. The bench checks that the write is never
  replayed and that an access ending 40 ns or more after the core reset
  took effect ends with ``apb_pslverr``. It cannot tell a lost write from
  one done before the reset.
* Whether an access met the core reset is decided from the pins. The bench
  takes the core to be in reset from the third ``clk`` edge after ``rst_n``
  falls to the second after it rises, and a ``pclk`` edge within one ``clk``
  period of either end may count either way. The setup phase is taken to
  begin at the rising edge before ``apb_psel`` rises, because the bench
  drives the bus on the falling edge. Only the both-resets sweep applies
  this rule, in both directions. The sweeps of one reset alone use the
  40 ns bound above.
* Core registers are compared only while the design is idle. During
  traffic only ``SCRATCH`` and an upper bound on ``BLOCK_COUNT`` are read.
  The rule that a write wins over a count in the same cycle, counter
  wrapping and the saturation of ``ERROR_COUNT`` are not exercised.
* The 7-cycle write bound is seen only through its effect on later blocks,
  and no run measures how late a release comes.
* Release throughput is bounded only for a full pending map (2,048 releases
  in at most 2,052 cycles). With sparse maps the RTL gives 128 releases of
  two tags per group in 190 cycles, and 64 releases of one tag per group in
  125 cycles, about one every two cycles. The registered group summary
  shows a group that was just emptied for one more cycle, which costs an
  empty load. The interface sets no bound here, but the specification's
  "one a cycle" does not hold for such maps. When headers close empty
  primitives at one a cycle, the releases fall behind in the same way.
* The bench does not exercise scan. ``scan_en`` and ``scan_in`` stay at 0
  there, and the chains are checked by ``scan_shift.sh`` only, two-state and
  without delays, so it finds a broken, reordered or inverted chain but not
  a hold race.
* ``four_state.sh`` saw a removed reset as an unknown value in only one or
  two samples, while the core entered reset. A flop whose other inputs settle
  sooner could pass without its reset.
