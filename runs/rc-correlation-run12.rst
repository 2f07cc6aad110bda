RC correlation on run 12
========================

At global route, run 12 (commit 99d3832) estimated the worst func setup
slack at SS as -16.7 ps. The sign-off run on the routed design, with
parasitics extracted by OpenRCX from the platform's pattern rules, gave
-55.1 ps. We compared the flow's estimate with that extraction on run 12's
routed database (``6_3_detail_route.odb``, which the stopped ECO stage left
unchanged as the final database) to find out where the 38.4 ps go.

The figures below come from ``scripts/rc_correlation.tcl`` and its helper
``scripts/rc_correlation.py``, run on the flow scripts of commit 99d3832.
The session loads the design as the stages after the clock tree do (SS
libraries, the platform's layer RC, clock wires at M5), takes each net's
routed length per layer and its vias from the database wires, runs global
route with the layers and adjustments of the global-route stage, and
estimates parasitics from it. It then reads the extracted SPEF of the final
stage. Both ends reproduce the run's figures:

.. code-block:: none

   global_route: worst -16.7 ps, tns -239.0 ps, failing 46
   extracted: worst -55.1 ps, tns -263.1 ps, failing 26

The global-route stage of run 12 reported -16.7 ps, -242.6 ps and 49
endpoints, on the same placement before fill was inserted.

Layer RC
--------

The capacitance per layer was fitted by least squares over the 41,559 nets
with at least 1 um of routed wire, from the extracted net cap (ground plus
coupling, pin caps excluded) against routed length per layer. The fit with
length terms only has R² 0.982 and an rms error of 0.57 fF per net. The
one-layer column is the extracted cap over the layer value times length,
summed over nets with at least 5 um of wire and 90% of it on that layer.
Resistance was fitted the same way from the summed net resistance, after
the vias were taken off at the platform's values (17.2, 11.8 and 8.2 ohm).

=====  ==========  ========  ========  =====  ===========  ========  ========  =====
Layer  Routed um   C setRC   C fit     Ratio  One layer    R setRC   R fit     Ratio
                   fF/um     fF/um            nets, ratio  ohm/um    ohm/um
=====  ==========  ========  ========  =====  ===========  ========  ========  =====
M2     71,172      0.1845    0.1730    0.94   41, 0.82     46.2      31.4      0.68
M3     144,269     0.1540    0.1500    0.97   626, 0.95    36.3      32.1      0.88
M4     151,922     0.1894    0.1980    1.05   932, 0.99    20.3      18.4      0.91
M5     96,305      0.1716    0.1741    1.01   436, 1.02    19.3      19.1      0.99
M6     63,545      0.1761    0.1808    1.03   264, 1.06    11.9      12.0      1.01
M7     20,773      0.1470    0.1914    1.30   86, 1.28     12.5      12.6      1.00
=====  ==========  ========  ========  =====  ===========  ========  ========  =====

Summed over the same nets, the platform's values times routed length give
94.9 pF against 95.5 pF extracted, and a summed net resistance 8% above
the extracted one. So the layer values are right on average. The
exceptions are M7, whose capacitance is 28% to 30% low, and the resistance
of M2 to M4, which is 10% to 47% high. With vias as free terms the fitted via resistance comes out 2%
to 5% above the platform's. When vias and pin count are added as cap terms
the M2 and M3 values drop to 0.80 and 0.85 of the platform's, with 0.027 fF
per via, but the pin term turns negative (-0.058 fF), so we did not use
that split.

Global route against the detailed route
---------------------------------------

The estimate from global route is pessimistic in total. Over all 73,650
nets it gives 110.9 pF where extraction gives 98.2 pF, and almost all of the
excess is on short nets, whose pins share a few routing cells:

===============  ======  ===========  =========  ============  =====
Nets             Count   Routed um    Extracted  Global route  Ratio
                                      pF         pF
===============  ======  ===========  =========  ============  =====
signal < 1 um    31,904  15,693       2.67       6.66          0.40
signal 1-5 um    23,176  52,931       8.78       12.46         0.70
signal 5-20 um   8,582   84,395       14.51      16.32         0.89
signal 20-50 um  3,499   114,844      20.32      21.65         0.94
signal > 50 um   3,054   248,326      44.17      44.39         0.99
clock            3,435   47,609       7.72       9.45          0.82
===============  ======  ===========  =========  ============  =====

Over the 2,140 endpoints within 100 ps at extraction, the estimate's slack
is on average 17.8 ps below the extracted slack, with a standard deviation
of 13.0 ps. The worst endpoints at sign-off are the ones in the optimistic
tail, because setup repair at global route fixed every path that the
estimate showed short. Of the 26 endpoints that fail at extraction, 25
passed at global route.

Worst paths
-----------

Slack in ps at SS. Fitted C is the global-route estimate with the fitted
capacitance of the table and the platform's resistance, fitted RC uses both
fitted values.

=================================  ============  ========  ==========  =========
Endpoint                           Global route  Fitted C  Fitted RC   Extracted
=================================  ============  ========  ==========  =========
u_back.u_apb_regs.read_hold[3]     -16.7         -55.3     -54.7       -55.1
u_back.slot_busy[0]                16.8          -12.6     -11.8       -36.0
u_back.u_queue.head[179]           12.2          12.9      33.5        -18.9
worst slack                        -16.7         -55.3     -54.7       -55.1
total negative slack               -239.0        -274.4    -129.9      -263.1
failing endpoints                  46            44        15          26
=================================  ============  ========  ==========  =========

On ``read_hold[3]`` the data path is 867.1 ps in the estimate and 910.4 ps
extracted. In the estimate the clock reaches the launch flop 30.4 ps later
and the capture flop 25.4 ps later, which makes it 5 ps more pessimistic
and leaves 38.4 ps in all. Most of the data path difference comes from
three nets on M6 and M7, whose global routes are as long as the detailed
routes:

.. code-block:: none

   net       routed um M2/M3/M4/M5/M6/M7   extracted  setRC x routed  global route
   _033357_  0.0/2.0/3.4/21.8/18.3/55.2    20.88 fF   16.06 fF        16.17 fF
   _033358_  0.0/0.1/1.1/22.0/13.5/22.0    13.84 fF    9.59 fF         9.69 fF
   net5514   0.0/0.1/0.2/6.8/35.2/74.1     19.69 fF   18.33 fF        18.41 fF

The fitted M7 value closes this path to within 0.2 ps. It does not close
``head[179]``, whose path runs through the buffer tree of the queue read
pointer on M2 to M4. There the estimate's net caps are at or above the
extracted ones, yet the stage of ``place7807`` takes 88.8 ps in the
estimate and 110.6 ps extracted. Its input net ``net7809`` has 20.9 fF and
7.85 kohm in the estimate against 18.6 fF and 7.97 kohm extracted, so we
read the difference as the sink's place in the detailed route's tree,
which no layer value changes.

Spread after the change
-----------------------

The table gives the estimate's slack minus the extracted slack, in ps,
over the 2,140 endpoints within 100 ps at extraction. The last two columns
cover the 26 endpoints that fail at extraction. They give the largest
difference among them, and how many of them would still have passed at
global route with a setup margin of 20 and 40 ps.

=============  =====  =====  ====  =================  ===============
Estimate       Mean   Sigma  p99   Largest (failing)  Passed at 20/40
=============  =====  =====  ====  =================  ===============
Global route   -17.8  13.0   28.4  52.8 (slot_busy)   10 / 0
Fitted C       -17.5  12.7   28.7  35.6 (head[151])   11 / 0
Fitted RC      -13.1  14.8   46.4  55.3 (head[151])   23 / 6
=============  =====  =====  ====  =================  ===============

Lowering the M2 to M4 resistance to the fitted values makes the estimate
more optimistic where it already was. We therefore propose to keep the
platform's resistance and to take the fitted capacitance of M2 to M7, which
raises M4 to M7 (M7 by 30%) and lowers M2 and M3 by 6% and 3%.
With that change the largest difference on a failing endpoint is 35.6 ps,
and a 40 ps setup margin at global route would have put all 26 endpoints
under repair. With the platform's values unchanged, the same needs 53 ps.

Not checked
-----------

* Only SS and func mode were compared. Hold at FF, shift mode and the TT
  and FF extractions were not looked at.
* The fit rests on one routed database. M2 carries few nets of its own
  (41), so its one-layer ratio is weak.
* The fitted values were tried as an estimate on run 12's final netlist
  only. No flow run has repaired and routed with them, and repair at a
  larger margin changes the netlist whose spread is measured here.
* Coupling cap is taken as grounded, as the timing runs take it. No
  crosstalk delay was computed.
* The global route here ran on the routed database with fill in place, so
  it is close to but not the same as run 12's stage (-239.0 ps against
  -242.6 ps of total negative slack).
* The clock tree nets are estimated 22% above their extracted cap, which
  moves the clock arrivals by 20 ps to 32 ps. The effect on skew was read
  from three paths only.
