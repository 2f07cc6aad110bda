Integration notes
=================

Othrys-HSR is one hard block per GPU core. It sits between the rasterizer and
shading, with a release stream to the parameter buffer manager and an APB
slave for control. This page lists what the chip needs to provide around it.

Clocks
------

==========  ==========  ================================================
clock       period      notes
==========  ==========  ================================================
``clk``     0.952 ns    core clock, same clock as the rasterizer, shading
                        and release interfaces
``pclk``    10 ns       APB clock, asynchronous to ``clk``
==========  ==========  ================================================

In scan shift both clocks run at 10 ns.

Interface timing
----------------

The block was closed with the following external budgets, counted from the
mean clock arrival at the block's registers. The rasterizer launches its
coverage unregistered from its last edge-function stage, so only 332 ps of the
cycle are left inside the block for ``rast_data``. ``rast_ready`` leaves a
flip-flop next to the west edge.

==============  ===============  ===============  ======================
interface       input delay      output delay     clock
==============  ===============  ===============  ======================
``rast_*``      620 ps           620 ps           ``clk``
``shd_*``       430 ps           430 ps           ``clk``
``rel_*``       380 ps           380 ps           ``clk``
``apb_*``       5 ns             5 ns             ``pclk``
``scan_*``      3 ns             3 ns             either, shift only
==============  ===============  ===============  ======================

Every port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a 4 fF load.

Resets
------

``rst_n`` and ``presetn`` are asynchronous to their clocks and are
synchronized inside the block. Each must be held low for at least 40 ns. The
two can be asserted in any order. A core reset discards the tile in flight,
so the rasterizer must restart the frame at a tile-start. ``rast_ready`` is
low while the core is in reset and in the first cycle after it.

Physical view
-------------

The block's supply pins are its M9 straps. Signal pins are on M4 and M5 along
the west (rasterizer), east (shading and release) and south (APB, clocks,
resets, scan) edges. M8 and M9 carry power only. No signal of the block uses
them.

The 18 ``fakeregfile_64x64`` macros have a typical timing view only. Timing
figures that rest on them are estimates.

Test
----

``scan_en`` must be 0 in functional mode. In shift mode all 16 chains
(``scan_in[15:0]`` to ``scan_out[15:0]``) shift on both clocks at 10 ns, and
the ``pclk`` flip-flops form a chain of their own. The scan flops of the kit
have only an inverted output, so a chain can invert the shifted data. The
stitching stage writes each chain's order and parity to its report.
