mdm_slice interface
===================

This is what is seen at the ports and registers of ``mdm_slice``. The function
behind them is given in the *mdm_slice specification*.

Ports
-----

Widths are given for ``LANES`` lanes. Every input is sampled and every output
launched on the rising edge of the clock named.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk``
     - in
     -
     - north
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - async
     - north
     - core reset, active low
   * - ``pclk``
     - in
     -
     - north
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - async
     - north
     - APB reset, active low
   * - ``rx_data[16*LANES-1:0]``
     - in
     - clk
     - west, upper
     - lane *k*: I in bits 16\ *k*\ +7 to 16\ *k*, Q in bits 16\ *k*\ +15 to 16\ *k*\ +8
   * - ``rx_valid``
     - in
     - clk
     - west, upper
     - the cycle carries a beat
   * - ``rx_frame``
     - in
     - clk
     - west, upper
     - the beat's first symbol time is slot 0
   * - ``tx_data[8*LANES-1:0]``
     - out
     - clk
     - west, lower
     - lane *k*: I level in bits 8\ *k*\ +3 to 8\ *k*, Q level in bits 8\ *k*\ +7 to 8\ *k*\ +4
   * - ``tx_valid``
     - out
     - clk
     - west, lower
     - ``tx_data`` carries a step
   * - ``llr_data[255:0]``
     - out
     - clk
     - east, upper
     - 64 LLRs of a FEC word beat, LLR *i* in bits 4\ *i*\ +3 to 4\ *i*
   * - ``llr_valid``
     - out
     - clk
     - east, upper
     - ``llr_data`` carries a beat
   * - ``llr_start``
     - out
     - clk
     - east, upper
     - beat 0 of a FEC word
   * - ``enc_data[63:0]``
     - in
     - clk
     - east, lower
     - 64 bits of a FEC word, bit 0 first
   * - ``enc_valid``
     - in
     - clk
     - east, lower
     - the encoder offers a beat
   * - ``enc_ready``
     - out
     - clk
     - east, lower
     - a beat is taken when both are high; driven by a flop
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - pclk
     - north
     - APB3 request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - north
     - APB3 response
   * - ``scan_en``
     - in
     -
     - south, east half
     - shift enable, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk, pclk
     - south, east half
     - chains 0 to 14 on ``clk``, chain 15 on ``pclk``; ``scan_out`` is low until the chains are stitched

Outputs in idle cycles
~~~~~~~~~~~~~~~~~~~~~~

``llr_data`` is zero while ``llr_valid`` is low, ``tx_data`` is zero while
``tx_valid`` is low, ``prdata`` is zero except in the access phase of a read,
and ``pslverr`` is low except in the access phase of a refused access.
``pready`` is high whenever the APB domain is out of reset. From the first
``clk`` edge after ``rst_n`` is asserted until two ``clk`` edges after its
release (the reset synchronizer), ``llr_valid``, ``llr_start``, ``tx_valid``
and ``enc_ready`` are low. The outputs are registered, so they fall at that
edge and not at the assertion itself, and a beat taken on ``enc_data`` at that
edge is discarded.
While the APB domain is in reset (``presetn`` asserted and two ``pclk`` edges
after its release), ``pready`` is low and no access completes.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``rx_data``, ``rx_valid``, ``rx_frame``
     - input delay 547 ps (rev 2: 613 ps)
   * - ``tx_data``, ``tx_valid``
     - output delay 424 ps
   * - ``llr_data``, ``llr_valid``, ``llr_start``
     - output delay 396 ps (rev 2: 472 ps)
   * - ``enc_data``, ``enc_valid``, ``enc_ready``
     - input delay 377 ps, ``enc_ready`` leaves a flop
   * - APB
     - 4 ns in and out (40% of ``pclk``)

APB registers
-------------

The APB3 slave has no wait states. ``paddr[11:2]`` selects a 32-bit register and
``paddr[1:0]`` is ignored. Every register below resets on ``presetn``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - bit 0 ``rx_enable``, bit 1 ``tx_enable``, bit 2 ``rx_invert``, bit 3 ``tx_invert``, bit 4 ``split_weights`` (staged; bits 2 and 3 in layout revision 3 and its derivatives only, bit 4 in the compact's layout revision 2 only)
   * - 0x004
     - ``WEIGHTS``
     - RW
     - bits 7:0 ``w16``, bits 15:8 ``w64``, bits 23:16 ``w16_y``, bits 31:24 ``w64_y`` (staged, unsigned; bits 31:16 in the compact's layout revision 2 only)
   * - 0x008
     - ``APPLY``
     - RW
     - write bit 0 = 1 to apply; reads bit 0 = apply pending
   * - 0x00C
     - ``STATUS``
     - RO
     - bit 0 apply pending, bit 1 core configured, bit 2 receive aligned, bit 3 transmit running
   * - 0x010
     - ``UNDERRUNS``
     - RO
     - bits 15:0 underrun cycles since ``rst_n``, saturating
   * - 0x020 to 0x03C
     - ``PATTERN0`` to ``PATTERN7``
     - RW
     - ``PATTERNn`` bit *i* is pattern bit 32\ *n* + *i* (staged)

Unused bits read as zero and ignore writes. Layout revisions 1 and 2 have no
``rx_invert`` or ``tx_invert``, so there ``CONTROL`` bits 2 and 3 are unused.
``rx_invert`` demaps each symbol as its complex conjugate and ``tx_invert``
negates every transmitted Q level (see the specification, *Demapper* and
*Reads and unpack*). Every read-write register
resets to zero. ``STATUS`` and ``UNDERRUNS`` show the live state, so
``STATUS`` bit 1 reads 1 once the core has reloaded after its reset. ``APPLY``
bit 0 and ``STATUS`` bit 0 also read 1 while the reload after ``rst_n`` is in
flight. Transmit running is set while transmit is enabled and has emitted its
first step. Receive aligned is set by the aligning marker and cleared while
receive is disabled and by ``rst_n``. Bit 0 is ``APPLY`` bit 0, with no lag;
bits 1 to 3 and ``UNDERRUNS`` reach ``pclk`` through synchronizers and lag by
up to three ``pclk`` cycles.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read or write of an offset that is not listed
     - ``pslverr`` high, no register changes, ``prdata`` zero
   * - write to ``STATUS`` or ``UNDERRUNS``
     - ``pslverr`` high, nothing changes
   * - write to ``APPLY`` with bit 0 = 1 while an apply is pending
     - ``pslverr`` high, the write is refused and the applied copy is unchanged
   * - write to ``APPLY`` with bit 0 = 0
     - no effect, no error
   * - write to a staged register while an apply is pending
     - taken; the handshake in flight carries the applied copy, not the new value
   * - apply in the same cycle as a reload request after ``rst_n``
     - the apply wins, and its load also ends the reload
   * - apply while the reload after ``rst_n`` is in flight (about 80 ns after the release)
     - ``pslverr`` high, refused as an apply while pending
   * - apply while ``rst_n`` is asserted
     - taken unless an apply is pending; the core loads it when it leaves
       reset. Until ``clk`` has had an edge with ``rst_n`` asserted after
       power-up, it can be refused (*Integration notes*, *Clocks and resets*)
   * - ``rx_frame`` on a cycle with ``rx_valid`` low
     - ignored
   * - marker before alignment while the fill half waits to drain
     - ignored, the beats are discarded and the next marker is tried
   * - marker after alignment
     - restarts the pattern at slot 0 and adopts the shadow configuration; the FEC framing goes on
   * - receive disabled in traffic
     - beats in the pipeline complete, the fill half closes with erasures and is drained
   * - transmit disabled in traffic
     - ``enc_ready`` and ``tx_valid`` low, buffered bits discarded (see the
       specification, *Steady state and underrun*)
   * - encoder slower than the symbols
     - underrun cycles with ``tx_valid`` low, each counted in ``UNDERRUNS``
   * - ``enc_valid`` high while ``enc_ready`` is low
     - no transfer; ``enc_valid`` may fall, and ``enc_data`` change, while
       ``enc_ready`` is low

Faster speed grade
------------------

The faster speed grade (``mdm_slice_fast``) has the ports, registers and
outcomes above, with ``clk`` at 833 ps (1.2 GHz) and the functions of layout
revision 3, ``CONTROL`` bits 2 and 3 included. Its port budgets keep the
shares of the period of revision 1.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``rx_data``, ``rx_valid``, ``rx_frame``
     - input delay 483 ps
   * - ``tx_data``, ``tx_valid``
     - output delay 375 ps
   * - ``llr_data``, ``llr_valid``, ``llr_start``
     - output delay 350 ps
   * - ``enc_data``, ``enc_valid``, ``enc_ready``
     - input and output delay 333 ps, ``enc_ready`` leaves a flop
   * - APB
     - 4 ns in and out (40% of ``pclk``)

``rx_data``, ``rx_valid``, ``rx_frame``, ``enc_data`` and ``enc_valid`` each
enter a register with no logic ahead. The grade adds one cycle to the receive
lanes and one to the encoder input, and changes nothing else at the ports.

.. list-table::
   :header-rows: 1

   * - at the ports
     - faster grade against the 1.06 GHz grade
   * - sample on ``rx_data`` to its LLR written into the realign buffer
     - at most 10 cycles against 9. The drains, and so ``llr_valid``, follow one
       cycle later.
   * - beat accepted on ``rx_valid`` and ``rx_frame``
     - the same cycle, with the same alignment and marker rules
   * - ``enc_ready`` after ``rst_n`` or a transmit enable
     - low during ``rst_n`` and rises in the same cycle, the one after the first
       cycle in which the core's copy of ``tx_enable`` is set
   * - beat taken on ``enc_data`` to its bank write
     - three clock edges against two. The steps that carry its bits come one
       cycle later.
   * - ``enc_ready`` in traffic
     - falls by the same rule, with the same throughput when the encoder is
       always valid. A freed half raises it one cycle later. While the
       encoder pauses with the fill half lacking only its last beat and the
       other half full, it is low in every second cycle from the pause's
       second cycle on, until a beat comes or the other half is freed, so a
       beat offered then can wait one cycle.
   * - ``rx_enable``, ``tx_enable`` and ``tx_invert`` after an ``APPLY``
     - take effect in the same cycles. When beats are still in the lanes at a
       receive disable, the close and its drain come one cycle later, because
       the beats take one cycle more to leave the lanes.
   * - weights, pattern and ``rx_invert`` at a marker
     - adopted by the same marker beat, whose LLRs come one cycle later
   * - status flags and ``UNDERRUNS``
     - the same rules. Transmit running is set one cycle later, with the first
       step.

Derivative with 256-word banks
------------------------------

The derivative with 256-word banks (``mdm_slice_deep``) has the ports, pins,
port budgets, registers and outcomes of layout revision 1 with the functions
of layout revision 3, ``CONTROL`` bits 2 (``rx_invert``) and 3
(``tx_invert``) included, at the ``clk`` period of 943 ps. Every latency in
cycles is that of revision 3, at most 9 cycles from a sample on ``rx_data`` to
its LLR written into the realign buffer. The ten 256-word banks that replace
the twenty 128-word banks are not visible at the ports: the drain order,
``llr_valid``, ``llr_start``, the erasures, ``enc_ready`` and ``tx_valid``
follow the same rules in the same cycles. Software written for revision 1
must keep ``CONTROL`` bits 2 and 3 at zero: on the derivative they read back
as written and invert the received and transmitted Q.

Compact layout revision 2
-------------------------

The compact outline's layout revision 2 (``mdm_slice_compact_rev2``) has the
ports, pins, outline, port budgets, registers, outcomes and latencies of the
compact outline (the derivative's), with per-polarization weights. ``WEIGHTS``
bits 23:16 (``w16_y``) and 31:24 (``w64_y``) hold the weights of polarization
Y, and ``CONTROL`` bit 4 (``split_weights``) selects them for the odd lanes,
which carry Y (lane 2\ *t*\ +1 of a beat). With ``split_weights`` at 0 every
lane is demapped with bits 15:0, exactly as on the compact of release 1.6.
With it at 1 the even lanes use bits 15:0 and the odd lanes bits 31:16, each
polarization with the tree constants of its own weights. The new fields are
staged, applied and adopted with the others, reset to zero on ``presetn`` and
read back as written.

Software written for the compact of release 1.6 runs unchanged if it writes 0
to ``CONTROL`` bit 4. Two reads differ from that release: ``WEIGHTS`` bits
31:16 and ``CONTROL`` bit 4 return what was written, where release 1.6 reads
zero.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``split_weights`` 0 with any value in ``WEIGHTS`` bits 31:16
     - every lane uses ``w16`` and ``w64``, the LLRs of release 1.6
   * - a write of the Y weights or of ``split_weights`` and an ``APPLY`` between
       markers
     - every beat up to the next marker beat uses the old set on both
       polarizations, and that marker beat and every later one the new set
   * - ``split_weights`` changed alone, 1 to 0 or 0 to 1
     - as any change: the odd lanes take the new weights at the next marker
       beat, the even lanes keep theirs
   * - a write of ``WEIGHTS`` or ``CONTROL`` while an apply is pending
     - taken into the staged copy, including bits 31:16 and bit 4; the
       handshake in flight carries the applied copy
   * - ``APPLY`` during the reload after ``rst_n`` or while an apply is pending
     - ``pslverr`` high and refused, as for the other fields; the reload carries
       the applied Y weights and ``split_weights``
