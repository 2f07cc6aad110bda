Runs
====

One row per run that decided something. Timing is at SS in func mode, with
ideal clocks before the tree, 5% derates and 30 ps setup uncertainty. Hold,
overflow and DRC are not judged before the clock tree and routing, so they
stay empty until the routed runs. Cells are placed standard cells without
taps and fill. Area is the standard-cell area.

=====  =========  ======  ==================  ========  =========  ====  ========  =====  ========  =======================
run    commit     LANES   stage reached       WNS ps    TNS ps     hold  overflow  DRC    cells     area um2 (core util.)
=====  =========  ======  ==================  ========  =========  ====  ========  =====  ========  =======================
1      ac9cf4b    16      detailed placement  -421.3    -850,349   --    --        --     69,637 *  9,002 * (55%)
5      ac9cf4b+   16      detailed placement  -109.6    -487.3     --    --        --     68,349    10,030 (53.9%)
6      14256c1    8       detailed placement  -2.2      -21.0      --    --        --     64,983    9,817 (54.3%)
=====  =========  ======  ==================  ========  =========  ====  ========  =====  ========  =======================

``*`` synthesis count, before placement. ``--`` not run at that stage.
Run 1 took the RTL while its back end was still being written (the tree of
commit ac9cf4b is close to it), and run 5 an intermediate state between
ac9cf4b and cb17f76. Runs 2 to 4 were stopped or repeated run 1 with small
flow changes and decided nothing new.

Records:

* ``first-synthesis.rst``: cell count at the first synthesis and the lane count
* ``placed-timing.rst``: placed timing from -421 ps to -2.2 ps
