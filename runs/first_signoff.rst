First whole sign-off
====================

The first whole sign-off ran on the routed layout at 10 lanes through
``make signoff``, in both modes at SS, TT and FF. The same stages, from
synthesis to the GDS and the hand-off views, were also run in an empty
build folder and gave the same routed DEF. Every
check of the layout, the timing and the function passed. Two logic checks
failed, on items of the RTL and of the configuration rather than of the
layout::

  fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
  fail unlisted/func: 301 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset.stage2_n (pclk), ...

The register file decodes ``paddr[11:2]`` only, since its registers are
word-aligned, so the two low address bits are never read. They need an
``[[allow]]`` entry with that reason, or the register file must check them. The configuration lists no ``[[crossing]]`` yet.
Sign-off drafted entries for the synchronizers (``u_config_sync`` and the
status flags), both reset synchronizers, the synchronized APB reset, and
five qualified crossings whose scheme it could not name
(``applied_tx_enable``, ``applied_rx_enable``, ``applied_w64``,
``applied_w16`` and ``applied_pattern`` into ``u_config_sync``).

After the run the configuration gained an ``[[allow]]`` entry for the two
address bits and ``[[crossing]]`` entries for the resets, the synchronizers
and the qualified shadow load. The structure and crossings checks, run
alone on the same layout, then passed (7 of 7 items each). The whole run
was not repeated.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +32.7 ps
   * - hold slack, SS / TT / FF
     - +26.2 / +16.8 / +8.9 ps
   * - clk latency, SS / FF
     - 291.7 / 166.5 ps
   * - clk skew at the registers
     - 22.1 ps
   * - port registers off the mean
     - 10.2 ps (limit 30 ps)
   * - clock pin slew at TT
     - 30.0 ps (limit 60 ps)
   * - router violations, DRC markers beyond stock
     - 0, 0
   * - antenna
     - no rules in the kit
   * - placed cells, cell area
     - 45,904, 6,608 um2
   * - utilization
     - 48.1%
   * - wire length, vias
     - 331,434 um, 462,777
   * - power at TT on the workload
     - 142.1 mW, of which 118.3 mW SRAM
   * - static IR drop
     - 1.51% (10.6 mV)

Each SRAM counts with its Liberty's power (2.61 to 3.00 mW on the
workload) and 3 mW more from the configuration, so the IR drop is judged
at about twice the 3 mW per macro that the requirements assume. The SRAM
figures rest on its typical-only Liberty and are estimates. The stages from
the RTL to the GDS and the hand-off views took under 3 minutes, and the
whole run about 10 minutes. ``runs/signoff.csv`` holds the figures of this run.
