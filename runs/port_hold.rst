Hold at the input ports
=======================

The first routed layouts were timed by sign-off's own extraction, one
corner a session, in both modes. Setup, the electrical limits and the clock
checks passed from the first run. Hold at the input ports did not hold up:
the flow had repaired hold to +9.2 ps at FF on its global routes, and
sign-off found +1.7 ps in the first run. With the flow's hold margin raised
from 4 to 8 ps, the second run failed on one endpoint at SS and TT and three
at FF, all from ``scan_in`` to the first flop of a chain::

  fail hold/func/FF: -0.001884 ns (at least 0), scan_in[4] to u_tx_unpack.tx_data[6]$_SDFF_PP0_/SI; 3 of 15630 endpoints miss
  fail hold/func/SS: -0.001788 ns (at least 0), scan_in[4] to u_tx_unpack.tx_data[6]$_SDFF_PP0_/SI; 1 of 15630 endpoints miss

The input budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). The flow loads SS and FF in one session and picks
that register over both corners, while sign-off picks it in a session of
one corner. At SS the flow took ``u_realign.g_group[1].g_bank[3].bank_address[0]``,
whose early arrival is 278.2 ps, and sign-off took
``g_lane[8].u_lane.magnitude_i16[14]``, at 269.3 ps. The same path then had
+8.9 ps in the flow and -1.8 ps in sign-off. A larger hold margin for every
endpoint would have padded thousands of scan paths for the sake of the few
that start at a port.

The flow now reads ``constraints/mdm_slice.hold_guard.sdc`` after each hold
repair behind the clock tree. It moves every input's least delay 15 ps ahead
of its budget, repairs hold once more, and reads the mode's constraints
again. The file is not a mode of sign-off and changes no budget.

.. list-table::
   :header-rows: 1

   * - figure
     - hold margin 4 ps
     - hold margin 8 ps
     - 8 ps with the input guard
   * - setup slack at SS (sign-off)
     - +34.1 ps
     - +36.4 ps
     - +26.2 ps
   * - hold slack at SS (sign-off)
     - +15.1 ps
     - -1.8 ps
     - +22.9 ps
   * - hold slack at FF (sign-off)
     - +1.7 ps
     - -1.9 ps
     - +8.6 ps
   * - hold buffers, tree and global route steps
     - not recorded
     - 1,386
     - 1,914
   * - port registers off the mean (sign-off)
     - 9.8 ps
     - 9.2 ps
     - 9.9 ps
   * - clock skew, clk (sign-off)
     - 21.5 ps
     - 20.5 ps
     - 21.8 ps
   * - router violations
     - 0
     - 0
     - 0

The guard cost 528 hold buffers and 10 ps of setup slack at SS, where the
worst path stays in the lanes. The layout checks (placement, macros, grid,
routing, DRC and LVS) were run on the second layout and passed; the antenna
check has nothing to judge on ASAP7. Hold into the SRAMs rests on their
typical-only Liberty and is an estimate.
