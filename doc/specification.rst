Othrys-HSR specification
========================

Othrys-HSR removes hidden surfaces for one core of a tile-based deferred GPU.
The rasterizer sends it each tile's primitives as 4x4-pixel blocks with
coverage. We keep the 32x32 depth/stencil tile on chip, test one block per
cycle, and write the tag of each passing pixel into a tag buffer. A primitive
that loses all its pixels is released to the parameter buffer as soon as its
last pixel is gone. When the tile closes, its surviving pixels go to shading,
one record per primitive and block, while the next tile is already being
tested into the other tag-buffer slot.

The block is closed flat as one level, ``othrys_hsr``, in ASAP7 at 1.05 GHz
(``clk`` = 0.952 ns at SS, 0.63 V, 100 C), with ``LANES`` = 8. The top takes
``LANES`` from the define ``HSR_LANES`` (8 when it is not set), because a
testbench cannot override a parameter. The first
synthesis at 16 lanes gave 69,637 cells, and 8 lanes came nearer the planned
50,000 (64,983 placed cells), so a block takes two cycles in the test stage
and the peak rate is one block every two cycles. Ports, records and registers are
given in the interface document (Othrys-HSR interface). This document
describes how the block is built.

Units
-----

===================  ==============================================================
unit                 job
===================  ==============================================================
input queue          input register at the pins, ``rast_ready`` flop, record decoder
                     and drop rules, header registers, per-lane offsets, slot claim
interpolation        block base depth in carry-save form, one add and clamp per lane
depth/stencil lanes  depth and stencil test, stencil operation, merged write data
depth store          eight depth macros, per-slot depth valid vectors, bypass
tag store            six tag macros (two slots of three), per-slot valid vectors,
                     bypass, old tags out
old-tag grouping     distinct overwritten tags of a block with pixel counts, by bank
decrement queue      decouples grouping from the counters, drives ``queue_stall``
reference counters   four banks, one read-modify-write a cycle each, forwarding
release              a 1,024-bit release-pending map per slot, ``rel_*`` port
flush                walks the closed slot's written blocks, ``shd_*`` port
registers            APB slave on ``pclk``, four-phase crossing, core registers
===================  ==============================================================

The core is split into ``hsr_front`` (input queue to depth write-back) and
``hsr_back`` (tags, counters, release, flush, registers). The front hands the
back one event per accepted record, in order, a fixed number of cycles after
acceptance (3 with 16 lanes, 4 with 8), so the back sees records with the
spacing at which they were accepted.

Pipeline
--------

A block record moves through a fixed pipeline that never stalls once it is
accepted. The only stall is at the port, through ``rast_ready``. With 16
lanes:

=====  =====================================================================
edge   work
=====  =====================================================================
E0     record accepted into the input register
E1     depth and tag macros register the read address (block index), base
       depth registered with its low five bits added and the rest as the
       XOR and AND of its carry-save sum and carry
E2     read data and per-lane depth registered
E3     test result, merged depth/stencil write data and tag write data
       registered, after the bypass mux
E4     depth, stencil and tag writes commit in the macros
=====  =====================================================================

The 7-cycle commit bound therefore has three cycles to spare. With 8 lanes,
as built, a block spends two cycles in the test stage (even pixels, then odd
pixels) and commits at E5, and ``rast_ready`` is low for one cycle after each
accepted block. An assertion in ``hsr_front`` checks that every block writes
the depth macros on that edge.

A block reads its index at E1, but the three blocks ahead of it may not have
written yet. The block at E4 writes on the same edge as our read (the macro
returns the old word), and the blocks at E3 and E2 write later. The compare
input therefore takes the newest of the three in-flight blocks with the same
index and the same slot, else the macro data. For example, blocks to index 9
at cycles 10 and 11 give the second block the first one's merged data from
the E3 register, not the stale macro word.

Lazy clear
~~~~~~~~~~

Neither memory is cleared at tile start. A 64-bit valid vector per slot for
depth, and one per slot for tags, make an untouched block read as the clear
values (depth and stencil from the tile-start record, all tags invalid). The
first write to a block in a tile writes every bit of its macro words, with the
clear values merged in for pixels that the block does not write, so nothing of
the previous tile survives. The stencil write mask and depth write enable are
folded into the merged data on that first write. The vectors are per slot
because the last blocks of one tile and the first of the next are in flight
together, and a late write of the old tile must not mark a block valid for
the new one.

Tag slots and counters
~~~~~~~~~~~~~~~~~~~~~~

A slot is claimed when its tile-start is accepted, so a tile-start in the
next cycle already sees the claim. A slot is free again only when the flush
has sent its last record and cleared its vector, every counter update of its
tile has been made, and its release-pending map is empty. A tile-start that
finds no free slot holds ``rast_ready`` low until one frees.

The counters count pixels. A primitive's own count builds up in a register
while its blocks pass, adding only tag-written pixels whose old tag is invalid
or differs from its own, and is written with a closed flag when the primitive
closes. That close write goes through the decrement queue in order, so a later
primitive's decrements always find it. Each overwritten pixel whose old tag is
valid and differs from the new one decrements the old primitive. A primitive
whose count is zero and closed is released once. Tags restart at 0 in every
tile and the close write initialises the entry, so the counters are never
cleared.

An update reads its word at one edge, its result is registered at the next,
and the macro is written at the one after. An update can therefore meet two
older updates of its bank that the macro does not hold yet, and the forward
select compares against both. Up to four primitives reach zero in one cycle, one
per bank, while the release port sends at most one a cycle. The release-pending maps
absorb such bursts. A dense map drains at one tag a cycle (2,048 releases of
two full maps take 2,048 cycles in the bench). A sparse map drains at about
one every two cycles, because the registered summary still shows a group
for one cycle after it has emptied, which costs an empty load.

Memories
--------

All 18 macros are ``fakeregfile_64x64`` (64 words of 64 bits, a write port
and a registered read port, bit write mask) behind ``hsr_sram_64x64``. The
kit's Verilog model has other ports than its Liberty and LEF views, so the
project keeps its own model for simulation.

=========  =========================================  ==========================================
macros     content                                    word
=========  =========================================  ==========================================
8 depth    macro m holds pixels 2m and 2m+1           2 x (24-bit depth, 8-bit stencil)
6 tag      slot 0 in three macros, slot 1 in three    16 x (valid, 10-bit tag), 176 of 192 bits
4 counter  bank = tag[1:0], address = tag[9:4]        4 x (11-bit count, closed flag, 4 spare)
=========  =========================================  ==========================================

The fakeregfile has a typical timing view only. Sign-off derates it by 10%,
and every figure that rests on it is an estimate.

Clocks and resets
-----------------

``clk`` (0.952 ns) and ``pclk`` (10 ns) are asynchronous. They meet only in
the register crossing: a request level from ``pclk`` to ``clk`` and an
acknowledge level back, each through a two-flop synchronizer (``hsr_sync``),
with address and data held stable behind the request. A reset returns its
side's level to 0 and never makes an edge of its own.

Each reset pin is sampled by a two-flop synchronizer in its own domain
(``hsr_reset_sync``) and then used as a synchronous reset, because the scan
flops of the library have no asynchronous reset. The core's reset state also
crosses to ``pclk``, and an APB access to a core register that meets it ends
with ``apb_pslverr`` and drops its request. Each side's synchronizers read 0
for two edges after that side's reset, so neither side acts on them before
then. After ``prst`` a core access waits two ``pclk`` edges (``pclk_settled``)
before it looks at the core's reset state and raises its request, and after
its own reset the core acts on a request only once it has seen the request
low.

The minimum reset length follows from the slower clock. A pulse on ``rst_n``
must be sampled by the core's own synchronizer (two ``clk`` periods) and must
hold the core in reset long enough for the ``pclk`` side to see the reset
state through its synchronizer (up to three ``pclk`` periods, 30 ns). We
require 40 ns, which leaves one ``pclk`` period to spare. ``presetn`` gets the
same 40 ns, which covers its own synchronizer and the core's view of the
dropped request.

Scan and clock gating
---------------------

Scan is full. Flip-flops are swapped to scan flops after the floorplan and
stitched by location into 16 chains after global placement. The ``pclk``
domain has its own chain. Clock gates (``hsr_clock_gate``, the kit's
integrated clock gate) sit on every pipeline stage's registers, enabled by
that stage's valid, and on the header and write-data registers. ``scan_en``
drives their test enable, so every gate is open while shifting.

Clock tree
----------

The clock tree is built after detailed placement in three steps.

First every clock gate that drives more than 16 registers is split into
clones of at most 16, grouped by place, with the enable and test enable
shared. A register more than 40 um from the centre of its group gets a
clone of its own, shared with other far registers within 40 um of it. On
run 12 the two ``tile_q[6]`` registers lay 96 um from the rest of their
gate's registers, and their long leaf wire gave both the slowest clock edge
(62.9 ps at TT) and most of the 107 ps ``clk`` spread at SS. On run 13 this
made 23 more clones. A gate sits ahead of its registers by the depth of its own subtree,
and its enable path loses exactly that time. On the first tree the queue and
header gates sat 150 ps to 200 ps into the tree while their registers sat at
340 ps, and their enables missed setup by up to 240 ps. A clone drives its
registers without a subtree of its own.

Then the register tree is built for ``clk`` and ``pclk`` from BUFx4, BUFx8
and BUFx12 cells, with the wire estimate set to M5 (about 19 ohm/um rather
than the platform's 51). The register files are disconnected while the tree
is built. The tree builder leaves many clones' registers up to 80 ps ahead
of the ungated registers, and paths into them often start at an ungated
valid flop, so BUFx4 delay buffers go in front of each clone whose
registers are early, until they meet the ungated registers' mean. On run 11
that took 136 buffers and left a ``clk`` spread of 35 ps at SS.

Last, the register files get a branch of their own: a root buffer by the
``clk`` pin, one buffer in the middle of each macro row and one at each
macro's clock pins. The two clock pins of a macro load 50 fF, so every
stage is a BUFx12. The lead of a macro is the mean clock arrival of the
flops that drive its inputs less its own. Delay buffers go in front of the
root until the macro of least lead is within 70 ps, and then BUFx2 delay
buffers go in front of each other macro's leaf until its lead is within
10 ps of that first figure. On run 12 a single offset against the mean of
all flops left the macros' own leads between 24 and 80 ps at SS. On run 13
the branch came out at 57.6 ps to 74.1 ps at placement (29 leaf delay
buffers). The register file needs 50 ps of hold on every input, and this
lead covers it, so the roughly 2,500 macro inputs need no hold buffers. The
read data gains the same time, and the write side loses it on paths that
are short. Built from buffers, the lead shrinks with the buffers' delay at
the fast corner, by about 21 ps on run 12, so 60 ps at SS leaves about
40 ps at FF. The project's clock check measures it at each corner on
extracted wires and asks for 30 ps to 100 ps at SS and at least 15 ps at
FF.

The routed design's last few picoseconds are trimmed without a wire
changed (``flow/clock_vt.tcl``, in the ``vt_swap`` stage after the routed
ECO), on the extraction, by SLVT swaps: an SLVT buffer has its LVT twin's
outline and pins. At SS, while the ``clk`` spread is over 78 ps, every LVT
buffer above the latest register is tried and the one that narrows the
spread most is kept. Then each register file under 33 ps of lead at SS,
and in a second session each under 18 ps at FF, takes SLVT on the buffers
above it from its leaf up, its own first and then the row and root
buffers that it shares; a swap that takes any file over 97 ps of lead or
leaves a setup or hold miss at the corner is undone. On run 25 four
buffers of the shared levels took the spread from 110.4 to 76.0 ps, and
thirteen more brought the leads to 44.7 ps to 72.2 ps at SS and 17.4 ps
to 38.5 ps at FF.

The scan chains are stitched by place after global placement, before any
clock arrival is known. Right after the tree each chain is put in order
again from late to early clock arrival at FF, in bins of 10 ps, and each bin
runs up and down the chain's strip as before, so that a link is never
launched more than about 10 ps ahead of the flop that captures it. The
chains keep their flops and lengths, and the last flop stays last.

Hold is repaired after the tree at SS and FF together, in the functional
mode and then in the shift mode, where ``scan_en`` is free. In shift mode
the repair leaves a few ``scan_en`` loads of late registers short, and each
gets an HB4 delay cell at its pin. Most hold
endpoints are the scan chains' SI pins, whose neighbour drives them through
a short wire. HB delay cells are allowed for hold only, since one of them
replaces two or three buffers on such a link.

The hold-cell budget follows from these links. On run 24 the two hold
repairs left 5,537 HB4 cells, 7.6% of the 72,469 cells. Of them 4,657
lead only to SI pins, so about 38% of the 12,183 scan links need one, and
about 880 lead within three cells to functional D pins or register-file
inputs. We therefore budget about 5,500 hold cells. A run that needs
markedly more (run 12 had 6,050 before the chains were reordered after
the tree) points to a change in the tree or the chain order, and is read
before it is routed.

A register placed far from the rest of its leaf net loads the leaf with a
long wire, and every sink of that net gets a slow edge. On run 11 the two
``tile_q[6]`` registers lay 96 um from their leaf buffer and saw 69.9 ps
at TT, against 60 ps. Since run 12 every register sink more than 80 um from
its driver gets a BUFx12 half-way (stage ``5_4_clock_split``), which on the
same placement are these two.

Floorplan
---------

The core is a 1.6:1 rectangle, long west to east in the direction of the
data, sized for 53% utilization (standard cells, with the scan flops' extra
area, and macros over the core area). The plan's first estimate of 4,800 um2
of cells gave about 165 um by 103 um. At the RTL freeze synthesis gave
8,497 um2 of cells, and the scan swap adds about 890 um2. With the 18
macros (4,213 um2) that needs about 25,650 um2 of core at 53%, which at
1.6:1 on the row and site grid is 203.04 um by 126.90 um (470 rows of 3,760
sites). The die adds 1.08 um all round, 205.20 um by 129.06 um or
26,483 um2, and the die-area goal of 26,500 um2 holds it. The outline is
now pinned in the floorplan script rather than derived from the
synthesized area, so that a later RTL change cannot move it. Run 13's
synthesis starts at 52.8% in it. Run 24, the signed-off build (RTL of
aa4deb4), starts at 52.6% and is at 53.7% after detailed placement.

The macros (8.36 um by 28 um each) stand in two rows of back-to-back pairs,
one along the north edge and one along the south. Each is placed R0 or MY so
that its pin edge (M4, on the macro's west side) faces its own logic. Facing
pin edges of neighbouring pairs share a 15 um channel that holds the logic of
both. A row is about 75 um of macros and four channels of 15 um, 135 um in
all. In the larger core that leaves about 35 um at each end for the input
strip and the output logic.

.. code-block:: none

   north  [D0|D1]   [D2|D3]   [T0|T1] [T2]   [C0|C1]
          in   interp   lanes 0-15   tag write   grouping   counters
   west   queue         bypass       flush       queue      release    east
          [D4|D5]   [D6|D7]   [T3|T4] [T5]   [C2|C3]   APB
   south   (APB, clk, pclk, resets and scan pins between the macro pairs)

Rasterizer pins are on the west edge, in the order of the lanes that use
each coverage bit. Shading and release pins are on the east edge. APB,
clocks, resets and scan are on the south edge.

Power grid
----------

The grid has M1 rails, M2 followpins, M5 and M6 straps, a macro grid of M5
over the fakeregfile M4 supply pins, and an M8/M9 mesh whose M9 straps are the
block's supply pins. pdngen cannot stack vias from M6 to M9 past the M8
straps, so an M7 strap (0.544 um) lies under each M9 strap, which takes about
10% of the M7 tracks. Signals route on M2 to M7. Static IR drop must stay
within 3% per rail. Sign-off takes each macro's power from its Liberty view at
the workload's activity: 1.345 pJ on every edge of each of its two clock pins,
so about 5.8 mW for a macro accessed every cycle and up to 104 mW for all 18.
That is more than the 1.5 mW a macro of the requirements, so the grid is sized
for it and a pass at that power meets the requirement.

Timing budgets
--------------

At SS the period is 952 ps. With 30 ps uncertainty and 5% derate about 880 ps
is usable.

==========================  =====================================================
path                        budget
==========================  =====================================================
rasterizer inputs           arrive at 620 ps, about 270 ps left for a buffer,
                            up to 20 um of wire and setup at the input register
``rast_ready``              leaves a flop near the west edge, 300 ps to the pin
SRAM read                   218 ps typical, 240 ps derated, then wire and bypass
counter loop                one-hot select of two forwarded entries and the four
                            fields of the macro word, 11-bit subtract, zero
                            detect and write-back register, about 650 ps
interpolation               7 to 2 carry-save, 5-bit add and XOR and AND of the
                            upper bits in E0 to E1, per lane the rest of a
                            carry-save level, a 29-bit carry-propagate add from
                            bit 5 and the clamp in E1 to E2
==========================  =====================================================

The macros are clocked about 60 ps ahead of the flops that drive them at SS,
to cover their 50 ps hold on every input. The offset shrinks to about 33 ps at
FF, where a hold buffer per macro input may still be needed.

The interpolation adders and the counter loop keep at least 60 ps of setup
margin in the frozen design, because the kit update bans the full adders and
adds 8 to 12% of wire capacitance.

On run 15's extraction the interpolation keeps 29.4 ps and the counter
loop 123.8 ps, so the interpolation is short of this margin. The flow's ABC
script maps for the slowest path of the whole design and recovers area on
every faster one, so the lane add came out as a carry chain of 22 levels.
Commits a2a7bb2 and 211c770 rebuilt both adds as Kogge-Stone trees whose
level nets are kept; run 16 took them to global route only, where the
estimated margins were 97.2 ps and 208.6 ps. They were taken out again
(the RTL is run 15's, aa4deb4's), because a new layout needs a frozen build
of about six hours and two full-reroute ECOs before release, while run 15
is routed. The kit-update ECO on run 15 shows what the short margin costs.
On run 22, and on run 24, the clean-checkout build that repeats it and is
signed off, the interpolation keeps 28.9 ps
and the counter loop 125.5 ps. Every logic cell of the worst
interpolation path is SLVT already, so no Vt swap can give the rest of
the margin; it stays a listed miss. What the short margin costs shows in
run 23, the kit-update ECO on run 22, and in run 24's ECO, which repeats
it byte for byte: with the new wire capacitance and
the majority gates replaced, the interpolation keeps 12.3 ps (the block's
worst path, setup met) and the counter loop 96.9 ps.

Repair margins
~~~~~~~~~~~~~~

The flow repairs on estimated wires, and sign-off times extracted ones. On
run 12 the global-route estimate gave -16.7 ps where extraction gave
-55.1 ps. Fitted over run 12's 41,559 routed nets, the platform's layer
capacitance is within 6% on M2 to M6 but 30% low on M7, so the estimates
after global routing take the fitted values. With them, the 2,140 endpoints
within 100 ps read on average 17.8 ps below the estimate at extraction
(sigma 13.0 ps), and the worst of the endpoints that failed at sign-off was
35.6 ps optimistic. The margins are therefore:

=====================  =========  =========  ==========================
stage                  setup      hold       slew and capacitance
=====================  =========  =========  ==========================
placement              none       none       20%
clock tree             30 ps      10 ps      20%
global route (twice)   40 ps      10 ps      20%
routed ECO             20 ps      3 ps       20% (extracted wires)
Vt trims               --         0 ps       10 ps under the limit
=====================  =========  =========  ==========================

The routed ECO works on extracted parasitics, so its margins cover only
the change that its own rerouting makes. Run 17's routed ECO repaired
without a slew margin and left 32 pins over the limit at SS; with 20%,
and with every net whose extracted load slew is over 256 ps split, runs 22
and 24 left none. The Vt trims after it (``flow/vt_swap.tcl``) swap the driver
of any pin over 310 ps to SLVT, and undo a swap that leaves a hold miss on
its output; on run 22 no pin was over.

Run 15 left its last global-route repair at -15.3 ps, and extraction gave
-37.9 ps on the same path (22.6 ps optimistic, inside the spread above).
Extraction also found 118 pins over the slew limit, most of them loads of
the release map's flop outputs, although every repair before routing kept
a 20% slew margin. Both were left to the routed ECO, whose router did not
converge on run 15.
