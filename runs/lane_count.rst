Lane count
==========

``LANES`` is set once, to the value whose placed cell count after scan and
repair comes nearest 50,000. The same flow was run at 8 lanes, the RTL's
default, and at 10 lanes with the parameter given to synthesis only.

.. list-table::
   :header-rows: 1

   * - figure
     - 8 lanes
     - 10 lanes
   * - synthesized cells
     - 34,401
     - 39,643
   * - scan flops
     - 6,403
     - 7,095
   * - placed cells, taps aside
     - 37,184
     - 43,152
   * - cell area
     - 5,538 um2
     - 6,341 um2
   * - core
     - 210.0 x 129.6 um
     - 216.9 x 133.9 um
   * - utilization after placement
     - 47.4%
     - 47.2%
   * - setup WNS at SS
     - +34.1 ps
     - +26.8 ps
   * - hold at SS, ideal clocks
     - +21.5 ps
     - +19.0 ps
   * - SLVT share
     - 7.1%
     - 10.6%
   * - global route overflow
     - 0
     - 0

Both counts fall short of 50,000, because the lanes and the pack crossbar
synthesize smaller than the plan's estimates (about 2,000 cells a lane). Ten
lanes come nearest, at 6,800 cells short. At 10 lanes the core is set by the
area rather than by the macro column.

The worst paths at both lane counts are in the lanes' tree stage, from the
magnitude registers and from the per-beat constants of ``u_rx_control``
(``beat_k64_2``, ``beat_k64_4``, ``beat_k64_6``) through the comparisons,
the format select and saturation to ``llr``. They run 20 to 29 cells deep
and keep 34 to 50 ps at 8 lanes, about 4% of the period, before the clock
tree adds its skew.

The choice of ``LANES`` rests with the RTL. The 10-lane run was not checked
for equivalence, and neither run has a clock tree or routing.
