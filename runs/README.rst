Runs
====

One row per run that decided something. Timing is at SS in func mode, with
ideal clocks before the tree, propagated clocks after it, 5% derates and
30 ps setup uncertainty. Parasitics are estimated from placement, from the
global routes at global route, and extracted by the sign-off run once
routed. Hold is the worst hold slack at FF. Cells are placed standard cells
without taps and fill. Area is the standard-cell area.

=====  =========  ======  ==================  ========  =========  ====  ========  =====  ========  =======================
run    commit     LANES   stage reached       WNS ps    TNS ps     hold  overflow  DRC    cells     area um2 (core util.)
=====  =========  ======  ==================  ========  =========  ====  ========  =====  ========  =======================
1      ac9cf4b    16      detailed placement  -421.3    -850,349   --    --        --     69,637 *  9,002 * (55%)
5      ac9cf4b+   16      detailed placement  -109.6    -487.3     --    --        --     68,349    10,030 (53.9%)
6      14256c1    8       detailed placement  -2.2      -21.0      --    --        --     64,983    9,817 (54.3%)
7      cc2e1f1    8       detailed placement  -2.2      -21.0      --    --        --     64,983    9,817 (54.3%)
8      d2f4746+   8       tree and repair     -39.7     -11,087    --    --        --     --        --
9      168d75f+   8       global route        -42.7     -11,507    --    0         --     --        --
10     a093589+   8       tree and repair     -58.2     -14,318    --    --        --     --        --
11     3cb885b    8       detailed route      -4.3      -24.6      -6.8  0         16       72,852    11,048
=====  =========  ======  ==================  ========  =========  ====  ========  =====  ========  =======================

``*`` synthesis count, before placement. ``--`` not run at that stage.
Run 11's timing is from global route, and its router was stopped in pass 7
with 16 violations and no database, so there is no sign-off figure yet.
Run 1 took the RTL while its back end was still being written (the tree of
commit ac9cf4b is close to it), and run 5 an intermediate state between
ac9cf4b and cb17f76. Runs 2 to 4 were stopped or repeated run 1 with small
flow changes and decided nothing new.

Runs 8 to 10 were stopped once they had shown their cause. A ``+`` marks
a run that took the flow scripts of its time, which the next commit holds. Run 9's detailed routing was
stopped after its first pass. Run 11 is the first full pass to GDS and the
sign-off run, and the rows below it follow as its stages end.

The RTL is frozen from commit 249a946 on, after the interpolation change
of run 10. Runs after it change the flow only, and a later RTL change names
its reason in the commit and here.

Records:

* ``first-synthesis.rst``: cell count at the first synthesis and the lane count
* ``placed-timing.rst``: placed timing from -421 ps to -2.2 ps
* ``clock-tree-and-routing.rst``: gate enables, clock gate clones, the
  interpolation select and the first routed pass
