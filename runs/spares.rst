Spare cells in the base layers
==============================

Release 1.2 puts spare cells into the base of both layout revisions, so that a
late functional change can be made in the metal and via layers alone. The plan
is in the specification (*Spare cells*). The flow places the clusters after
global placement (``flow/spares.tcl``), ties their inputs, keeps the gates and
ties from optimization and lets the spare flops join the clock tree and the
scan chains. The floorplan counts the spares at one cluster for every grid
point of the core.

The figures below come from the build of commit c75c35b (``make gds rev2``)
and its whole sign-off with ``--record`` (commit f961d14 records it). Figures
that involve the SRAMs rest on their typical-only model and are estimates.

Count and mix
-------------

47 of the 84 grid points clear the SRAMs and their halos. Each cluster holds
two each of ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AO22x1`` and
``SDFHx1`` on ``clk``, one each of ``XOR2x1``, ``XNOR2x1``, ``AOI21x1`` and
``OAI21x1``, and a ``TIEHIx1`` and a ``TIELOx1``. The four clusters nearest
the APB register file hold two more ``SDFHx1`` on ``pclk``. A cluster goes to
the unit that owns most registers within 12 um of it
(``scripts/spare_regions.py`` on the routed DEF).

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - spare cells
     - of them flops (``clk`` + ``pclk``)
   * - demapper lanes
     - 20
     - 320
     - 40 + 0
   * - transmit unpack, Gray map and buffer
     - 6
     - 96
     - 12 + 0
   * - receive capture and control
     - 4
     - 68
     - 8 + 4
   * - pack crossbar and window
     - 4
     - 64
     - 8 + 0
   * - realign write path and gather
     - 4
     - 64
     - 8 + 0
   * - APB registers
     - 1
     - 18
     - 2 + 2
   * - configuration transfer
     - 1
     - 18
     - 2 + 2
   * - no register within 12 um (open rows, mostly south and east)
     - 7
     - 112
     - 14 + 0
   * - total
     - 47
     - 760 (and 94 ties)
     - 94 + 8

The spares are 1.71% of the 44,361 placed cells (1.93% with the ties). The
transmit region holds six clusters, among them those at x = 9 and 27 um beside
the ``tx_data`` port buffers and both pin sites.

Power, area and the targets
---------------------------

From sign-off's power check on rev 1 and ``scripts/power_breakdown.py``, the
spares take 0.123 mW on the workload at TT: 0.122 mW of internal power in the
spare flops' clock pins and 0.001 mW of leakage. Their share of the clock
tree, by the 102 of 7,228 sinks that they add, is about 0.05 mW more. Logic
power is 22.20 mW (rev 1) and 22.24 mW (rev 2) against the goal of 25.7 mW,
and 21.78 mW in release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - base of release 1.2, rev 1
     - base of release 1.2, rev 2
   * - die
     - 217.728 x 136.08 um, 29,628 um2
     - 221.184 x 138.24 um, 30,576 um2
     - the same
   * - utilization at the floorplan, final
     - 46.8%, 49.1%
     - 46.0%, 47.9%
     - the same
   * - setup at SS
     - +27.4 ps
     - +46.6 ps
     - +39.0 ps (sample input ``rx_data[1]``)
   * - hold at SS / TT / FF
     - +25.9 / +17.7 / +7.1 ps
     - +25.8 / +16.7 / +9.3 ps
     - +25.8 / +16.7 / +9.3 ps
   * - logic power
     - 21.78 mW
     - 22.20 mW
     - 22.24 mW
   * - total power (estimate)
     - 82.1 mW
     - 82.5 mW
     - 82.6 mW
   * - SLVT
     - 9.8%
     - 14.0% (6,214 of 44,361)
     - 14.0%

The spare area estimate (191.5 um2 for 84 clusters) moved the core across one
step of the macro grid, so the die grew by 948 um2 and stays within
30,600 um2. The worst hold path at FF now ends at a scan input behind a spare
flop (``spare_x135_y117_sdfh_2`` to a bank data register), at +9.3 ps.

Both revisions passed the whole sign-off (29 and 30 checks) with every own
script, and the rev 2 ECO touched no instance. The base's function is release
1.1's: the rev 1 and rev 2 netlists pass sign-off's ``equiv`` and ``rtl``
checks against release 1.1's RTL, which is the RTL of ``rtl/``, and its bench
passes on the RTL and on the netlist.

Not checked: whether a cluster that the grid drops beside a macro halo leaves
a unit without spares in another floorplan (design review DR-20).
