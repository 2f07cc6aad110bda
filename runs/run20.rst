Runs 20 and 21: the routed ECO that keeps the wires
===================================================

What ran
--------

Runs 20 and 21 are the frozen flow's routed ECO (``flow/eco.tcl``) on run
15's detailed route (tree of 4a8f404, RTL of aa4deb4), the database that
run 17 took through the old ECO, which removed every signal wire. Both ran
``openroad -threads 14 -exit flow/eco.tcl`` directly (``CORES_eco`` = 14)
in a copy of run 15's build folder, since ``flow/corners.tcl``,
``flow/common.tcl`` and ``flow/fill.tcl`` have changed since run 15 and a
``make`` there would build the design again from its first changed stage.

* Run 20: ``flow/eco.tcl`` and ``flow/incremental.tcl`` of commit 0067172,
  with the router's stock schedule. Stopped by hand after its retry (below).
* Run 21: the same repair with commit 8184449, whose detailed route runs
  by steps (``eco_route_schedule`` in ``flow/incremental.tcl``).

What the ECO does now
---------------------

``flow/incremental.tcl`` (commit 8220637, design review R37) follows the
ECO sequence of ``signoff help closing``: a snapshot of every instance;
``global_route -start_incremental`` before the first edit; the edits;
legalization with every unchanged cell locked; the wires removed only
from the nets whose pins changed or moved; ``global_route
-end_incremental -allow_congestion``, with a stop on any net of two pins
or more without guides; the fill again; the detailed route; and a stop on
any such net without a wire. Every other net keeps its wire, the clock
tree's nets too (runs 15 and 17 routed the whole die again to change 48
nets; the kit-update ECO's full reroute moved the clock arrivals, design
review R36).

The repair on the extraction of run 15's route is that of run 17 with the
20% slew and capacitance margin and the slow-net split of the kit-update
ECO (``eco/split.tcl``, design review R34). From the log of run 21 (run
20's is the same to the line):

* before: SS setup -37.9 ps on 1 endpoint, FF hold +3.0 ps;
* 99 nets with a load over 256 ps on the extraction; 13 split for their
  wire before ``repair_design``, 37 split after it (50 BUFx4f);
* ``repair_design -slew_margin 20 -cap_margin 20``: 86 slew nets, 72
  buffers;
* ``repair_timing -setup``: 1 buffer and 1 Vt swap, +29.4 ps on the
  extraction (its own estimate for the changed nets);
* ``repair_timing -hold``: 5 hold buffers, FF hold -13.3 ps to +3.3 ps;
* legalization of the 129 new cells with the others locked: 58.3 um of
  displacement in all, 5.0 um at most;
* 233 nets touched, 105 wires removed (the other 128 nets are new);
  the incremental global route gave every net guides.

Run 20: the stock schedule
--------------------------

On a database with wires the router runs its first three passes in its
incremental rip-up mode: they route the nets without wires and leave
every kept wire where it is. Each covered the whole die:

=====  =======  ==========
pass   minutes  violations
=====  =======  ==========
0      55       5,154
1      61       3,213
2      stopped  --
=====  =======  ==========

After pass 0 the router counted 1,067 M1 and 2,094 M2 metal-spacing
violations, 1,044 shorts and 510 end-of-line keep-outs; after pass 1,
1,067 M1 and 2,051 M2 spacing and 44 shorts. The 1,067 on M1, a layer
with no routed wire, are the same count as the kept-wire attempt on run
15 before run 17 found, so they are between the kept routes and the pins
as the router reads them back, and its incremental passes cannot move
them. A check of the same route with the router's own checker
(``drt::check_drc`` on a 30 x 30 um window of run 17's final database)
found 20 violations there, none on M1, and the same 20 after the fill was
removed and placed again; the source of the pass-0 figures was not found.

Pass 2 stopped eight minutes in with DRT-1231 at
``u_back.u_queue.g_entry[8].entry_q[147]/D`` (net
``u_back.push_tag[45]``, not touched by the ECO). ``flow/incremental.tcl``
removed that net's wire and started the detailed route again, as
``signoff help closing`` describes; the new start would have repeated
the two hours of passes 0 and 1, and was stopped by hand.

Run 21: the route by steps
--------------------------

Commit ecfba63 runs the route by steps (``detailed_route -single_step_dr``,
then ``drt::step_dr`` a pass): pass 0 in the incremental mode, then only
the router's marker passes (its strategy from its fourth pass on, without
the passes that rip up every net). A marker pass skips every clip without
a violation and may move kept wires at a violation. Commit 8184449 lets a
pass that stops with DRT-1231 end there, and the route goes on with the next pass,
whose clips are offset. ``scripts/test_incremental.tcl`` on the
platform's gcd example routed by the stock flow passes: 21 removed wires
routed again in two passes; a retry after a stand-in DRT-1231, after which
the wire check fails as it must on a router that routes nothing; and a
first pass stopped by DRT-1231 after its work, with every net routed by
the next.

Run 21 started at 00:41 UTC; its repair matched run 20's to the line,
and its route passes went so:

=====  ====================================  =======  ==========
pass   mode (clip 7)                         minutes  violations
=====  ====================================  =======  ==========
0      incremental, offset 0                 60       5,154
1      markers, offset 0                     72       1,211
2      markers, offset -1                    24       10
3      markers, offset -2                    running  --
=====  ====================================  =======  ==========

Pass 0 gave the same 5,154 violations as run 20's first pass. After
pass 1 the router counted 19 M1 and 63 M2 spacing violations (1,067 and
2,094 after pass 0), 730 shorts, 180 end-of-line keep-outs and 124 cut
spacings; 561,719 um of wire. Pass 1
works only in clips with a violation, but they lie all over the die, so
it took as long as a full pass. Run 21 was still routing when this record
was written, and the end of the session stops it: it has no final
database, no sign-off run and no slack or slew figure after the route.
What it has shown: the step route runs on the full design, its first
marker pass removes violations at kept wires that the stock schedule's
second pass could not (1,211 against 3,213), and no pass stopped with
DRT-1231 through pass 2, which left 10 violations after 24 minutes. The next session routes it again from the
committed scripts; at this rate the whole stage takes about as long as
run 17's full reroute (3 hours 51 minutes), since the first two passes
each cover the whole die.

Not done
--------

* The kit-update ECO has not run with the kept wires. A trial of
  ``eco/eco_route.tcl`` of commit 0167e1c on run 17 (``ECO_TRIAL`` = 1,
  two threads, beside run 20) ended at the placed database in 24
  minutes: the same replacement and repair as run 19 (129 nets over
  256 ps, 13 + 29 split), 3,924 nets touched, 1,492 of them new, 2,432
  wires removed, and every net with guides after the incremental global
  route.
