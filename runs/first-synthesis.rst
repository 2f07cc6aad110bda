First synthesis and the lane count
==================================

The plan sets ``LANES`` at the first synthesis to the accepted value (8 or 16)
that comes nearest 50,000 placed cells. Run 1 synthesized the full RTL at 16
lanes with the project's ORFS settings (flat, LVT and SLVT, no adder map,
``-noabc``).

.. code-block:: none

   cell_count: 69637 cells (69637 unplaced), 9002.3 um2, 11697 flops, 61 clock gates, 5454 buffers, 0 taps, 18 macros

Flops by unit, from the netlist's register names:

=====================  ======
unit                   flops
=====================  ======
decrement queue        4,562
release                2,091
depth store            1,736
input queue              747
tag store                539
flush                    468
interpolation            445
=====================  ======

The front end at 8 lanes is about 5,000 cells smaller in a generic synthesis
(23.4k against 18.0k). The back end does not depend on the lane count. So 8
lanes comes nearer the plan, and commit cb17f76 set the default to 8. The
bench's block rate is normalised to the lane count and read 98 at 8 lanes.

Run 6, at 8 lanes:

.. code-block:: none

   synthesis: 64,415 cells, 8,743 um2, 12,302 flops, 69 clock gates
   cell_count: 64983 cells (0 unplaced), 9816.5 um2, 12302 flops, 69 clock gates, 5084 buffers, 4358 taps, 18 macros

The design is still 30% above the plan's 50,000 cells, inside the limit's
ceiling of 100,000. The decrement queue is the largest single item: 16
entries of 279 bits, sized so that every record still in flight when the
queue stalls the port can be absorbed. Storing each block's old tags raw and
grouping them at the queue head would shrink it, which has not been tried.
The core was sized from the synthesized area, 204.3 by 127.7 um instead of
the plan's first estimate of 165 by 103 um.
