Runs
====

``runs.csv`` holds one line for each run of the flow that decided something.
Timing is at the SS corner (0.63 V, 100 C) with scan flops, clock gates, 5%
derates and 28 ps of setup uncertainty. At placement the clocks are ideal, so
hold slack is only indicative. Overflow is counted by a global route of the
placement, and area is that of the standard cells without taps. Figures that
involve the SRAM rest on its typical-only model and are estimates.

The RTL changed between runs, so neighbouring lines differ by more than the
change that each record describes.

.. list-table::
   :header-rows: 1

   * - record
     - decision
   * - ``macro_column.rst``
     - The macro rows stand on a 2.16 um grid, flush with the core's top and
       bottom edges, so that the column no longer sets the core height.
   * - ``lane_count.rst``
     - Placed cell counts at 8 and 10 lanes, for the choice of ``LANES``.
