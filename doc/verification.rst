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
reset drivers     pins move 0.3 ``clk`` periods after an edge, low for 40 ns
scoreboard        compares every shading and release record with the model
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
     - both resets at their minimum length from random states, an access in
       flight
     - everything works again and registers restart from zero
     - R7

Runs
----

The bench has nine runs, which design.json lists as plusargs entries. The
sign-off adds ``+period_ns`` last.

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
``counter``, ``burst``, ``reuse``, ``pixel``, ``stencil``, ``errors``,
``empty``, ``registers``). ``+print_limit=N`` prints more than the first
20 errors.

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

These results come from Verilator 5.046 on the RTL with 16 lanes, with
``+period_ns=0.952``. All nine runs together take about 7 s.

========================  ======  =======  ===========================================
run                       time    result   figures and failures
========================  ======  =======  ===========================================
``workload``              0.2 s   fail     ``block_rate_pct`` 96 over 2,767 cycles, the
                                           best the scene allows. Fails on A below.
``small``                 0.1 s   fail     ``small_block_rate_pct`` 76 (best 76),
                                           ``sparse_block_rate_pct`` 46 (best 88).
                                           Fails on A.
``directed``              0.5 s   fail     ``burst_block_rate_pct`` 98. Fails on A.
``random``, seeds 1 to 4  3.1 s   fail     Fails on A only.
``resets``, seeds 1, 2    2.8 s   fail     Fails on A, once for each of 44 core resets.
========================  ======  =======  ===========================================

A. ``rast_ready`` is high in the first cycle after a core reset, which makes
every run fail. No other mismatch was seen. The core leaves reset on the
third ``clk`` edge after ``rst_n`` rises, and the ``rast_ready`` flop takes
its normal value on that same edge, so it is high in the cycle that follows.
The interface requires it low in that cycle.

An earlier version of the APB slave never ended an access that started in
the first ``pclk`` cycle after ``presetn`` rose. That access's setup phase
fell on edges where the APB side was still held in reset. The ``resets``
runs caught it 36 times each, and the current RTL passes that check.

The sparse tiles run at 46% of the block rate while their record mix allows
88%, so a tile's slot is freed later than the flush of its 16 blocks alone
would need. The interface sets no bound on this.

With the parameter set to 8 lanes in a separate build outside the project,
made before the APB slave changed, the same runs showed fault A and the
APB fault and nothing else. That build gives a
workload ``block_rate_pct`` of 98 (the best for 8 lanes) and checks that
``rast_ready`` is low in the cycle after every block.

Limits
------

* Only the default ``LANES`` runs here, because the bench may not override
  parameters.
* ``rst_n`` clears ``SCRATCH``, so a write cut by a core reset reads 0
  whether it took effect or not. The bench checks that the write is never
  replayed and that an access ending 40 ns or more after the core reset
  took effect ends with ``apb_pslverr``. It cannot tell a lost write from
  one done before the reset.
* Core registers are compared only while the design is idle. During
  traffic only ``SCRATCH`` and an upper bound on ``BLOCK_COUNT`` are read.
  The rule that a write wins over a count in the same cycle, counter
  wrapping and the saturation of ``ERROR_COUNT`` are not exercised.
* The 7-cycle write bound is seen only through its effect on later blocks,
  and no run measures how late a release comes.
* Scan is not exercised. ``scan_en`` and ``scan_in`` stay at 0.
