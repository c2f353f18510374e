Integration notes
=================

mdm_slice is delivered as a hardened block with 10 lanes: ``rx_data`` is 160
bits and ``tx_data`` 80 bits. The ports and registers are given in the
*mdm_slice interface*, the function in the *mdm_slice specification*.

Clocks and resets
-----------------

``clk`` runs at 943 ps and ``pclk`` at 10 ns, with no phase relation. Each
reset may be asserted at any time, with no clock running, and is released
inside the block on its own clock. The two resets are independent. The block
needs no reset order, but traffic is accepted only once the core has loaded its
configuration after ``rst_n``, which takes about 80 ns of ``pclk`` handshake.

The port budgets count from the mean clock arrival at the block's port
registers. Inputs on ``rx_*`` are captured in flops at the west pins with no
logic ahead of them, and ``llr_*`` leave flops through a buffer alone, so the
rev 2 budgets (613 ps in, 472 ps out) are met by the rev 1 layout.

Bring-up sequence
-----------------

1. Release ``presetn`` and ``rst_n``. Wait for ``STATUS`` bit 1 (core
   configured), which is set by the reload of the reset configuration.
2. Write ``WEIGHTS``, ``PATTERN0`` to ``PATTERN7`` and ``CONTROL``, then write
   1 to ``APPLY`` and wait until ``APPLY`` reads 0.
3. Start the sample stream with ``rx_frame`` on the first beat of a frame. The
   first marker aligns the FEC framing. Start the encoder at a FEC word
   boundary once ``enc_ready`` is high.

A new pattern or weight set is written and applied the same way in service. It
takes effect at the next frame marker on the receive side and at the next
pattern wrap on the transmit side. To realign the FEC framing after a slip,
clear ``rx_enable``, apply, set it again and apply.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on
``clk`` and chain 15 on ``pclk``. ``scan_en`` must be held at 0 in functional
mode. The scan flops of the kit have an inverting output, so a chain may
invert the shifted data.
