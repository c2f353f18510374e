Rev 2 ECO
=========

Rev 2 raises the sample input delay to 613 ps and the LLR output delay to
472 ps, and moves the TX symbol bus to the west half of the south edge. The
ECO starts from the rev 1 routed database and may not touch the clock tree.

What-if on the rev 1 layout
---------------------------

Sign-off's timing (``--only slack``) was run on the unchanged rev 1 routed
DEF with the rev 2 configuration, so that the rev 2 budgets bound. Its
effective SDC shows 0.613 ns on ``rx_data[5]`` and the other sample inputs.
Every mode and corner passed (42 of 42 items)::

  slack max setup 0.008920  u_rx_capture.capture_data[80]$_DFF_P_/D  rx_data[80]
  slack max output setup 0.161864  llr_data[166]  u_realign.llr_data[166]$_SDFF_PP0_/QN
  slack max output setup 0.211671  tx_data[37]  u_tx_unpack.tx_data[37]$_SDFF_PP0_/QN

.. list-table::
   :header-rows: 1

   * - port group
     - rev 1 budget, slack at SS
     - rev 2 budget, slack at SS
   * - ``rx_*`` in
     - 547 ps, +74.9 ps
     - 613 ps, +8.9 ps
   * - ``llr_*`` out
     - 396 ps, +237.9 ps
     - 472 ps, +161.9 ps
   * - ``tx_*`` out (before the move)
     - 424 ps, +211.7 ps
     - 424 ps, +211.7 ps

The placement what-if had given +110.4 ps on the sample inputs. The routed
layout has less, because the flow pads every sample input for hold at FF
against the budget's reference register, 15 ps early (see the record on hold
at the input ports). ``rx_data[80]`` passes an input buffer and six hold
buffers, 229 ps at SS, before its capture flop. The rev 2 budget is still
met, so no repair was called for. The TX bus, with 212 ps to spare, can take
the longer wire to the south edge without a new buffer.

The ECO
-------

``eco/pins.tcl`` reads the rev 1 pin order (``tx_valid``, then
``tx_data[79]`` down to ``tx_data[0]``, north to south) and places the 81
pins west to east on the south edge, on M5 with the shape of the scan pins,
two tracks (0.096 um) apart from x = 2.268 um, below the bus's port buffers.
``eco/route.tcl`` opens an incremental global route, destroys the wires of
the 81 nets, routes them and runs the detailed router on what is open.

The router rerouted exactly the 81 nets and no other (the NETS sections of
the two DEFs differ in those alone), added and moved no cell, and ended with
no violation. The clock wiring was therefore left as it was, and the ECO
needed neither held nets nor a second routing round.

.. list-table::
   :header-rows: 1

   * - figure
     - rev 1
     - rev 2
   * - signal wire length
     - 331,434 um
     - 334,838 um
   * - instances added, moved, resized, removed
     -
     - 0, 0, 0, 0 (own script)
   * - nets rerouted
     -
     - 81 (sign-off's frozen check)
   * - largest clock arrival change, SS / FF
     -
     - +0.09 / +0.06 ps, at ``u_tx_unpack.tx_data[0]`` (own script, 7,119 pins)
   * - router violations
     - 0
     - 0

The arrival change is the coupling of the new TX wires to the clock pin
nearest to them, taken from each revision's own extraction.

Sign-off's frozen check first failed on the pin order of two pins that did
not move: ``rx_data[0]`` (its neighbour on the west edge is now the corner,
not ``tx_valid``) and ``scan_en`` (its western neighbour on the south edge is
now ``tx_data[0]``). Both are listed with the bus under ``except``, with the
reason, and the check then passed with 0 changes in every other kind.
