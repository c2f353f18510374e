Third sign-off: the locked outline and the 3 mW basis
=====================================================

The outline joined the locked limits at RTL freeze as a goal,
``die_area_um2`` at most 30,600 um2. The rev 1 layout of commit 475f86d was
signed off again with that goal and with each SRAM counted at no less than
the requirements' 3 mW, in place of its Liberty power plus 3 mW. The layout
was not rebuilt: its DEF and GDS are the ones of the second sign-off.

The run (``signoff run signoff/mdm_slice.toml --record``, about 19 minutes with 8
cores) ended::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  ir           2 of 2 items passed, 1031 s
  SIGNOFF PASS mdm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Power and IR basis
------------------

The typical-only Liberty gives each SRAM 2.985 to 3.004 mW on the workload
(``power/instances.tsv``). ``power.macro_mw`` now adds 0.02 mW, so every
macro counts at 3.005 to 3.024 mW. These figures rest on the SRAM's
typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off (Liberty + 3 mW)
     - third sign-off (Liberty + 0.02 mW)
   * - SRAM power, 20 macros
     - 119.9 mW
     - 60.3 mW
   * - block power on the workload at TT
     - 148.5 mW
     - 88.9 mW
   * - logic, clock and registers
     - 28.6 mW
     - 28.6 mW
   * - static IR drop, worst rail
     - 1.51% (10.6 mV)
     - 0.84% (5.9 mV)

The first IR figure stays as the conservative one, with each macro at about
6 mW.

Worst paths of the routed layout
--------------------------------

From sign-off's own reports (``timing/MODE/CORNER/setup.rpt``, ``hold.rpt``
and ``sta.tsv``). Depth counts the cells between the launching register and
the capturing pin.

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack
     - depth
     - limited by
   * - setup, func, SS
     - ``u_tx_unpack.u_tx_sequencer.total[0]``
     - ``u_tx_unpack.u_tx_sequencer.offset[57]``
     - +32.7 ps
     - 26
     - the TX read pointer loop: the running bit offset summed over the
       lanes' group sizes, computed a cycle ahead
   * - setup, func, SS
     - ``g_lane[7].u_lane.magnitude_q64[0]``
     - ``g_lane[7].u_lane.llr[13]``
     - +33.9 ps
     - 21
     - the lane's LLR trees with format select and saturation
   * - setup, shift, SS
     - ``u_apb_reset.stage2_n``
     - ``u_config_sync.u_apb_reset_sync.stage1``
     - +632.3 ps
     - 3
     - the APB reset crossing, bounded by one ``clk`` period; at the 10 ns
       shift clock nothing else comes near
   * - hold, func and shift, FF
     - ``u_tx_unpack.u_tx_sequencer.total[1]``
     - ``u_tx_unpack.u_tx_sequencer.active[2]`` (SI)
     - +8.9 ps
     - 0
     - a scan hop between neighbouring flops, with no cell between them,
       against the skew of their leaves
   * - hold, func and shift, FF
     - ``u_rx_control.beat_k64_2[10]``
     - ``u_rx_control.beat_k64_12[13]`` (SI)
     - +9.7 ps
     - 0
     - the same, a scan hop

The setup paths at SS of the other parts of the data flow, worst endpoint
of each, from ``timing/func/SS/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - part
     - worst path
     - slack
   * - lane trees (4,303 endpoints)
     - ``g_lane[7].u_lane.magnitude_q64[0]`` to ``llr[13]``
     - +33.9 ps
   * - receive sequencer
     - ``u_rx_sequencer.active[11]`` to ``total[3]``
     - +73.9 ps
   * - sample inputs, 547 ps budget
     - ``rx_data[80]`` to ``u_rx_capture.capture_data[80]``
     - +74.9 ps
   * - encoder inputs, 377 ps budget
     - ``enc_valid`` to ``u_tx_buffer.fill_count[7]``
     - +133.5 ps
   * - bank write registers, from the window
     - ``u_llr_pack.group_select[4]`` to ``u_realign.close_count[1][9]``
     - +140.5 ps
   * - crossbar and window (1,294 endpoints)
     - ``u_llr_pack.open_index[2]`` to ``open_index[10]``
     - +141.4 ps
   * - gather to the LLR output registers
     - ``u_core_reset.stage2_n`` to ``u_realign.llr_data[8]``
     - +174.3 ps
   * - TX outputs, 424 ps budget
     - ``u_tx_unpack.tx_data[37]`` to ``tx_data[37]``
     - +211.7 ps
   * - LLR outputs, 396 ps budget
     - ``u_realign.llr_data[166]`` to ``llr_data[166]``
     - +237.9 ps
   * - SRAM read, TX buffer into its FIFO (estimate)
     - ``u_tx_buffer.g_bank[1].u_bank.u_macro`` to ``fifo_data[3][7]``
     - +386.4 ps

The SRAM read row was taken with the same parasitics in the place-and-route
tool (``report_checks -from`` the macros at SS), since sign-off's table keeps
only the worst path of each endpoint. The receive fill level, which drives
every rotator select, is not near the limit: the crossbar and window keep
141 ps. The two one-cycle loops that do bind are the TX pointer and the lane
trees, both with about 33 ps.
