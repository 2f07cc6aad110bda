Othrys-HSR interface
====================

Othrys-HSR receives one tile's primitives from the rasterizer as 4x4-pixel
blocks, tests each covered pixel against the on-chip depth/stencil tile and
keeps the tag of the primitive that owns each pixel. Primitives that end up
owning no pixel are released to the parameter buffer. When a tile is closed,
the surviving pixels are sent to shading, one record per primitive and block.
This document gives everything that can be seen at the ports and registers.
The pipeline behind it is described in the specification.

Ports
-----

All streams use the usual valid/ready rule. A transfer happens on a rising
edge of ``clk`` where valid and ready are both high. Once valid is raised it
stays high, with its data unchanged, until the transfer.

================  =====  ======  =====================================================
port              width  dir     function
================  =====  ======  =====================================================
``clk``           1      in      core clock, 0.952 ns
``rst_n``         1      in      core reset, active low, asynchronous to ``clk``
``pclk``          1      in      APB clock, 10 ns, asynchronous to ``clk``
``presetn``       1      in      APB reset, active low, asynchronous to ``pclk``
``rast_valid``    1      in      rasterizer record valid
``rast_ready``    1      out     rasterizer record ready, driven by a flip-flop
``rast_data``     144    in      rasterizer record
``shd_valid``     1      out     shading record valid
``shd_ready``     1      in      shading record ready
``shd_data``      40     out     shading record
``rel_valid``     1      out     release record valid
``rel_ready``     1      in      release record ready
``rel_data``      16     out     release record
``apb_psel``      1      in      APB select, on ``pclk``
``apb_penable``   1      in      APB enable
``apb_pwrite``    1      in      APB write
``apb_paddr``     12     in      APB byte address
``apb_pwdata``    32     in      APB write data
``apb_prdata``    32     out     APB read data
``apb_pready``    1      out     APB ready
``apb_pslverr``   1      out     APB error
``scan_en``       1      in      scan shift enable, 0 in functional mode
``scan_in``       16     in      scan chain inputs
``scan_out``      16     out     scan chain outputs, 0 until the chains are stitched
================  =====  ======  =====================================================

Rasterizer records
------------------

Bits 143:142 of ``rast_data`` give the record type. Bits not listed below are
ignored.

==========  ===========================================
type        record
==========  ===========================================
0           tile-start
1           primitive header
2           block
3           reserved, always dropped
==========  ===========================================

Tile-start (type 0):

==========  ======  =============================================
bits        name    meaning
==========  ======  =============================================
15:0        tile    tile number
39:16       zclear  depth clear value, unsigned 24 bits
47:40       sclear  stencil clear value
48          end     end of frame: close the open tile, open none
==========  ======  =============================================

Primitive header (type 1):

==========  ========  ==========================================================
bits        name      meaning
==========  ========  ==========================================================
9:0         tag       primitive tag, rising within a tile
33:10       a         depth slope in x, signed, 1/16 depth unit per pixel
57:34       b         depth slope in y, signed, 1/16 depth unit per pixel
89:58       c         depth at the tile origin, signed, 1/16 depth unit
92:90       zfunc     depth function
93          zwrite    depth write enable
96:94       sfunc     stencil function
104:97      sref      stencil reference
112:105     smask     stencil read mask
120:113     swmask    stencil write mask
123:121     sfail     stencil operation when the stencil test fails
126:124     zfail     stencil operation when the stencil test passes and depth fails
129:127     zpass     stencil operation when both tests pass
130         tagwrite  tag write enable (0 for a stencil-only pass)
==========  ========  ==========================================================

Block (type 2):

==========  ========  =============================================
bits        name      meaning
==========  ========  =============================================
2:0         bx        block column, 0 to 7
5:3         by        block row, 0 to 7
21:6        cover     coverage, bit 4 j + i for pixel (i, j) of the block
22          last      last block of the primitive
==========  ========  =============================================

The block index is ``{by, bx}``. Pixel (i, j) of block (bx, by) lies at tile
coordinates x = 4 bx + i, y = 4 by + j.

Depth interpolation
~~~~~~~~~~~~~~~~~~~

Depth is evaluated at pixel centres. With all terms in 1/32 depth unit the
interpolated value is exact:

.. code-block:: none

   s = 2 c + a (2 x + 1) + b (2 y + 1)
   z = clamp((s + 16) >>> 5, 0, 16777215)

``>>>`` is an arithmetic shift, so rounding is half up. For example a = 16,
b = 0 and c = 160 give z = 11 at x = 0 (s = 336) and z = 12 at x = 1
(s = 368).

Depth and stencil test
~~~~~~~~~~~~~~~~~~~~~~

Both functions use the same encoding. The depth test compares the new depth
``z`` with the stored depth, the stencil test compares ``sref & smask`` with
``stored & smask``, in the form *new* FUNC *stored*.

=====  ==========
code   function
=====  ==========
0      never
1      less
2      equal
3      less or equal
4      greater
5      not equal
6      greater or equal
7      always
=====  ==========

Stencil operations give the new stencil value before the write mask:

=====  =======================================
code   operation
=====  =======================================
0      keep
1      zero
2      replace with ``sref``
3      increment, saturating at 255
4      decrement, saturating at 0
5      invert
6      increment, wrapping
7      decrement, wrapping
=====  =======================================

For each covered pixel the stencil test is done first. If it fails, the
stencil becomes the ``sfail`` result and nothing else changes. If it passes
and the depth test fails, the stencil becomes the ``zfail`` result. If both
pass, the stencil becomes the ``zpass`` result, the depth is written when
``zwrite`` is set, and the tag is written when ``tagwrite`` is set. The stored
stencil always becomes ``(old & ~swmask) | (result & swmask)``. Uncovered
pixels are not changed. A pixel whose tag is written is a *passing* pixel.

Blocks are tested strictly in order, so a block sees the depth, stencil and
tags written by every block accepted before it, however close they follow.
Each tile starts from its tile-start's clear values and an empty tag buffer.

Record order and dropped records
--------------------------------

A tile-start closes the open tile, if any, and opens a new one unless ``end``
is set. A header opens a primitive and closes the one that was open. A block
belongs to the open primitive, and its ``last`` flag closes it. A tile-start
also closes the open primitive.

These records are counted in ``ERROR_COUNT`` and dropped:

=====  =====================================================================
code   dropped record
=====  =====================================================================
1      a record of type 3
2      a header or block while no tile is open (after ``end``, or after reset)
3      a block while no primitive is open
4      a header whose tag is not above the last accepted tag of the tile
=====  =====================================================================

Code 2 wins over codes 3 and 4. The first header of a tile may have any
tag. A dropped record changes nothing but the error registers. In particular
a dropped header leaves the previous primitive open, and later blocks still
belong to it. After ``rst_n`` no tile is open, so
every record but a tile-start is dropped until the first tile-start.

Shading records
---------------

==========  ========  ===================================================
bits        name      meaning
==========  ========  ===================================================
9:0         tag       primitive tag
15:10       block     block index ``{by, bx}``
31:16       mask      pixels of the block that the tag owns, bit 4 j + i
38:32       tile      tile number, bits 6:0
39          last      last record of the tile
==========  ========  ===================================================

When a tile is closed its surviving pixels are sent. Each block that any tag
was written to gives one record for each distinct tag among its pixels.
Blocks come in increasing index order. The order of the records within one
block is free. A tile with no written block sends exactly one record with
tag 0, block 0, a zero mask and ``last`` set. Tiles are sent in the order in
which they were closed. The flush of a tile can overlap the testing of the
next one.

Release records
---------------

==========  ========  =============================
bits        name      meaning
==========  ========  =============================
9:0         tag       primitive tag
15:10       tile      tile number, bits 5:0
==========  ========  =============================

Two tiles in a row must differ in tile bits 5:0.

A primitive is released exactly once when it is closed and owns no pixel of
its tile, either because its pixels were all overwritten by later primitives
or because it never had one (all failed, no coverage, or ``tagwrite`` clear).
A primitive that still owns a pixel when its tile closes is never released;
its pixels are shaded instead. So every accepted header of a closed tile
leads to either a release or at least one shading record, never both.

A pixel counts for its primitive only once, however often the primitive
writes it. The release of a primitive can come at any time after the block
that took its last pixel has been accepted, and releases can be sent in any
order, also relative to shading records. A tag slot is not reused until all
releases of its tile have been sent, so back-pressure on ``rel_ready``
eventually reaches ``rast_ready``.

Throughput and back-pressure
----------------------------

``rast_ready`` comes from a flip-flop. With ``LANES`` = 16 the block accepts
one record in every cycle, as long as no block overwrites more than one
primitive in any counter bank (bank = tag bits 1:0), shading and release
keep up, and a tag slot is free at each tile-start. With ``LANES`` = 8,
``rast_ready`` is low for one cycle after each accepted block.

``rast_ready`` is held low while:

* the core is in reset, and in the first cycle after it;
* a tile-start has been accepted while both tag slots are busy, until one
  is freed (the tile-start waits in the input register meanwhile). It
  closes the open tile and opens its own when it leaves the input register;
* the decrement queue could not take every record that may still reach it.

A block's depth, stencil and tag writes are complete no more than 7 cycles
after the block is accepted. Once accepted, a header or block never waits,
whatever the outputs do. Only a tile-start can wait, and only for a tag slot.

A tag slot is busy from the tile-start that claims it until the flush has
sent the tile's last shading record, every counter update of the tile has
been made and every release of the tile has been sent. A tile-start takes
slot 0 when it is free, else slot 1.

Registers
---------

The registers are read and written over APB on ``pclk``. Every access takes
at least one wait state. ``apb_paddr[1:0]`` is ignored. Core registers are
reached through a request and acknowledge crossing, so an access to them
takes several ``pclk`` cycles.

=======  ==================  ======  =====  ====================================================
offset   name                access  side   content
=======  ==================  ======  =====  ====================================================
0x000    ``ID``              R       APB    0x4853_5201
0x004    ``CONFIG``          R       APB    bits 4:0 ``LANES``
0x008    ``STATUS``          R       core   bit 0 tile open, bit 1 slot 0 busy, bit 2 slot 1 busy, bit 3 idle
0x00C    ``TILE_COUNT``      R       core   tiles closed since reset, wrapping
0x010    ``BLOCK_COUNT``     R       core   blocks accepted and not dropped since reset, wrapping
0x014    ``RELEASE_COUNT``   R       core   release records sent since reset, wrapping
0x018    ``ERROR_COUNT``     R/W     core   dropped records, saturating; any write clears it
0x01C    ``ERROR_INFO``      R/W     core   first dropped record since the last clear; any write clears it
0x020    ``SCRATCH``         R/W     core   32 bits, no function
=======  ==================  ======  =====  ====================================================

``ERROR_INFO`` holds the drop code (table above) in bits 2:0, the record type
in bits 5:4 and a valid flag in bit 31. It is captured only while the valid
flag is clear. ``STATUS`` idle (bit 3) means that no record is in the
pipeline, no tile is being flushed and no release is pending. Bits that
are not named here read 0.

An access to any other offset ends with ``apb_pslverr`` and reads 0. A write
to a read-only register is ignored and ends without error. A core register
reads the value it has at some cycle between the start and the end of the
access. A count includes its event at most 6 ``clk`` cycles after it, a
tile's from the cycle in which the closing tile-start leaves the input
register. The lag is 3 cycles for a block or a drop, 2 after the transfer
for a release, and 6 for a tile (5 with ``LANES`` = 16). When the APB and
the core count the same event in the cycle of a write, the write wins.

Resets
------

Each reset acts on its own clock domain only. The pin is sampled by a
two-flop synchronizer in its domain and then used as a synchronous reset, so
the logic behind it enters reset on the third rising edge after the pin falls
and leaves it on the third after the pin rises.

``rst_n`` clears the pipeline, both tag slots, the decrement queue, the
release-pending maps and the core registers. Records in flight are lost,
including one accepted in the last cycle before the reset took effect. While
the core is in reset ``rast_ready``, ``shd_valid`` and ``rel_valid`` are low.
After reset no tile is open. An APB access to a core register that meets a
core reset ends with ``apb_pslverr`` set, and a write then has no effect, or
has taken effect before the reset. An access to a core register meets a core
reset when the core is in reset at a ``pclk`` edge from the one that begins
its setup phase to the third before it ends, leaving out edges at which the
APB side is still in reset.

``presetn`` clears the APB side, with ``apb_pready`` and ``apb_pslverr`` low
from the third ``pclk`` edge after the pin falls until the next access. The
core keeps running and keeps its registers. A write whose access is cut by ``presetn`` may or may not take
effect. A core register access is never performed twice, and never performed
from an access that had already ended before the reset.

===========  ==========================
reset        minimum low time
===========  ==========================
``rst_n``    40 ns (4 ``pclk`` periods)
``presetn``  40 ns (4 ``pclk`` periods)
===========  ==========================

A reset pin has no minimum high time.

These lengths let the other domain's two-flop synchronizer see the reset in
every case, with one period to spare. Both resets may be asserted together or
in any order.

Scan
----

In ``shift`` mode ``scan_en`` is high and both clocks run at 10 ns. Every
flip-flop is on one of the 16 chains from ``scan_in`` to ``scan_out``, with
the ``pclk`` flip-flops on a chain of their own. Clock gates are open while
``scan_en`` is high. The chains are stitched after placement, so the RTL ties
``scan_out`` low.
