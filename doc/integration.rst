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
logic ahead of them, and ``llr_*`` leave flops through a buffer alone.

Clock latency and skew
----------------------

The chip's tree sees the insertion delays below, from the ``clk`` and
``pclk`` pins to the register clock pins, midway between early and late with
the 5% derates, on the routed layout's extraction. Both revisions have the
same tree, and their arrivals differ by 0.41 ps at most. Release 1.1 adds a
stage of clock gates on most branches, so its insertion delay is about 30 ps
longer at SS than release 1.0's.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - mean
     - earliest to latest
     - spread
   * - ``clk``, 6,533 registers
     - SS
     - 322.4 ps
     - 297.1 to 335.2 ps
     - 38.1 ps
   * - ``clk``, 6,533 registers
     - TT
     - 232.7 ps
     - 213.0 to 243.9 ps
     - 30.9 ps
   * - ``clk``, 6,533 registers
     - FF
     - 182.3 ps
     - 166.1 to 193.0 ps
     - 26.9 ps
   * - ``clk``, 20 SRAM clock pins
     - SS / TT / FF
     - 269.3 / 196.1 / 155.1 ps
     - 246.5 to 281.5 ps at SS
     - 35.0 ps at SS
   * - ``pclk``, 593 registers
     - SS / TT / FF
     - 112.7 / 81.5 / 64.2 ps
     - 111.5 to 113.5 ps at SS
     - 2.0 ps at SS

Every port register lies within 25.3 ps of the mean arrival at SS (limit
30 ps), and the worst of them is a transmit bank's address register behind
its gate. The Liberty views carry these latencies in their arcs.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - rev 1 place
     - rev 2 place
   * - ``rx_data[159:0]``, ``rx_valid``, ``rx_frame``
     - west, M4
     - y = 73.1 to 88.5 um
     - unchanged
   * - ``tx_valid``, ``tx_data[79:0]``
     - west, M4 (rev 1); south, M5 (rev 2)
     - y = 39.5 down to 31.8 um, ``tx_valid`` northmost
     - x = 2.268 to 9.948 um, ``tx_valid`` westmost, 0.096 um pitch
   * - ``llr_data[255:0]``, ``llr_valid``, ``llr_start``
     - east, M4
     - y = 37.1 to 116.5 um, each 64-bit slot beside its realign group
     - unchanged
   * - ``enc_data[63:0]``, ``enc_valid``, ``enc_ready``
     - east, M4
     - y = 19.6 to 25.8 um
     - unchanged
   * - APB
     - north, M5
     - x = 90.1 to 97.7 um
     - unchanged
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - north, M5
     - x = 104.6 to 113.2 um
     - unchanged
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, M5
     - x = 119.8 to 122.9 um
     - unchanged

The TX bus keeps one order on both edges. Walked counterclockwise from the
north-west corner, it runs ``tx_valid``, ``tx_data[79]``, down to
``tx_data[0]``.

Power and IR drop
-----------------

On the bench's workload at TT and 1.06 GHz, the block takes 82.1 mW: 21.8 mW
in logic, registers and the clock tree, and 60.3 mW in the 20 SRAMs, each at
its typical-only Liberty's power (2.985 to 3.004 mW) plus 0.02 mW, so that no
SRAM counts below the 3 mW of the requirements. The static IR drop at that
power is 1.10% (7.7 mV) on the worst rail (VSS). The SRAM figures are
estimates. The drop is the block's own, fed at its M8 pins, and the chip's
drop above them adds to it. Release 1.0 took 88.9 mW, 28.6 mW of it in
logic; the clock gates of release 1.1 make the difference.

Rev 2
-----

Rev 2 is built from the rev 1 routed database by the script in ``eco/``. It
differs from rev 1 in the sample input budget (613 ps), the LLR output budget
(472 ps) and the TX pins alone. The 81 TX nets are routed again, and no
instance is added, moved, resized or removed. Every register and SRAM clock
pin keeps its rev 1 arrival within 0.41 ps at SS and 0.21 ps at FF. The
netlist and every latency in cycles are those of rev 1. The rev 1 layout is
repaired against the rev 2 budgets, so that the ECO needs no new cell. In the
Liberty views the TX outputs leave 14 to 22 ps later at SS, through their
longer wires to the south edge, and two scan inputs move by up to 0.8 ps.
Every other arc is the same.

Building each revision
----------------------

``make droute`` builds the rev 1 routed database from the RTL, ``make rev2``
the rev 2 database from it, and ``make handoff`` the views of both:
``build/handoff/`` for rev 1 and ``build/rev2/handoff/`` for rev 2, each with
the GDS, LEF, netlist, routed database, Liberty at SS, TT and FF, SPEF per
corner and SDC per mode, and for rev 2 the ECO scripts. The kit's extraction
rules have one RC corner, so the three SPEF files of a revision are the same.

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
