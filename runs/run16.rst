Run 16: the Kogge-Stone adds to global route
============================================

Run 16 took commit 59efc78 (the RTL of a2a7bb2 and 211c770, whose lane add
and counter-loop subtract are kept Kogge-Stone trees) from an empty build
folder through the fill, on eight threads, beside run 15's routed ECO. Its
flow is run 15's, so it shows what the two RTL changes do to placement and
global route. It was not routed, because the machine could not hold its
detailed route beside run 15's.

.. code-block:: none

   cell_count: 61896 cells (61896 unplaced), 8440.9 um2, 12183 flops, 70 clock gates, 4876 buffers, 0 taps, 18 macros
   4_5_detail_place: worst slack -0.0 ps, tns -0.1 ps, 2 failing endpoints
   5_2_cts_repair: worst slack 0.7 ps, tns 0.0 ps, 0 failing endpoints
   6_1_global_route: worst slack -17.5 ps, tns -453.8 ps, 97 failing endpoints
   6_1_route_repair_before: worst slack -12.3 ps, tns -659.4 ps, 120 failing endpoints
   6_1_route_repair: worst slack -20.9 ps, tns -814.5 ps, 127 failing endpoints
   Total cells:                   72374

Global route has no overflow (M2 at 60.6%, M3 at 48.3%). Synthesis through
the fill took 89 minutes, sharing the machine.

Kit-update margin
-----------------

The two groups of ``scripts/group_slack.tcl``, timed at SS on the database
of the second global-route repair with the flow's fitted layer RC and
placement estimates (the same script on both runs, not a sign-off figure):

=================  ==============  ==============
group              run 15          run 16
=================  ==============  ==============
interpolation      23.9 ps         97.2 ps
counter loop       131.5 ps        208.6 ps
design WNS         23.9 ps         -10.7 ps
=================  ==============  ==============

Both groups now keep more than the 60 ps asked at this stage. Run 15's
extraction gave 29.4 ps for the interpolation, 5.5 ps above its estimate
here.

Worst path
----------

The worst path after the routed repair is a new one, from
``u_front.stage_valid[3]`` into the depth store's write data
(``stored_word[35]``), through a chain of five MAJ cells. The clock tree
reaches the launching flop at 384.1 ps and the capturing one at 282.9 ps,
so 101 ps of skew works against it. The launching flop hangs on the tree
that the builder made for the ungated registers (``clk_regs``, behind three
of its ``delaybuf`` cells), and the capturing flop behind a clone of the
depth store's clock gate (``u_stored_gate.u_icg_clone4``) on the builder's
``clk`` tree. The tree stage delays a gate clone whose registers run early
against the ungated registers' mean, one 22 ps step from 16 ps on, and
gave this clone none.

On placement estimates the capturing register's clock came 16 ps ahead of
the launching one from the tree stage through the far-sink split, and
46 ps ahead after the second global-route repair:

=====================  ============  ===========  ============
database               stage_valid   stored_word  clone4 CLK
=====================  ============  ===========  ============
5_1_cts                363.6 ps      347.3 ps     272.9 ps
5_4_clock_split        363.6 ps      347.3 ps     272.9 ps
6_1_route_repair       363.8 ps      317.5 ps     243.0 ps
=====================  ============  ===========  ============

The global-route stage's ``repair_timing`` had swapped five buffers of the
``clk`` tree above the clone (``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``,
``clkbuf_2_1_0_clk``, ``clkbuf_4_4_0_clk``, ``clkbuf_leaf_38_clk``) from
LVT to SLVT. Run 15's routed database has no SLVT cell in its tree. The
rest of the 101 ps comes from the global-route estimate of the clock nets.
``flow/corners.tcl`` now marks every cell that drives a clock net
do-not-touch when a stage after the tree loads its database. On run 16's
far-sink split database, 3,417 cells were marked, and a setup repair there
changed 794 cells and none of them.

Not done
--------

Run 16 has no detailed route, ECO or sign-off run. The next run restarts
at the scan reorder, the first stage that reads ``flow/corners.tcl``.
