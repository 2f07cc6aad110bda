Kit-update ECO trial on run 15
==============================

What ran
--------

The kit-update ECO's first stages on run 15's final files as written from
its detailed-route database (``6_final`` of ``flow/final.tcl`` on
``6_3_detail_route.odb``, the database that run 15's sign-off run judged),
with the scripts of commit 0004200 (the second trial below: 4fae249, the third 65f42be), on
one thread beside the routed ECO of run 15:

* ``make eco-before FROZEN_BUILD=... ECO_BUILD=... ECO_CORES=1``: the kit
  update from the installed kit, the frozen layout extracted with the
  updated rules, and its slack on the old and the new extraction
  (41 minutes, 4.7 GB).
* ``eco/eco_route.tcl`` with ``ECO_TRIAL=1``: replacement, repair in both
  modes, and a stop before any route (22 minutes, 2.7 GB). ``ECO_TRIAL``
  is new in this commit, for judging the replacement and the repair
  before a route of four hours.

Nothing was routed, so the slack after replacement and repair is on
placement estimates only.

Banned instances
----------------

The kit update bans 105 cell names (210 Liberty cells loaded, in both
libraries that hold them) and leaves 378 kit cells allowed. Run 15 holds
657 banned instances, all majority cells, and no full adder, half adder
or xp33 cell (synthesis runs with an empty adder map):

================  =====
master            count
================  =====
MAJx2 (L)         566
MAJx2 (SL)        91
================  =====

By the unit that each feeds within twelve logic levels: interpolation
230, decrement queue 150, input queue 131, pass halves 62, counter banks
36, depth store 17, tag group 6, release map 3, none 22. They were
replaced by 1,971 cells (NAND2, OAI21 and NAND2 for each), and no banned
instance was left.

Slack
-----

SS setup in func mode, worst slack (failing endpoints); interpolation and
counter are the ECO report's groups (``eco/figures.tcl``: every path into
``u_front.u_interp`` registers, and into the counter banks' registers),
not ``scripts/group_slack.tcl``'s counter loop alone:

========================================  ==============  =============  =======  =========
step                                      SS setup ps     interpolation  counter  FF hold
========================================  ==============  =============  =======  =========
frozen, old RC, extracted                 -37.9 (1)       29.4           87.8     +3.0
frozen, new RC, extracted                 -82.8 (1)       16.3           70.5     +1.7
frozen, new RC, placement estimate        +7.5            7.5            125.8    +9.1
replaced, new RC, placement estimate      -22.7 (9)       7.4            90.1     +9.1
func setup repaired, estimate             +10.4           10.4           90.1     +9.1
func and shift repaired, estimate         +10.4           10.4           90.1     +9.3
========================================  ==============  =============  =======  =========

Shift mode stays far from its bound: +399.9 ps at SS on the new
extraction, +425.6 ps on estimates after the replacement.

The updated wire capacitance costs the frozen layout 44.9 ps at its worst
endpoint (run 15's one miss, ``pending[487]`` to ``status_q[3]``) and
13.1 ps on the interpolation. The replacement costs 30.2 ps on estimates,
and the repair wins it back to +10.4 ps, short of its own 20 ps margin.

Weakness found
--------------

The placement estimate reads the frozen layout's worst endpoint 90.3 ps
better than the extraction (+7.5 ps against -82.8 ps with the same RC),
so an ECO that repairs on placement estimates does not see the path that
fails. The frozen flow's own ECO (``flow/eco.tcl``) repairs on extracted
parasitics for that reason. The kit-update ECO does not yet, and on this
trial its route would start with the worst endpoint still failing.

Second trial: repair on extraction first
----------------------------------------

``eco/eco_route.tcl`` now reads the frozen layout's new-rule extraction
(``frozen_kit.spef``, which ``eco-before`` writes) for the three corners,
and runs ``repair_design`` (with ``scan_en`` free) and ``repair_timing
-setup`` on it before the placement estimate, the replacement and the
rest. Its first try stopped in ``repair_design``:

.. code-block:: none

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_back.g_slot_tile\[1\].u_tile_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net5684

``flow/corners.tcl`` had marked every cell that drives a clock net
do-not-touch (cfcf1f6), the clock gates too, and a do-not-touch gate's
enable pin blocks buffering of the data net that it loads. Clock gates are
now left free: every ICG master is on the don't-use list, so no repair
swaps them. With that, on one thread (30 minutes, 3.6 GB):

========================================  ==============  =============  =======  =========
step                                      SS setup ps     interpolation  counter  FF hold
========================================  ==============  =============  =======  =========
frozen, new RC, extracted                 -82.8 (1)       16.3           70.5     +1.7
repaired on that extraction               +13.3           13.3           70.5     -13.5 (2)
same, placement estimate                  +10.0           10.0           125.8    -3.7 (2)
replaced, placement estimate              -22.7 (9)       9.9            90.1     -3.7 (2)
func setup repaired, estimate             +10.4           10.4           90.1     -3.7 (2)
func and shift repaired, estimate         +10.4           10.4           90.1     +9.3
========================================  ==============  =============  =======  =========

The repair on extraction inserted 32 buffers on 44 slew nets and 4 on
setup paths, and resized 6 cells (2 upsizes, 4 Vt swaps); its two FF
hold misses are repaired by the shift and func hold steps. The 90 ps gap
between estimate and extraction at the worst endpoint is thus closed
before the replacement. The adders that the replacement slows are judged
on estimates only, and the route and the new extraction after it are
still to come: the interpolation's 10.4 ps on estimates is the figure
that the 60 ps margin was meant to protect.

Third trial: with the slew margin
---------------------------------

With the 20% slew and capacitance margin on every ``repair_design`` (as
the stages before the ECO keep; run 17's sign-off run found 32 slew pins
that the frozen ECO's repair without it left), same trial mode, one
thread, 28 minutes: the repair on extraction found 153 slew nets and
inserted 142 buffers (against 32 on 44 without the margin), plus 3 setup
buffers and 6 resized cells, and reached +13.3 ps at SS as before. After
the replacement the repair inserted 2 + 18 buffers and resized 46 cells
(39 Vt swaps), and the shift-mode hold repair 3 hold buffers. The end
figures on estimates equal the second trial's: SS setup +10.4 ps,
interpolation 10.4 ps, counter group 90.1 ps, FF hold +3.3 ps (second
trial +9.3 ps), shift setup +425.6 ps.

