Macro column height
===================

The first placement of the RTL at 8 lanes met timing, but the floorplan came
out at 43.2% utilization against the target of 47%. The floorplan step had
sized the core for 47% and then raised it for the SRAM column::

  core height raised from 128.9 to 134.2 um for the macro column

The column stacked five rows of banks (four realign groups and the tx row),
each 21.6 um high with a 1 um halo, and kept a gap of 2.7 um between rows and
also above the top row and below the bottom one. Each row bottom was then
snapped to the 2.16 um grid on which both the rows and the SRAM pins' M4
tracks repeat, which lost up to 2.16 um more per row.

The top and bottom gaps serve nothing, since the channels' outer mouths open
onto the die margin, and the separate snapping made the column taller than
its rows. The rows are now set flush with the core's top and bottom edges,
with every row bottom on the 2.16 um grid, and the least row pitch is the
macro height, both halos and a 2.16 um gap, rounded up to the grid
(25.92 um). The least core height for the column is 129.6 um, and the core
height itself is now a whole number of grid steps.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core
     - 217.7 x 134.5 um
     - 210.0 x 129.6 um
   * - die
     - 222.0 x 138.8 um
     - 214.3 x 133.9 um
   * - utilization at the floorplan
     - 43.2%
     - 46.5%
   * - utilization after placement
     - 44.1%
     - 47.3%
   * - setup WNS at SS
     - +33.2 ps
     - +26.1 ps
   * - global route overflow
     - 0
     - 0

The first run synthesized 34,588 standard cells, and the RTL changed slightly
before the second. The column still sets the core height at 8 lanes: the area alone asks
for a core 128.9 um high. The narrower channel mouths were not judged by a
detailed route, which comes after the clock tree.
