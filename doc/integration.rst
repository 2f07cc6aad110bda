Othrys-HSR integration
======================

Othrys-HSR is one hard block per GPU core. It sits between the rasterizer and
shading, with a release stream to the parameter buffer manager and an APB
slave for control. The block is 205.20 um by 129.06 um, holds the 18
``fakeregfile_64x64`` register files and about 73,000 standard cells, and
runs ``clk`` at 0.952 ns at SS. Ports, records and registers are in the
interface document (Othrys-HSR interface).

The frozen design's measured figures here are from run 25
(``runs/run25.rst``), the layout of the current RTL (commit a0de80c) from
a clean checkout. Its sign-off run ends ``SIGNOFF PASS`` (27 checks;
``lock`` does not apply in the clone), with setup met at every corner in
both modes (+34.1 ps at SS), hold met (+2.9 ps at FF) and no pin over
Liberty's 320 ps slew (worst 0.302 ns). The project's clock check passes
at SS, TT and FF. What stays open is listed in ``signoff/pending``: the
interpolation's margin for the kit update (55.5 ps against 60 ps).

The kit-update ECO's figures here are still run 24's (``runs/run24.rst``,
byte for byte run 23's), on release 1.0's RTL (aa4deb4), until run 25's
ECO is signed off. That build is the same block with every MAJ, FA, HA and xp33
cell replaced, repaired with the kit update's wire capacitance (12% more
on M1 to M3, 8% on M4 to M7) and routed again where its pins changed.
Its sign-off run, on the updated extraction rules, also ends ``SIGNOFF
PASS`` (29 checks): setup +12.3 ps at SS, hold +2.2 ps at FF, no pin over
320 ps (worst 0.265 ns), and the ports, pins, pin order, outline and
macro placement of the frozen design kept. A chip on the updated kit
takes the ECO's views; their ports, pins and supply straps are the
frozen design's.

Views
-----

``make final`` and ``make views`` write the views into the build folder
(``build/othrys_hsr``), and ``make views`` writes the same set for the
kit-update ECO's build (``build/othrys_hsr_eco``). None of them is
committed.

==================  ================================  ==============================================
view                file                              how it is made
==================  ================================  ==============================================
layout              ``6_final.gds``                   KLayout streams the final DEF with the kit's
                                                      LVT and SLVT cell layouts
abstract            ``6_final.lef``                   OpenROAD ``write_abstract_lef`` on the final
                                                      database
netlist             ``6_final.v``,                    OpenROAD ``write_verilog``, flat, without and
                    ``6_final_pg.v``                  with the supply connections
parasitics          ``views/othrys_hsr_SS.spef``      OpenRCX on the final database, one extraction
                    (and ``_TT``, ``_FF``)            under each corner's name
timing, SS/TT/FF    ``views/othrys_hsr_SS.lib``       OpenROAD ``write_timing_model`` on the final
                    (and ``_TT``, ``_FF``)            database and its SPEF, one session a corner
constraints         ``views/othrys_hsr_func.sdc``,    OpenROAD ``write_sdc``, one session a mode
                    ``views/othrys_hsr_shift.sdc``
==================  ================================  ==============================================

The layout has empty cells where the register files stand, because the kit
has no layout for ``fakeregfile_64x64``. The chip must merge the register
file's own layout there.

The abstract gives the block's own shapes on M1 to M9 as obstructions, not
a full blockage of each layer, with the signal pins and the two supply
pins.

The kit installs one set of extraction rules, so the three SPEF files are
the same extraction. The ECO's build extracts with its updated rules, which
raise the wire capacitance by 12% on M1 to M3 and by 8% on M4 to M7.

The Liberty views are written with the functional constraints, so
``scan_en`` is held at 0 and shift-mode timing is not in them. They hold
setup and hold checks at the inputs, clock-to-output arcs at the outputs
and the insertion delay of both clocks, but no power data and no
``pg_pin`` groups. They are written without the ports' driving cell,
because ``write_timing_model`` would add the driver's delay to every arc
and the chip adds its own. Their corners are those of the kit's Liberty
files:

=======  =======  ===========
corner   supply   temperature
=======  =======  ===========
SS       0.63 V   100 C
TT       0.70 V   25 C
FF       0.77 V   0 C
=======  =======  ===========

The written SDC of each mode refers each port budget to a register clock
pin inside the block (``-reference_pin``), so it serves for timing the block
on its own netlist. The project's source constraints take the mean clock
arrival from the sign-off command's Tcl helpers, so they are not handed
over. In the shift SDC both clocks run at 10 ns and ``scan_en`` is timed
with 3 ns of input delay on both clocks.

Supplies
--------

The block has one supply domain. Its supply pins are straps on M9, which
run north to south over the whole core:

=====  ======  ======  ==========  =========  ==============================
pin    use     layer   straps      width      place
=====  ======  ======  ==========  =========  ==============================
VDD    power   M9      19          1.6 um     10.8 um pitch, first at
                                              x = 5.48 um
VSS    ground  M9      19          1.6 um     10.8 um pitch, first at
                                              x = 2.28 um
=====  ======  ======  ==========  =========  ==============================

Each strap runs from y = 1.071 um to y = 127.989 um. M8 and M9 carry only
power inside the block, and its signals route on M2 to M7. The chip's grid
must land on every strap. Static IR drop inside the block was 1.11%
(7.8 mV) on VDD and 1.14% (8.0 mV) on VSS on the bench's workload at
125.9 mW, of which 104.3 mW is the register files' Liberty power (run 25).
That is about 5.8 mW a register file, where the requirements budget
1.5 mW for each; the grid was judged at the higher figure, so the drop at
1.5 mW a register file is lower than the one given.

Signal pins
-----------

============================  =====  ======  ==========
pins                          edge   layer   count
============================  =====  ======  ==========
``rast_*``                    west   M4      146
``shd_*``, ``rel_*``          east   M4      60
APB, clocks, resets, scan     south  M5      118
============================  =====  ======  ==========

Clocks
------

``clk`` and ``pclk`` are asynchronous. They meet only in the APB crossing,
which has its own two-flop synchronizers.

==========  ==========  =====================================================
clock       period      notes
==========  ==========  =====================================================
``clk``     0.952 ns    core clock, same clock as the rasterizer, shading
                        and release interfaces
``pclk``    10 ns       APB clock
==========  ==========  =====================================================

In scan shift both clocks run at 10 ns. The block was closed with 30 ps of
setup and 8 ps of hold uncertainty on both clocks, so the chip's jitter and
skew at the clock pins must fit in those.

The chip must balance its clock tree against the block's insertion delay.
The project's clock check measured these mean insertion delays (late
latency) from the clock pins to the registers:

=========  =========  =========  =========
clock      SS         TT         FF
=========  =========  =========  =========
``clk``    343.7 ps   254.0 ps   203.6 ps
``pclk``   163.1 ps   118.5 ps   93.1 ps
=========  =========  =========  =========

These are run 25's, on the one extraction of the kit's rules. The spread of
``clk`` between its earliest and latest register is 76.0 ps at SS, 65.3 ps
at TT and 60.2 ps at FF. On the ECO's build of release 1.0's RTL (run 23,
updated rules) the
mean insertion delays are 352.2, 258.3 and 205.1 ps for ``clk`` and
167.8, 121.7 and 95.4 ps for ``pclk`` at SS, TT and FF, and the spread of
``clk`` is 77.8, 60.1 and 49.8 ps.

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
low while the core is in reset and in the first cycle after it. The reset
pins are timed only to the first stage of their synchronizers, within one
core period.

Scan
----

``scan_en`` must be 0 in functional mode. In shift mode it is 1, both
clocks run at 10 ns and every clock gate is open. The flops form 16 chains
from ``scan_in[N]`` to ``scan_out[N]``:

=========  ========  ===============================
chains     clock     flops
=========  ========  ===============================
0 to 14    ``clk``   806 or 807 each, 12,095 in all
15         ``pclk``  88
=========  ========  ===============================

The chains are stitched by place after global placement
(``flow/scan_stitch.tcl``) and ordered again after the clock tree
(``flow/scan_order.tcl``), so that neighbours in a chain share a clock
leaf. The order stage writes each chain's flops in order, from ``scan_in``
to ``scan_out``, to ``reports/scan_chains_ordered.txt``. The scan flops of the kit have only an
inverted output, so a chain of odd length inverts the shifted pattern. A
flop that samples the other clock or a reset pin never ends a chain.

``scripts/scan_shift.sh`` shifted a pattern through all 16 chains of the
final netlist and found each of the right length and polarity, and the
chains of a stopped clock held their data. That run is two-state and has
no delays (run 25: 115 s, pass). In shift-mode timing ``scan_en`` is timed
against each domain's own 10 ns clock, and its network is buffered by the
flow's repair with its case analysis lifted. On run 25 shift setup is met
by 430.1 ps at SS, 582.5 ps at TT and 662.1 ps at FF, and shift hold at
every corner (+2.9 ps at FF), with no SE pin over Liberty's 320 ps slew.

Register file model
-------------------

``fakeregfile_64x64`` has a Liberty view at the typical corner only
(0.7 V, 25 C), and every corner reads that one view. The SDC derates the
register file's own delay arcs by 10% (0.90 early, 1.10 late) where the
characterized cells get 5%. Its setup and hold checks are taken as the
typical view gives them. These figures rest on that model, so they are
estimates:

* the read data's clock-to-output and the setup and hold checks of the
  register file's inputs in all three Liberty views, and every block path
  that starts or ends at a register file (the counter loop, the depth and
  tag reads and the write ports)
* the register files' clock lead over their flops, which covers their
  50 ps input hold. The project's clock check found it 44.7 ps to 72.2 ps
  at SS and 17.4 ps to 38.5 ps at FF on run 25, within the 30 ps and
  15 ps asked.
* the power on the workload (104.3 mW of the 125.9 mW) and the IR drop
  computed from it

The FF view therefore has typical register file arcs with a 10% derate,
not a fast characterization. A register file with views at every corner
would replace the model and the doubled derate, and the block's timing
would have to be run again.
