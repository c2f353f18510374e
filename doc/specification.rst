mdm_slice specification
=======================

mdm_slice is one slice of the constellation stage of a coherent transponder DSP.
The receive path takes ``LANES`` dual-polarization samples a cycle from carrier
recovery, computes 4-bit max-log LLRs for 16QAM or 64QAM symbols, packs them into
FEC framing and hands whole FEC words to the decoder as 256-bit beats. The
transmit path takes hard bits from the FEC encoder, reads them back interleaved
and maps them to 4-bit I and Q levels for the pulse shaper. An APB3 register
file holds the pattern, the noise weights and the enables. The block is built in
ASAP7 and signed off flat as one level named ``mdm_slice`` at 1.06 GHz.

The RTL is frozen from commit 475f86d on, the commit whose layout passed the
whole sign-off. A later change of the RTL needs a reason from a report, a
review or a failing test, named in its commit. A change made after the base
masks, such as the spectral inversion of layout revision 3, is a patch in
``eco/`` on the frozen RTL and bench, applied to a copy by the build.

Ports and registers are specified in the interface description
(*mdm_slice interface*). This document gives the function, the pipeline, the
floorplan and the clocking.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``clk``
     - 943 ps (1.06 GHz)
     - datapath, sequencers, SRAM banks, shadow configuration
   * - ``pclk``
     - 10 ns
     - APB register file, the APB half of the configuration crossing

The two clocks are asynchronous. In the mode ``func`` the input ``scan_en`` is
held at 0. In the mode ``shift`` it is held at 1 and both clocks run at 10 ns.
No other mode is signed off.

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``presetn``
for ``pclk``. Each is asserted asynchronously and released through a two-flop
reset synchronizer of its own domain. Every other flop takes the synchronizer's
output as a synchronous reset, which keeps every other flop scannable because
the kit's scan flops have no asynchronous reset. Registers that hold only data
(products, LLRs, window contents, SRAM write data) have no reset. Their contents
never reach an output while the matching valid is low. The faster grade also
leaves the registers of ``rx_valid``, ``rx_frame`` and ``enc_valid`` without
reset (*Faster speed grade*).

Clock gates (``ICGx1``, test enable on ``scan_en``) sit at the root of each group
of four demapper lanes and at the root of the transmit path. A gate's enable is
its functional enable OR the synchronized reset of ``clk``, so gated flops see
the reset. The lane gates are enabled while receive is enabled or a beat is in
the lanes. The transmit gate is enabled while transmit is enabled, and also
while ``tx_valid`` or ``enc_ready`` is still high, so that a disable always
reaches the idle state of the outputs before the clock stops.

Registers that hold their value for most cycles have gates of their own, each
enabled exactly in the cycles in which its registers load. The demapper's
magnitude gates are the exception: they follow the lane's format bit from the
sequencer in every cycle in which the lane group's clock runs, with or without
a beat in the lanes. These registers have
no reset, except the sequencers' pattern copies, whose gate is also enabled by
the reset because they load during reset. Every gate has its test enable on
``scan_en``, so each chain shifts through them.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enabled when
     - registers
   * - realign, one a bank (16)
     - ``clk``
     - the bank is written
     - write data, 64 bits
   * - realign, one a bank (16)
     - ``clk``
     - the bank is written or read
     - address, 7 bits
   * - transmit, one a bank (4)
     - transmit
     - the bank is written or read
     - address, 7 bits
   * - transmit queue, one an entry (4)
     - transmit
     - the entry is written
     - chunk, 64 bits
   * - shadow load
     - ``clk``
     - the shadow loads
     - pattern and both weights, 272 bits
   * - shadow constants
     - ``clk``
     - one cycle after the shadow loads
     - derived constants, 88 bits
   * - receive weights
     - ``clk``
     - a marker beat is accepted
     - adopted weights, 16 bits
   * - receive constants
     - ``clk``
     - the marker beat leaves the first product stage
     - adopted constants, 88 bits
   * - demapper 16QAM magnitudes, one a lane (10)
     - lane group
     - the lane's format bit is 0 (16QAM)
     - magnitudes, 30 bits
   * - demapper 64QAM magnitudes, one a lane (10)
     - lane group
     - the lane's format bit is 1 (64QAM)
     - magnitudes and their triples, 64 bits
   * - receive and transmit sequencer, one each
     - ``clk``, transmit
     - reset or a restart; transmit also while the next step begins at slot 0
       and while a step at slot 0 waits
     - pattern copy, 256 bits

The pattern copies do not rotate. Each sequencer reads the presented slots
from its copy at its slot position (see *Pattern and sequencer*).

Sizing parameter
----------------

``LANES`` (even, 6 to 10) sets the number of demapper lanes and so the symbols per
cycle in each direction. ``rx_data`` is 16 x ``LANES`` bits and ``tx_data`` is
8 x ``LANES`` bits. A beat carries ``LANES`` symbols, ``LANES``/2 symbol times on
both polarizations, and brings 4 x ``LANES`` to 6 x ``LANES`` LLRs. The first
synthesis is at 8 lanes. ``LANES`` is then set once, to the even value whose
placed cell count (after scan and repair) comes nearest 50,000.

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized cells
     - placed cells, taps aside
   * - 8
     - 34,401
     - 37,184
   * - 10
     - 39,643
     - 43,152

A lane synthesizes to about 2,000 cells rather than the 2,800 first estimated,
so even 10 lanes falls short of 50,000, and ``LANES`` is 10. The routed layout
of release 1.0 held 45,904 cells after the clock tree and repair. The clock
gates of release 1.1 took out the load multiplexers, and its layout holds
44,153. The base of release 1.2 holds 44,361, spares and their ties included.
At 10 lanes ``rx_data`` is
160 bits and ``tx_data`` 80 bits, and a beat brings 40 to 60 LLRs.

Receive path
------------

Samples
~~~~~~~

Lane *k* of a beat is ``rx_data[16k+15:16k]``, with I in the low byte and Q in the
high byte, both 8-bit two's complement. Lane 2\ *t* carries polarization X and
lane 2\ *t*\ +1 polarization Y of symbol time *t* of the beat. A beat is a cycle
with ``rx_valid`` high. ``rx_frame`` is read only on a beat.

Pattern and sequencer
~~~~~~~~~~~~~~~~~~~~~

The pattern has 128 slots, one symbol time each. Slot *s* holds two format bits,
pattern bit 2\ *s* for X and bit 2\ *s*\ +1 for Y, where 0 selects 16QAM and 1
selects 64QAM. A beat consumes ``LANES``/2 slots. Lane 2\ *t* of a beat at slot
position *p* takes pattern bit 2((\ *p*\ +\ *t*) mod 128) and lane 2\ *t*\ +1 takes
bit 2((\ *p*\ +\ *t*) mod 128)+1. The position advances by ``LANES``/2, modulo
128, on every accepted beat. An accepted beat with ``rx_frame`` high is slot 0
(its first symbol time takes slot 0).

The receive sequencer adopts the shadow configuration (pattern, both weights and
their derived constants) on every accepted beat that carries ``rx_frame``. That
beat and every later one use the adopted set through the whole pipeline, and
earlier beats still in the pipeline keep theirs. A configuration load therefore
reaches the receive path at the next frame marker.

Demapper
~~~~~~~~

A symbol's I and Q are demapped alike, as two Gray-coded PAM dimensions. Let *y*
be the 8-bit sample, *w* the weight of the symbol's format (``w16`` or ``w64``,
unsigned 8 bits) and *p* = *w* x *y* the product. Let *u* = \|\ *p*\ \|. The
constellation's decision levels, in sample units, are 0 and +-40 for 16QAM
(points at +-20 and +-60) and 0, +-32, +-64 and +-96 for 64QAM (points at
+-16, +-48, +-80 and +-112). Every constant below is a weight times a decision
level or offset and is derived once, when the shadow configuration loads.

16QAM, per dimension, with *K* = 40 x ``w16``:

.. list-table::
   :header-rows: 1

   * - LLR
     - *u* <= *K*
     - *u* > *K*
   * - b0 (sign)
     - *u*
     - 2\ *u* - *K*
   * - b1
     - *u* - *K*
     - *u* - *K*

64QAM, per dimension, with *K2*, *K4*, *K6*, *K10* and *K12* equal to 32, 64,
96, 160 and 192 times ``w64``:

.. list-table::
   :header-rows: 1

   * - LLR
     - *u* <= *K2*
     - *K2* < *u* <= *K4*
     - *K4* < *u* <= *K6*
     - *u* > *K6*
   * - b0 (sign)
     - *u*
     - 2\ *u* - *K2*
     - 3\ *u* - *K6*
     - 4\ *u* - *K12*
   * - b1
     - 2\ *u* - *K6*
     - *u* - *K4*
     - *u* - *K4*
     - 2\ *u* - *K10*
   * - b2
     - *u* - *K2*
     - *u* - *K2*
     - *K6* - *u*
     - *K6* - *u*

The b0 value is negated when *p* < 0. The other bits depend on *u* only. Every
piece is continuous at its breakpoints, so the comparison at a breakpoint may
take either side. The scaled value *v* is then reduced to the 4-bit LLR
*L* = min(7, max(-7, floor(*v* / 256))), an arithmetic shift right by 8 followed
by saturation. The code -8 is never produced.

A positive LLR means that the bit is more likely 0. These are the max-log LLRs
of Gray PAM, divided by 2*A* (*A* being the point spacing) and scaled by the
weight. The bits of a dimension are labelled as follows. b0 is 0 for a positive
level. For 16QAM b1 is 0 for the outer levels (+-60). For 64QAM b1 b2 is 11,
10, 00 and 01 for the magnitudes 16, 48, 80 and 112.

Spectral inversion
^^^^^^^^^^^^^^^^^^

With ``rx_invert`` set (layout revision 3), each symbol is demapped as its
complex conjugate (I, -Q). The sign of Q is inverted as it enters the first
product stage, while the magnitude *u* is formed from the sample as received.
Q.b0 is therefore the LLR of -*y* computed exactly as above, so it is the
negated LLR up to the floor's rounding (floor(-*v*/256) in place of
-floor(*v*/256)), and Q.b1 and Q.b2, which depend on *u* only, are unchanged.
The one sample whose negation 8 bits can't hold is *y* = -128. Its Q.b0 is
that of a sample of +128 (*u* = 128 *w*), which can exceed that of +127 where
the LLR does not saturate. I is never changed.

``rx_invert`` is part of the set that the receive path adopts with its marker
beat, together with the weights. The first symbol demapped with a new value
is lane 0 of the first accepted beat that carries ``rx_frame`` after the
shadow configuration has loaded, and every earlier beat keeps the old value
through the whole pipeline.

A symbol's LLRs are in this order: 16QAM I.b0, I.b1, Q.b0, Q.b1, and 64QAM I.b0,
I.b1, I.b2, Q.b0, Q.b1, Q.b2. Both formats' products are formed for every symbol.
From the magnitudes on, only the symbol's own format is loaded, so the other
format's trees hold their last inputs, and the lane's format selects at the end.

Stream and compaction
~~~~~~~~~~~~~~~~~~~~~

The LLRs of an accepted beat form a contiguous vector in lane order, lane 0
first, each lane giving 4 or 6 LLRs. The vectors of successive accepted beats
form the LLR stream. Stream word *s* holds stream LLRs 16\ *s* to 16\ *s*\ +15,
LLR *i* of the word in bits 4\ *i*\ +3 to 4\ *i* of the 64-bit SRAM word.

Counts are always even, so the stream moves in pairs of LLRs and the fill level
is a pair index from 0 to 7. The stream is written into the window at its fill
level. The window holds the residue of at most 14 LLRs and the largest vector,
so it is four words (64 LLRs) at 6 and 8 lanes and five words at 10 lanes. The
requirements' 96-LLR window is an upper bound that no lane count in the range
fills, and a larger window would hold only unused registers. Every complete
word is written to the realign buffer, up to four a cycle, and the residue
stays as the open word, which is moved back to word 0 of the window each
cycle. In every cycle in which no beat
reaches the window and the open word holds at least one LLR, the open word is
written padded with zero LLRs, and it is written again, whole, when it
completes. The SRAM has no write mask, so the whole word is always written.

Realign buffer and FEC framing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds two halves. A half holds 1,024 stream words: 8 FEC words of
2,048 LLRs, or 256 chunks of 64 LLRs. Chunk *c* = *s* div 4 of a half goes to
FEC word *f* = *c* mod 8 as its beat *b* = *c* div 8. Word *s* is stored in
group *j* = *s* mod 4, in bank (half, *f* mod 2) of that group, at address
(*f* div 2) x 32 + *b*. There are 16 banks of 128 x 64 bits (4 groups, 2 halves,
2 parities). Four consecutive words of one half go to four groups, and words of
different halves go to different banks, so no bank is written twice in a cycle.
Each bank has its own write register.

After reset the fill half is half 0. A half is closed by count when its word
1,023 has been written, and the stream goes on in the other half. It is closed
by a receive disable when it holds at least one LLR (see below). A closed half
is drained, starting after its last write: 256 beats back to back, FEC word 0 to
7, beats 0 to 31 of each. Beat *b* of FEC word *f* carries chunk *c* = 8\ *b* +
*f*, which is stream words 4\ *c* to 4\ *c*\ +3, word 4\ *c*\ +\ *j* in
``llr_data[64j+63:64j]``. ``llr_start`` is high on beat 0 of each FEC word. A
word whose stream index is at or past the number of words written before the
close is drained as zero LLRs (erasures). The decoder has no ready, and
``llr_data`` is zero while ``llr_valid`` is low.

The first beat of a drain is on ``llr_valid`` 10 cycles after the sample beat
that completes the half (11 in the faster grade). After a close by a receive
disable it comes at the later of 6 cycles after the first cycle in which the
core's copy of ``rx_enable`` is clear and 11 cycles after the last sample beat
accepted (12 in the faster grade), so at most 9 cycles after that first cycle
(10 in the faster grade). A drain queued behind another starts within 4 cycles
of the other's last beat.

Filling a half takes at least 16,384 / (6 x ``LANES``) cycles (342 at 8 lanes,
273 at 10) and draining it takes 256, so after a close by count a half is
always drained before the stream returns to it. After a close by a receive
disable the other half may still be draining, and alignment then waits until
the fill half is free (*Alignment and frame markers*).

Alignment and frame markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame marker re-arms the pattern and never moves the FEC framing, because the
far transmitter neither pads nor restarts FEC words at a frame. The receive path
is aligned by the first marker it accepts after reset or after a receive enable.
Before that marker, beats are discarded. The alignment beat is stream word 0,
LLR 0 of the fill half. After alignment every beat is accepted, and markers only
restart the pattern at slot 0 and adopt the shadow configuration. To realign
after a slip, clear ``tx_enable`` at the far end, clear and set ``rx_enable``,
then set ``tx_enable`` at the far end, so that the receiver aligns on the far
end's first step.

When receive is disabled (``rx_enable`` 0 in the shadow configuration), no new
beat is accepted. Beats already in the pipeline are completed. The fill half is
then closed if it holds at least one LLR: its open word is written padded, the
half is drained with erasures from the closing count on, and the other half
becomes the fill half. Beats accepted before the shadow load that disables
receive are completed, and later beats are not accepted. An alignment marker is
taken only when the previous close has been written and the fill half is
neither queued for its drain nor draining. Markers seen earlier are ignored.
While the fill half is still draining, the first marker that can align is on
``rx_frame`` in the third cycle before that drain's last beat on
``llr_valid``. A disable and an enable applied back to back take about 130
cycles, less than one drain, so after a close the first markers can be ignored
for up to 512 cycles (a close queued behind another drain).

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A sample presented in cycle 0 is written into its bank at the clock edge that
ends cycle 7 (8 edges after the sample).

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 1
     - capture at the west pins, no logic ahead
   * - 2
     - sequencer lookup, first product stage
   * - 3
     - products
   * - 4
     - both LLR trees, format select, saturation
   * - 5
     - compacted vector, total count
   * - 6
     - window, complete words and residue
   * - 7
     - bank write registers (data, address, enable)
   * - 8
     - SRAM write

LLRs left in the open word are written padded at the next cycle in which no beat
reaches the window, or whole with the next beat, so they wait at most one more
cycle. The bound from sample to bank write is therefore 9 cycles against the
10-cycle budget of the decoder's frame timer. The project's latency test
measures every LLR on the RTL and on the routed netlist of each layout
revision.

The window's fill level is a one-cycle loop that drives every rotator select. It
is computed a cycle ahead from the registered count, decoded into select
registers and replicated so that no register drives more than about 64 mux
selects. Because the residue moves back to word 0 each cycle, the fill level
has 8 values and every window slot chooses among 8 pairs of the incoming
vector. A 96-LLR circular window would give the fill level 48 values, so that
every slot would choose among up to 30 pairs (at 10 lanes) and every flushed
word among 6 window words. It would lengthen this loop and widen the crossbar,
not shorten them. In the routed layout the crossbar and window paths keep
141 ps of setup slack at SS.

Transmit path
-------------

Encoder writes
~~~~~~~~~~~~~~

The encoder writes FEC words contiguously, 64 bits a beat, 32 beats a FEC word,
bit 0 of ``enc_data`` first. A beat is a cycle with ``enc_valid`` and
``enc_ready`` both high. The transmit buffer has two halves of 8 FEC words (256
beats) in four banks. Beat *b* of FEC word *f* of the fill half goes to bank
(half, *f* mod 2) at address (*f* div 2) x 32 + *b*. ``enc_ready`` is high while
transmit is enabled, the core is configured and the fill half has room (the
faster grade counts one beat more while ``enc_ready`` is high; see *Faster
speed grade*). After reset or a transmit enable the fill half is half 0, and
the halves alternate.

Reads and unpack
~~~~~~~~~~~~~~~~

A full half is read once the previous half has been read completely. Chunk *c*
(0 to 255) of a half is the word of FEC word *c* mod 8, beat *c* div 8, one SRAM
read a chunk. The transmitted bit stream is these chunks in order, bit 0 of
each first. A half becomes free for the encoder when its last chunk has been
read. A step that waits for a half, the first step after reset or a transmit
enable or the step after an underrun, is on ``tx_data`` 7 cycles after the
cycle of that half's last encoder beat (8 in the faster grade).

The unpack window holds at least 128 bits. Each cycle in which it holds enough
bits for the step, it cuts ``LANES`` groups in lane order, 4 bits for a 16QAM
lane and 6 for a 64QAM lane, and registers the mapped levels on ``tx_data``
with ``tx_valid`` high. A group's bits are, in stream order, I.b0, I.b1, Q.b0,
Q.b1 (16QAM) or I.b0, I.b1, I.b2, Q.b0, Q.b1, Q.b2 (64QAM). Symbols that
straddle two halves take bits from both. Lane *k* of ``tx_data`` is
``tx_data[8k+7:8k]``, the I level in the low nibble and the Q level in the
high nibble, 4-bit two's complement. ``tx_data`` is zero while ``tx_valid`` is
low.

.. list-table:: Gray map
   :header-rows: 1

   * - format
     - bits (b0 b1 or b0 b1 b2)
     - level
   * - 16QAM
     - 00, 01, 11, 10
     - +3, +1, -1, -3
   * - 64QAM
     - 001, 000, 010, 011
     - +7, +5, +3, +1
   * - 64QAM
     - 111, 110, 100, 101
     - -1, -3, -5, -7

With ``tx_invert`` set (layout revision 3), the Q level of every symbol is
negated at the pins, after the output registers. A level is odd, so its
negation inverts bits 3 to 1 of the nibble and keeps bit 0. The inversion is
qualified by bit 0 itself, so the zero that stands on ``tx_data`` while
``tx_valid`` is low stays zero. The I level is
never changed. ``tx_invert`` takes effect with the enables: the levels on
``tx_data`` are negated from the first cycle in which the core's copy of the
enables holds the new value, which is the second cycle after the shadow load.
The first symbol affected is lane 0 of the step presented in that cycle.

This is the labelling of the demapper, so a level sent as *y* = level x 20
(16QAM) or level x 16 (64QAM) comes back with LLR signs that give the sent bits.

The transmit sequencer uses the receive sequencer's slot rule. It starts at slot
0 with the first step after reset or a transmit enable, advances ``LANES``/2
slots a step and adopts the shadow pattern at the start and at each step that
begins at slot 0. Such a step takes the shadow pattern as it stands three
cycles before the step is on ``tx_data``, also when it waits for the first
half or in an underrun. A step that runs past slot 127 without beginning at
slot 0 takes its slots from the pattern adopted before. The read pointer of
the unpack window is a one-cycle loop like the receive fill level, and is
built the same way.

Steady state and underrun
~~~~~~~~~~~~~~~~~~~~~~~~~

A step takes 32 to 48 bits at 8 lanes against the encoder's 64, so once the
first half is full ``tx_valid`` stays high in every cycle as long as the encoder
keeps up. A cycle after the first step in which the window lacks the bits of the
next step is an underrun: ``tx_valid`` is low, nothing is consumed, the
sequencer holds its slot and the underrun count increases by one. The count
saturates at 65,535 and is cleared only by ``rst_n``. An underrun is counted
where the window is read, two cycles before ``tx_valid`` shows it. At a
transmit disable, every underrun cycle up to the one before the core's copy of
``tx_enable`` clears is counted, so the first cycle in which the disable holds
``tx_valid`` low can count.

When transmit is disabled (``tx_enable`` 0 in the shadow configuration), the path
returns to its reset state: ``enc_ready`` and ``tx_valid`` are low from the
cycle after the first cycle in which the core's copy of ``tx_enable`` is clear
(the third cycle after the shadow load), every buffered bit is discarded and
the sequencer returns to slot 0. A later enable starts afresh, and the encoder
must then start a new FEC word.

Configuration
-------------

The register file keeps three copies of the configuration (``rx_enable``,
``tx_enable``, ``w16``, ``w64``, the 256-bit pattern and, in layout revision 3,
``rx_invert`` and ``tx_invert``). The staged copy is
what software writes and reads. The applied copy, in the APB domain, is loaded
from the staged copy by an accepted write to ``APPLY`` and by nothing else. The
shadow copy, in the core, is loaded from the applied copy by a four-phase
request and acknowledge. The request rises after an apply. The core loads the
pattern and the weights on the request's synchronized rising edge, at the third
or fourth ``clk`` edge after the ``pclk`` edge that completes the ``APPLY``
write, and the enables and the tree constants, derived from the loaded weights,
one edge later, when it also raises the acknowledge. The receive path adopts the
weights with its marker beat and the constants one cycle later, as that beat
leaves the first product stage, so a load in any cycle around a marker gives
the beat one matching set. The request falls when the
acknowledge has been seen, and the handshake ends when the acknowledge has
fallen. An apply ends within 6 ``pclk`` cycles of the write's edge while
``clk`` runs. It is pending from the write until that end, and ``APPLY``
refuses a second apply while one is pending. The applied copy is held stable
throughout, which makes the shadow load a qualified crossing of the synchronized
request.

The enables take effect when the shadow loads. The pattern, weights and
constants are adopted by the receive path at its next accepted marker and the
pattern by the transmit path at its next step that begins at slot 0, so that
every symbol uses one consistent set. ``rx_invert`` loads with the weights and
is adopted with them. ``tx_invert`` loads with the enables and takes effect with
them.

After ``rst_n`` the core is unconfigured. It requests a reload, which the APB
domain serves from the applied copy with the same handshake once no apply is in
flight. The reload counts as a pending apply, so an apply written during it is
refused like any other apply while one is pending. Until the shadow has loaded, the core accepts no traffic. A half-written
staged configuration therefore never reaches the core.

Status flags (core configured, receive aligned, transmit running) cross into
``pclk`` through two-flop synchronizers. The underrun count crosses in Gray code,
one synchronizer a bit, beside a zero flag with a synchronizer of its own, and
``UNDERRUNS`` reads zero while the synchronized flag is set. ``rst_n`` sets the
flag at its first ``clk`` edge and clears the Gray word only at the first edge
after the core leaves reset, at least two edges later, so a sample that mixes
old and cleared bits is never shown. The flag falls with the first underrun
counted after ``rst_n``. The synchronized APB reset freezes the core's request
detector, so the reset of the APB domain alone never loads or unloads the
shadow.

Reset outcomes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone, in traffic
     - ``llr_valid``, ``tx_valid`` and ``enc_ready`` are low from the first
       ``clk`` edge after the assertion until release, and ``rx_valid`` is
       ignored. A beat taken on ``enc_data`` at that edge is discarded. Every buffered LLR and bit, the drain in
       progress and the underrun count are lost. After release the core reloads
       the applied configuration, the receive path waits for a marker and the
       transmit path starts at half 0 and slot 0. The receive path finds the
       FEC framing again only when the far transmitter restarts
       (*Alignment and frame markers*). The APB domain is unaffected,
       and an apply in flight completes.
   * - first cycle after ``rst_n``
     - a beat on ``rx_data`` is discarded and ``enc_ready`` is low.
   * - ``presetn`` alone, in traffic
     - traffic goes on unchanged on the shadow configuration. The staged and
       applied copies return to their reset values, an apply in flight is
       abandoned (the core keeps what it loaded) and ``pready`` is low while the
       domain is in reset. The core keeps its configuration until the next apply.
   * - ``presetn`` during the reload after ``rst_n``
     - the core loads either the applied copy from before the reset or the
       reset values, and becomes configured.
   * - first access after ``presetn``
     - completes with no wait state. The read-write registers read zero.
       ``STATUS`` bits 1 to 3 and ``UNDERRUNS`` read zero in an access that
       completes on the first or second ``pclk`` edge after ``pready`` rises,
       and the live state after that.

Floorplan
---------

The die is a rectangle of 1.6:1, long east to west. The core is sized for 47%
utilization of cells after scan, taps, spares and macros, and the die adds a
margin of 2.16 um on each side. The floorplan step derives the size from the
synthesized netlist. At 10 lanes the standard cells take 5,269 um2, the swap
to scan flops adds 519 um2 for 7,122 flops, the taps about 157 um2, the spares
at most 192 um2 (84 clusters) and the 20 SRAMs 7,223 um2. At 47% this asks for
28,425 um2 of core. The core is made 216.864 x 133.92 um (29,042 um2), whose
height is a whole number of macro rows on the 2.16 um grid, so utilization
starts at 46.0%, and the die is 221.184 x 138.24 um (30,576 um2). Release 1.1,
without spares, had a core one macro-grid step smaller and a die of
217.728 x 136.08 um.

::

   north: APB, clocks, resets
   +---------------------------------------------------------------+
   | apb_regs, config_sync          | realign group 0: [B B][B B]  |
   | rx_capture | demap lanes | pack| realign group 1: [B B][B B]  | east:
   |  (west     | 0..7        | win-| realign group 2: [B B][B B]  | llr_* beside
   |   pins)    | sequencer   | dow | realign group 3: [B B][B B]  | their group
   |-----------------------------------------------------------------|
   | tx_data regs (SW) | tx_unpack, TX sequencer | tx banks [B B][B B] | enc_*
   +---------------------------------------------------------------+
   south: west half free for the rev 2 TX pins, scan in the east half

Each realign group is a row of four banks in two facing pairs (MY then R0), so
each pair shares a channel of at least 14 um for both banks' write and read
registers. The gather for output slot *j* is a 4:1 choice inside group *j*,
registered next to ``llr_data[64j+63:64j]``. The transmit banks form the same
kind of row in the south-east corner, beside ``enc_*``. The ``tx_data``
registers sit in the south-west corner, within reach of both the rev 1 and the
rev 2 pins.

Power grid and clock tree
-------------------------

The grid has M1 and M2 rails, M5 and M6 straps and M7 and M8 straps, with the
supply pins on the top strap layer. M5 straps cross each SRAM's M4 supply pins.
Signals route on M2 to M7. Static IR drop is judged at 3% per rail with each
SRAM counted at 3 mW.

One tree serves ``clk`` and one ``pclk``, with the clock gates inside it. Each
SRAM clock pin has its own buffer on the register tree, three stages above the
register nearest to it, counting a gate as a stage and never below a gate, so
that the SRAM is clocked ahead of the registers that write it. Hold repair pads
the few SRAM pins that still need it. Registers on port paths are balanced to
within 30 ps of their mean arrival.

Scan
----

Sixteen chains are stitched by location after global placement. Chains 0 to 14
hold ``clk`` flops and chain 15 holds ``pclk`` flops, so no chain crosses
domains and no lockup latch is needed. No chain ends on a synchronizer's first
stage. The reset synchronizers' flops have an asynchronous reset and stay out
of the chains.

Spare cells
-----------

The base layers carry spare cells, so that a late functional change can be
made in the metal and via layers alone. Spares are placed in clusters on a
grid of 18 um pitch in x and y over the standard-cell area. The first point
lies 9 um inside the core's south-west corner, and a point is used wherever
the cluster's box lies on standard-cell rows clear of the SRAMs and their
halos. Every region of the floorplan above therefore has spares: the demapper
lanes and the pack crossbar, the realign write registers in the channels
between the banks, the transmit unpack and Gray map in the south-west beside
both sites of the ``tx_data`` pins, and the APB registers and configuration
transfer in the north-west. Most cells lie within 13 um of a cluster. The last
row of the grid stands 17 um below the core's north edge, so cells along that
edge lie up to 19 um from one.

.. list-table:: Cluster contents
   :header-rows: 1

   * - cell
     - count
     - inputs tied to
   * - ``INVx1``
     - 2
     - ``TIELOx1``
   * - ``BUFx2``
     - 2
     - ``TIELOx1``
   * - ``NAND2x1``
     - 2
     - ``TIEHIx1``
   * - ``NOR2x1``
     - 2
     - ``TIELOx1``
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - ``TIELOx1``
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - ``TIELOx1``
   * - ``AO22x1``
     - 2
     - ``TIELOx1``
   * - ``SDFHx1`` on ``clk``
     - 2
     - D on ``TIELOx1``
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -

The gates are LVT, so that a patch driven through a long wire keeps its speed,
and the flops are RVT like the design's own. The four clusters nearest the
centre of the APB register file also hold two ``SDFHx1`` on ``pclk`` each.
Spare gates and ties are kept from optimization, and the gates' outputs are
left open. Spare flops are clocked from the ungated branch of the tree, have
``SE`` on ``scan_en`` and are stitched into the scan chains like any other
flop, so a spare flop's ``QN`` drives the next flop's ``SI``. A spare flop put
to use is therefore scanned, and no chain changes in a metal-only change. A
register added by such a change is on the ungated clock, and takes its enable
through an ``AO22x1`` and its synchronous reset through a ``NOR2x1`` or
``AOI21x1`` instead of a clock gate. The kit's scan flop has only ``QN``, so
a register that is read in true form also takes an inverter.

The mix covers a register field with its decode and enable (flops, AO22 as
multiplexers, NAND, NOR and inverters), a sign or bit inversion across the
lanes (XOR and XNOR), and buffers for a net that must reach across a region.
One cluster holds 16 spare cells and two ties. The floorplan counts the
spares at one cluster for every grid point of the core, an upper bound, when
it sizes the die for 47% utilization. At 10 lanes 47 points clear the SRAMs,
so the layout holds 760 spare cells and 94 ties, 1.7% of the placed cells
(1.9% with the ties), within the 1% to 2% usual for a block of this size. Fewer would leave regions such as the channels between the banks with
one cluster or none, and more would add cell area that the 47% starting
utilization does not allow for. The spare flops add clock power, which is
recorded with the sign-off's power breakdown.

A metal-only change must keep every base cell in its place and size, fill
included. It connects spare inputs and outputs in place of their ties, and
the patch is taken from the synthesized changed RTL, never edited by hand.

Layout revision 2
-----------------

Revision 2 comes with the top level's floorplan revision 2. The sample inputs
get 613 ps of input delay and the LLR outputs 472 ps of output delay, in mode
``func``. ``tx_valid`` and ``tx_data`` move to the west half of the south edge
in the same order: on the west edge they run from ``tx_valid`` in the north
through ``tx_data[79]`` down to ``tx_data[0]``, and on the south edge they run
in that order from west to east. Every other pin stays where it is.

Revision 2 is an ECO on the revision 1 routed database and is built by a
script from it, so both revisions share the netlist, the placement and the
clock tree. No clock cell is added, resized or moved, and every register and
SRAM clock pin keeps its arrival within 5 ps at SS and FF. At most 2,500
instances may be added or moved, and no macro moves. The latency at every port
is that of revision 1.

Layout revision 3
-----------------

Revision 3 adds spectral inversion (``rx_invert`` and ``tx_invert``) as a
metal-only change on the revision 2 routed database, with the budgets and
pins of revision 2. Its RTL and testbench are the base files with the
patches of the ECO applied. A script synthesizes the changed RTL, compares it
by simulation with the revision 2 netlist, takes the logic that feeds every
changed register, output and macro pin back to nets that the base already
has, maps it onto the spare kinds and connects free spares, chosen for each
kind so that the farthest cell from its connections is as near as it can be. No
cell is added, removed, moved or resized, the fill stays, and only the metal
and via layers change. Every clock pin keeps its arrival within 5 ps of
revision 2.

Faster speed grade
------------------

The faster speed grade, signed off as ``mdm_slice_fast``, is the same 10-lane
slice with the function of revision 3, closed at 1.2 GHz. It is a set of base
layers of its own in the outline of revision 1, with the ports, pin sites and
pin order of revision 1, and its top module is ``mdm_slice``. Its RTL is that
of revision 3 with six modules replaced: the demapper lane, the receive
control, the slot sequencer, the sample capture, the transmit buffer and the
top, which wires the new lane stage. Every other module, the testbench and
the model are those of revision 3.

The grade serves the top level's floorplan revision 1 alone, the one that
revision 1 tapes out in, so either grade drops into the same place there. It
is not offered for floorplan revision 2: at 65% of 833 ps the sample inputs
would leave 292 ps inside the block, and the revision 2 layout of release 1.2
needs 291 ps of it for uncertainty, skew, setup and the input and hold
buffers. That grade would need a pin change of its own and a new plan for the
sample inputs' hold. It takes no layout revision of its own.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The port budgets keep the shares of the period that revision 1 gives them.

.. list-table::
   :header-rows: 1

   * - item
     - 1.06 GHz grade (revision 1)
     - faster grade
   * - ``clk`` period
     - 943 ps
     - 833 ps (1.2 GHz)
   * - ``pclk`` period
     - 10 ns
     - 10 ns
   * - setup uncertainty, derate, corner
     - 28 ps, 5% OCV, SS
     - 28 ps, 5% OCV, SS
   * - ``rx_data``, ``rx_valid``, ``rx_frame``, input delay (58%)
     - 547 ps
     - 483 ps, so 350 ps inside
   * - ``tx_data``, ``tx_valid``, output delay (45%)
     - 424 ps
     - 375 ps
   * - ``llr_data``, ``llr_valid``, ``llr_start``, output delay (42%)
     - 396 ps
     - 350 ps
   * - ``enc_data``, ``enc_valid`` input delay and ``enc_ready`` output delay (40%)
     - 377 ps
     - 333 ps, so 500 ps inside
   * - APB, in and out (40% of ``pclk``)
     - 4 ns
     - 4 ns

Receive lanes
~~~~~~~~~~~~~

The lanes of the 1.06 GHz grade hold three stages of logic between the capture
and the LLR register. The estimate that times release 1.2's layout at 833 ps
gives them about 2,650 ps of path at SS, which fit four stages of 833 ps. The faster grade
therefore has four lane stages, each of about a quarter of that path. Its LLR
stream is the one of revision 3, bit for bit, one cycle later.

Two changes of form make the cut even. The weights reach the lanes late,
through the marker's select of the weights and their spread to ten lanes, so
the first stage ends after three levels of carry-save adders and leaves the
carries to the second. The first stage also multiplies the sample's low six
bits as they are, so that no inversion of the sample precedes the multiplier.
With *p* the product of the low six bits and *t* bit 6, the scaled magnitude
is *u* = *p* + 64 *w t*, or *u* = 128 *w* - 64 *w t* - *p* for a negative
sample, whose magnitude is 128 less its low seven bits. The second stage adds
the two words, inverted for a negative sample, and a third word that holds the
multiple of the weight and, for a negative sample, the 2 that completes the
negation of the two words.

The first stage forms one product per dimension, with the weight of the
beat's own format. The formats of the beat in the capture register are known
in its capture cycle, because they are the formats that the receive sequencer
presents after that edge. An accepted marker takes the first step of the
pattern it adopts. Any other beat takes the sequencer's next step while a beat
is in the first stage, and the presented step while that stage is empty. The
select is made from registers alone (the capture register's marker flag, the
first stage's valid, the shadow pattern and the sequencer's two format
registers). The marker flag stands in for the acceptance, which keeps the
acceptance logic out of the weight select. A beat that is not accepted may
take either weight, because its LLRs are never placed. The magnitude stage
keeps its registers per format and loads only the beat's own format, whose
weight formed the product, so every LLR is the one of revision 3.

The comparisons of the magnitude with the decision levels made the longest
path of the trees. Each decision level is the weight times a constant *c* (40
for 16QAM, 32, 64 and 96 for 64QAM), so for *w* > 0 the magnitude *u* = *w*
\|\ *y*\ \| lies above it exactly when \|\ *y*\ \| > *c*. The first stage takes
these four range flags from the sample and they travel with it. With *w* = 0
every piece of a bit is equal, so the selection does not matter. The trees
select the same pieces as in revision 3, and the constants are adopted as in
revision 3, when the marker beat leaves the first stage, and used only in the
third.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - contents
   * - 1
     - capture
     - samples, valid and marker at the west pins, no logic ahead
   * - 2
     - products, own format only
     - per dimension, the weight of the beat's format times the low six
       sample bits as a sum word and a carry word of 14 bits each, bit 6, the
       sample's sign, the sign of b0 (with ``rx_invert`` applied to Q) and
       four range flags
   * - 3
     - magnitudes, own format only
     - *u* of each dimension (15 bits) and the format's range flags
   * - 4
     - selected pieces, own format only
     - the piece of each LLR bit that the range flags select, floor(*v* /
       256) in 11 bits, and the sign of b0
   * - 5
     - LLRs
     - saturation, the negation of b0, format select
   * - 6
     - compacted vector, total count
     -
   * - 7
     - window, complete words and residue
     -
   * - 8
     - bank write registers (data, address, enable)
     -
   * - 9
     - SRAM write
     -

The receive control carries the beat's valid, its placement selects and its
pair count through the new stage, and counts it among the stages that keep
the lane clocks running and hold off an alignment or a close. Both weights
of a beat are registered beside its products for the second stage, where each
format's magnitudes take their own. The product stage has no gate of its own
and loads in every cycle of the lane group's clock. The magnitude gates still
follow the lane's format bit from the sequencer, which for an accepted beat
is the format that the product was formed for. In a cycle with no accepted
beat the product may take either weight and the other format's magnitudes may
load it, but no such value is ever placed. The choice relies on the receive
sequencer adopting a pattern only at a marker, never at a wrap. Two gates a lane more, enabled by the format bit of the
magnitude stage, load the selected pieces of the beat's own format.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enabled when
     - registers
   * - demapper 16QAM magnitudes, one a lane (10)
     - lane group
     - the lane's format bit is 0
     - magnitudes and range flag, 32 bits
   * - demapper 64QAM magnitudes, one a lane (10)
     - lane group
     - the lane's format bit is 1
     - magnitudes and range flags, 36 bits
   * - demapper 16QAM pieces, one a lane (10)
     - lane group
     - the magnitude stage's format bit is 0
     - selected pieces, 44 bits
   * - demapper 64QAM pieces, one a lane (10)
     - lane group
     - the magnitude stage's format bit is 1
     - selected pieces, 66 bits

The registers of ``rx_valid``, ``rx_frame`` and ``enc_valid`` take no reset
in the faster grade, so that no gate stands between these pins and their
registers, as none stands ahead of ``rx_data`` and ``enc_data``. A sample beat
is accepted only once the core is configured, and the reset clears that. An
encoder beat counts only with the registered copy of ``enc_ready``, which
reset and a transmit disable clear. A value captured during reset is never
taken.

Sequencers
~~~~~~~~~~

Each slot sequencer keeps the slot position of the next step and that step's
formats in registers. The formats are read from the adopted copy one cycle
ahead, at the position of the step after the presented one, so that a step
only adds up the lane offsets and the total from registered formats. A
restart takes both steps from the shadow pattern. The transmit sequencer does
the same at a step that begins at slot 0 and in every cycle in which such a
step waits. Format, offsets and total are those of the 1.06 GHz grade in every
cycle. The receive sequencer also gives its next step's formats to the
receive control, for the weight select of the first lane stage.

Encoder input
~~~~~~~~~~~~~

``enc_data`` and ``enc_valid`` are registered at the east pins with no logic
ahead, together with the value of ``enc_ready`` in the same cycle. A beat is
written into the buffer one cycle after its handshake. While ``enc_ready`` is
high one beat is assumed on its way, and ``enc_ready`` stays high only if the
half that takes the beat after it has room. With the encoder always valid the
assumption holds in every cycle, so ``enc_ready`` falls as in the 1.06 GHz
grade and the throughput is the same. A freed half raises ``enc_ready`` one
cycle later than in the 1.06 GHz grade, because its reads follow its writes
one cycle later. If the encoder pauses while the fill half lacks only its last
beat and the other half is still full, ``enc_ready`` is low in every second
cycle of the pause from its second cycle on, until a beat comes or the other
half is freed, so a beat offered at the end of the pause can wait one cycle.
No beat is lost or taken twice, and a transmit disable discards a
beat taken in its first cycle, as in revision 3.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - 1.06 GHz grade
     - faster grade
   * - sample on ``rx_data`` to its LLR written into the realign buffer
     - 8 edges, at most 9 cycles with the open word
     - 9 edges, at most 10 cycles with the open word
   * - encoder beat to its bank write
     - 2 edges
     - 3 edges
   * - a half's last encoder beat to a step that waits for the half, on
       ``tx_data``
     - as in *Reads and unpack*
     - one cycle more
   * - ``APPLY`` to receive and transmit enables, ``tx_invert``
     - as in *Configuration*
     - the same cycles
   * - marker beat to the LLRs that use its adopted weights, constants and ``rx_invert``
     - the marker beat itself
     - the marker beat itself, its LLRs one cycle later

The bound of 10 cycles from sample to bank write is the decoder's budget, met
exactly. In the project's latency test on this RTL every LLR lands in 9 or 10
cycles.

Differences from the 1.06 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 1.06 GHz grade
     - faster grade
   * - clock and port budgets
     - 943 ps, shares of 943 ps
     - 833 ps, the same shares of 833 ps
   * - lane stages from capture to LLR
     - three
     - four, bit for bit the same LLRs
   * - first-stage products
     - both formats, for every symbol
     - the beat's own format only
   * - sample to bank write
     - at most 9 cycles
     - at most 10 cycles
   * - sequencer
     - formats read from the position in the step's own cycle
     - formats read a cycle ahead
   * - encoder input
     - handshake and bank write decided from the pins
     - pins registered, bank write one cycle later
   * - ``rx_valid``, ``rx_frame`` and ``enc_valid`` registers
     - synchronous reset (``enc_valid`` enters logic)
     - no reset
   * - receive close after a disable, alignment after a close
     - once the three lane stages are empty
     - once the four lane stages are empty, one cycle later if beats are in
       the lanes

The RX fill-level loop and the TX read pointer stay one-cycle loops, built as
in the 1.06 GHz grade.

Layout
~~~~~~

The grade's layout is built by the same flow scripts as the 1.06 GHz grade,
which take its differences from its own settings file: its constraints, the
die and pin sites of revision 1 (a pin plan generated from the revision 1
routed layout), spares counted as placed, port budgets counted from
sign-off's reference register, and port buffers held through repair. The
floorplan, macro column, power grid, clock tree and scan chains are those of
revision 1. The spare plan of *Spare cells* holds with two changes, both from
the findings on revision 3. Each cluster holds two XOR2 and two XNOR2 cells,
because a change of the Q sign at the TX pins needs XOR-type gates beside the
port buffers. A cluster is also placed in every bank channel and in every
strip between the macro column's ends and the core edge that the grid
misses, and the grid is centred in the core height, so that every unit and
every bank channel has a cluster within 25 um.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and the placement and clock tree repairs choose the threshold
flavours as in the 1.06 GHz grade, and the global route's setup repair may
add SLVT cells where a path misses. The pipeline cuts above keep the paths
short enough that this stays small, and the routed share is held under 25%
by the project's own check on the routed layout, not at placement, since the
global route's repair can move it by several points. A step that raises
thresholds by slack after the global route was tried and not kept.

Derivative with 256-word banks
------------------------------

The derivative with 256-word banks, signed off as ``mdm_slice_deep``, is the
10-lane slice of revision 3 at 1.06 GHz built with deeper memories. Every bank
is a ``fakeram_256x64`` of the same kit, so the 20 banks of 128 words become
10 banks of 256 words. The ports, widths, clocks, modes, scan chains and
function are those of revision 3, ``rx_invert`` and ``tx_invert`` included,
and so is every latency in cycles. The port budgets and every other
limit are those of revision 1 (*Clocks and budgets*, first column). The top
module is ``mdm_slice``. Figures of the derivative in this section come from
its record sign-off, on the build of commit 0004429, and those of revision 1
from the record of release 1.2.

The derivative serves the top level's floorplan revision 1 as a drop-in for
revision 1. Its outline, pin sites and pin order are those of revision 1, and
its sign-off compares them with the revision 1 routed layout. It takes no
layout revision of its own. Each bank carries its own test collar and repair
at the chip level, and a chip of 32 slices holds 320 banks in place of 640.

The RTL is that of revision 3 with three modules replaced: the SRAM wrapper
(``sram_256x64`` in place of ``sram_128x64``), the realign buffer and the
transmit buffer. Every other module, the testbench and the reference model
are those of revision 3.

Banks and addressing
~~~~~~~~~~~~~~~~~~~~

A 128-word bank holds half of the 256 words that a group receives in one
half, which is why revision 3 splits each group's half by the parity of the
FEC word. A 256-word bank holds them all, so the parity split is dropped and
each group has one bank for each half.

.. list-table::
   :header-rows: 1

   * - buffer
     - revisions 1 to 3
     - derivative
   * - realign banks
     - 16: group *j*, half, parity *f* mod 2
     - 8: group *j*, half
   * - realign address
     - (*f* div 2) x 32 + *b*
     - *f* x 32 + *b*
   * - transmit banks
     - 4: half, parity *f* mod 2
     - 2: half
   * - transmit address
     - (*f* div 2) x 32 + *b*
     - *f* x 32 + *b*
   * - gather for ``llr_data[64j+63:64j]``
     - 4:1 inside group *j*
     - 2:1 inside group *j*

Stream word *s* of half *h* goes to group *j* = *s* mod 4 as before, and is
stored in bank (group *j*, half *h*) at address *f* x 32 + *b*, where chunk
*c* = *s* div 4 of the half belongs to FEC word *f* = *c* mod 8 as its beat
*b* = *c* div 8. Address bits 7 to 5 are therefore the FEC word and bits 4 to
0 its beat. The drain of beat *b* of FEC word *f* reads address *f* x 32 + *b*
in the drain half's bank of every group.

Encoder beat *k* of a transmit half (*k* = 0 to 255, FEC word *f* = *k* div
32, beat *b* = *k* mod 32) is written to the half's bank at *f* x 32 + *b*,
which is address *k*, so the encoder fills a bank in address order. A read of
chunk *c* of the half takes address (*c* mod 8) x 32 + *c* div 8.

The stream, the framing, the erasures, the drain order, ``llr_start`` and the
rules of ``enc_ready`` are those of *Realign buffer and FEC framing* and
*Transmit path*. Only the bank that holds a word and its address change.

The clock gates of the banks (*Clocks, resets and modes*) follow the banks.
Each realign bank has a gate for its 64-bit write data and one for its 8-bit
address, eight of each, and each transmit bank a gate for its 8-bit address,
two in all.

Bank accesses
~~~~~~~~~~~~~

No bank is accessed twice in a cycle. The fill writes at most one word a
group in a cycle, because four consecutive words go to four groups. This
holds across a count close too, where a cycle's words split between the
closing half's banks and the new half's. The drain reads one word a group in
a cycle from the drain half's banks.

The fill never writes a half that is queued for its drain or draining. After
a count close the stream returns to a half only after refilling the other,
which takes at least 273 cycles against the 256 of the drain. After a close by
a receive disable, the other half may still be draining, and alignment then
waits until the fill half is free (*Alignment and frame markers*). The realign
buffer asserts in the RTL that no write lands in a busy half, and each bank
that no write and read meet, so each realign bank sees at most one write or
one read in a cycle.

The transmit buffer writes at most one beat a cycle into the fill half's bank
and reads at most one chunk a cycle from the other half's bank. A half is
filled again only after its last chunk has been read, so its write and read
never meet in one cycle, which the transmit buffer also asserts.

Gather
~~~~~~

The gather for output slot *j* is a 2:1 choice between the two banks of group
*j*. Its selects are registered in step with the bank read and once more with
the read data, so that each select meets the data it picks. A word at or past
the closing count has both selects low and leaves the gather as zero LLRs. The
gather's output is the ``llr_data`` register of slot *j*, placed beside its 64
pins on the east edge. The 64 registers of each slot are fenced into the
gather strip from 3 um below to 3 um above the slot's pins, clear of a 1.08 um
column at the core edge for the port buffers. Left to the placer, the
registers of slots 1 and 2 stood 40 to 70 um west of their pins, drawn toward
the banks, whose 128 read bits outnumber the 64 pins. The write and drain
pipelines keep the stages of
revision 3, so a sample reaches its bank in at most 9 cycles and every drain
beat leaves in the same cycle as in revision 3.

Floorplan
~~~~~~~~~

The die and pin sites are those of revision 1, taken from its routed layout:
a die of 221.184 x 138.24 um and a core of 216.864 x 133.92 um (29,042 um2).
The floorplan step sizes the cells as for revision 1 and counts the spares as
placed.

.. list-table::
   :header-rows: 1

   * - floorplan step
     - revision 1
     - derivative
   * - standard cells (synthesis)
     - 5,269 um2
     - 5,051.6 um2 (35,433 cells)
   * - swap to scan flops
     - 519 um2 (7,122 flops)
     - 475.3 um2 (6,520 flops)
   * - tap cells, estimate
     - 157 um2
     - 154.7 um2
   * - spare cells
     - at most 192 um2 (84 clusters, one a grid point)
     - 179.4 um2 (68 clusters, as placed)
   * - SRAM banks
     - 7,223 um2 (20)
     - 7,022.4 um2 (10)
   * - total
     - 13,360 um2
     - 12,883.4 um2
   * - utilization at the floorplan
     - 46.0%
     - 44.4%

The banks take 201 um2 less, the realign buffer loses the write registers of
eight banks (576 flops, 16 of 73 against 8 of 74 with the wider address) and
half of its gather, the transmit buffer loses 16 flops, and the standard cells
take 217 um2 less,
so utilization starts at 44.4% as planned. At 47% the derivative would ask for
a core of 27,411 um2, but the outline is the chip's, so the die is not shrunk.

A bank is 42.0 um tall. With a halo of 1 um above and below and a gap of
2.16 um, one row of banks takes a step of at least 46.16 um, 47.52 um on the
2.16 um grid. Two rows need 1 + 47.52 + 42 + 1 = 91.52 um of the core's
133.92 um, and three would need 139.04 um. The core therefore holds two rows
of banks, and revision 1's column of five rows of four banks does not fit.

Each realign group is one facing pair, half 0 west and half 1 east, around a
14 um channel that holds both banks' write and read registers. The west bank
is mirrored, so that both pin edges face the channel. The north row holds,
from the east edge, group 0 and then group 1. The south row holds group 3,
group 2 and then the transmit pair, where both the encoder's writes and the
unpack's reads reach it. The south row is also mirrored about x, which turns
the banks' read data (``rd_out``) up toward the ``llr_data`` and ``tx_data``
pins and their write data down toward the encoder pins. A bank mirrored about
x has its pins half a grid step off the M4 tracks of an unmirrored one, so the
south row sits 1.08 um above the 2.16 um grid.

.. list-table::
   :header-rows: 1

   * - pair
     - row, bottom to top
     - half 0 (west), x
     - half 1 (east), x
     - orientation (half 0, half 1)
   * - realign group 0
     - north, y = 92.88 to 134.88 um
     - 162.540 um
     - 193.266 um
     - MY, R0
   * - realign group 1
     - north
     - 113.076 um
     - 143.802 um
     - MY, R0
   * - realign group 3
     - south, y = 3.24 to 45.24 um
     - 162.540 um
     - 193.266 um
     - R180, MX
   * - realign group 2
     - south
     - 113.076 um
     - 143.802 um
     - R180, MX
   * - transmit
     - south
     - 63.612 um
     - 94.338 um
     - R180, MX

An 8 um gather strip lies between the east banks and the core's east edge,
and neighbouring pairs are 2 um apart, the width of their halos. Soft
blockages 2 um deep cover each channel's mouth toward the band between the
rows. Toward the core's north and south edges the gap is less than a cell
row, so no blockage is needed there.

::

   north: APB, clocks, resets
   +------------------------------------------------------------+
   |                        |    group 1    |    group 0    |   | llr 0
   |                        | [B0 |ch| B1]  | [B0 |ch| B1]  | g |
   |                        +---------------+---------------+ a |
   |  capture, lanes, pack, window,                           t | llr 1
   |  APB and configuration                                   h | llr 2
   |         +---------------+---------------+---------------+ e |
   |         |   transmit    |    group 2    |    group 3    | r | llr 3
   |         | [B0 |ch| B1]  | [B0 |ch| B1]  | [B0 |ch| B1]  |   | enc_*
   +------------------------------------------------------------+
   west: rx_* (upper), tx_* (lower)
   B0, B1: banks of half 0 and 1, ch: channel of the pair

The ``llr_data`` pins lie where revision 1 put them on the east edge. Slot 0
(y = 112.3 to 118.4 um) lies beside group 0's pair and slot 3 (38.1 to
44.2 um) beside group 3's. Slots 1 (84.7 to 90.7 um) and 2 (58.4 to 64.4 um)
lie in the 45.6 um band between the rows, at its east end, where their gather
registers are placed. The encoder pins lie at y = 19.6 to 25.8 um. The band
between the rows and the west part of the core hold the capture registers, the
lanes, the pack crossbar and window, the APB register file and the
configuration logic.

Power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is that of revision 1: M1 and M2 rails, M5 to M8 straps and
the supply pins on M8, with M5 straps across each bank's M4 supply bars.
Static IR drop is judged at 3% per rail with each bank counted at 6 mW, twice
the 3 mW of a 128-word bank. The 60 mW that the requirements assume for the
buffers thereby lands on the ten banks.

The clock tree is built as in revision 1. Each bank's clock pin has its own
buffer three stages above the registers nearest to it, and the registers on
port paths are balanced to within 30 ps of their mean arrival.

Spares
~~~~~~

The spares follow the faster grade's plan (*Faster speed grade*, *Layout*).
Each cluster holds two ``XOR2x1`` and two ``XNOR2x1`` with the other cells of
*Spare cells*, 18 spare cells and two ties in all. The grid's first point lies
12.96 um inside the core's south-west corner, and a cluster is also placed in
every bank channel and edge strip that the grid misses. One cluster
serves a run of 36 um of a channel beside a bank, twice its 25 um reach less
the channel's 14 um width, so a channel beside a 42 um bank takes two. The
layout holds 68 clusters, and every unit's registers and every bank channel's
midpoint lie within 25 um of one (``scripts/spare_reach.py`` on the routed
layout).

SRAM model
~~~~~~~~~~

Each bank is a ``fakeram_256x64`` of the kit: 256 words of 64 bits, single
port, 16.72 x 42.0 um. Its pins are those of ``fakeram7_128x64`` with one more
address bit, all on its west edge on M4.

.. list-table::
   :header-rows: 1

   * - pins
     - height above the bank's south edge
   * - ``rd_out[63:0]``
     - 0 to 18.2 um
   * - ``wd_in[63:0]``
     - 19.1 to 37.3 um
   * - ``addr_in[7:0]``, ``we_in``, ``ce_in``, ``clk``
     - 38.2 to 41.7 um

The Liberty view is typical only, with 218 ps clock-to-output and 50 ps setup
and hold, and charges the same clock energy as ``fakeram7_128x64``. It gives
an area of 687.97 um2, and the floorplan counts the LEF outline of
702.24 um2. Every figure that rests on this view is an estimate. The project's
simulation model behaves as that of ``fakeram7_128x64``, with eight address
bits: it holds ``rd_out`` through writes and idle cycles. The Liberty states
no such hold, and the design never relies on it, since every bank's read data
is taken only in the cycle after its read. The kit's own behavioural view is
not used, because its write ORs the new data into the stored word.

Power figures
~~~~~~~~~~~~~

Power is taken on the testbench's workload at TT and 1.06 GHz. The
typical-only Liberty charges every bank for every clock edge, about 2.98 mW
each on the workload, whatever its depth. Read from the Liberty alone, the
derivative's ten banks would take about 29.8 mW against 59.7 mW for the 20
banks of revision 1. That difference is the model's and no saving, because the
accesses are the same in number and land on half as many banks. The sign-off
configuration therefore adds 3.02 mW to each bank, so that each counts at
6 mW and the ten at 60.08 mW, close to the 60 mW that the requirements assume
for the buffers. The total and the IR drop include that figure and are
estimates.

.. list-table::
   :header-rows: 1

   * - figure, workload at TT
     - revision 1 (release 1.2)
     - derivative
   * - logic, registers and clock tree (limit 25.7 mW)
     - 22.20 mW
     - 21.26 mW
   * - SRAM banks, counted (estimate)
     - 60.3 mW (20 banks)
     - 60.08 mW (10 banks)
   * - total (estimate)
     - 82.5 mW
     - 81.34 mW
   * - static IR drop (limit 3% a rail, estimate)
     - 0.76%
     - 0.78%

Sign-off figures
~~~~~~~~~~~~~~~~

The derivative's figures come from its record sign-off, on the build of commit
0004429, and revision 1's from the record of release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1 (release 1.2)
     - derivative
   * - setup slack at SS
     - +46.6 ps
     - +33.2 ps (lane 3, ``low_q64`` to ``triple_q64``)
   * - hold slack at SS, TT and FF
     - +25.8, +16.7, +9.3 ps
     - +22.7, +12.8, +7.9 ps
   * - port registers from their mean clock arrival (limit 30 ps)
     - 17.0 ps at SS
     - 19.2 ps at SS, 13.9 ps at FF
   * - placed cells
     - 44,361
     - 43,522
   * - utilization at the floorplan, routed
     - 46.0%, 47.9%
     - 44.4%, 46.3%
   * - SLVT cells (limit 25%)
     - 14.0%
     - 10.5%
   * - throughput, each way
     - 1.0 symbol a lane a cycle
     - 1.0 symbol a lane a cycle

Every port budget is met, with the slack at each interface given in the
*Integration notes*. The router leaves no violation, DRC finds no class of
error beyond a stock block's, and LVS is clean. Slacks of paths through the
banks rest on the typical-only Liberty and are estimates.

That sign-off passed all 30 checks. Its frozen comparison with the revision 1
routed layout keeps the ports, pins, pin order and outline, for which the
configuration lists revision 1's bank, so that sign-off can read that layout.

Compact outline of the derivative
---------------------------------

The compact outline, signed off as ``mdm_slice_compact``, is the derivative
with 256-word banks in a die of its own. Its RTL, function, constraints, port
budgets, bank plan, scan chains, spare plan and every limit but the die area
are the derivative's, and so is every latency in cycles. Its ports and the
edge and order of every pin are the derivative's, and its sign-off compares
them with the derivative's routed layout. The outline and the pin sites are
its own and serve a top-level floorplan of their own. The compact takes one
layout revision of its own, per-polarization weights (*Per-polarization
weights (compact layout revision 2)*), and is not offered for the top level's
floorplan revision 2. Figures in this section come from the floorplan step of the
compact's flow and from the run record of release 1.6, which names each
build.

Sizing
~~~~~~

The requirements start the layout at 47% utilization, because the crossbar is
wire-bound. The floorplan step counts the compact's netlist as for the
derivative, with the spares as placed:

.. list-table::
   :header-rows: 1

   * - floorplan step
     - compact
   * - standard cells (synthesis)
     - 5,051.6 um2 (35,433 cells)
   * - swap to scan flops
     - 475.3 um2 (6,520 flops)
   * - tap cells, estimate
     - 154.8 um2
   * - spare cells
     - 171.6 um2 (65 clusters, as placed)
   * - SRAM banks
     - 7,022.4 um2 (10)
   * - total
     - 12,875.7 um2
   * - utilization at the floorplan
     - 47.3%

At 47% these ask for a core of 27,395 um2. The die keeps revision 1's 1.6:1
ratio, the 2.16 um grid and the 2.16 um margin on each side: a die *h* grid
steps high is 2.16 *h* um high and 1.6 times that wide, and its core is 4.32
um less each way. 62 steps give a die of 214.272 x 133.92 um (28,695.3 um2,
6.2% less than revision 1's 30,576.5 um2) and a core of 209.952 x 129.6 um
(27,209.8 um2), which starts at 47.3%. 61 steps would start at 48.9% and 63
at 45.8%. The core holds 480 rows of 0.27 um. A first outline of 203.904 x
127.44 um, with a core of 24,573 um2, started at 52.5% and was not built
(*Design review*, CO-1).

Bank rows
~~~~~~~~~

The derivative's bank plan applies unchanged in the new core, which runs
from y = 2.16 to 131.76 um. The south row, mirrored about x, stands 1.08 um
above the grid at the core's foot, at y = 3.24 to 45.24 um. The north row
stands on the grid as high as its 1 um halo allows, at y = 88.56 to 130.56
um. The band between the rows' halos is 41.32 um (45.64 um in the
derivative). Each pair keeps its place from the core's east edge, so every
bank stands 6.912 um further west than in the derivative, the width by which
the die is narrower.

.. list-table::
   :header-rows: 1

   * - pair
     - row
     - half 0 (west), x
     - half 1 (east), x
     - orientation (half 0, half 1)
   * - realign group 0
     - north, y = 88.56 um
     - 155.628 um
     - 186.354 um
     - MY, R0
   * - realign group 1
     - north
     - 106.164 um
     - 136.890 um
     - MY, R0
   * - realign group 3
     - south, y = 3.24 um
     - 155.628 um
     - 186.354 um
     - R180, MX
   * - realign group 2
     - south
     - 106.164 um
     - 136.890 um
     - R180, MX
   * - transmit
     - south
     - 56.700 um
     - 87.426 um
     - R180, MX

The order of the south row keeps the transmit pair at its west end, between
the encoder's writes and the unpack's reads. The other order with a reason,
the transmit pair at the east end beside the encoder pins, crowded the
encoder's write bits and groups 3 and 2's read bits into one channel mouth
and left 0.2% of the die above capacity at global route, against none.

Pin plan
~~~~~~~~

Every pin keeps the derivative's edge, its order along that edge and its
width. The pin sites are planned from the bank plan by ``flow/pins_compact.tcl``,
each block of pins centred on what it feeds or is fed by:

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - centre
     - what they face
   * - ``enc_*``
     - east
     - y = 17.05 um
     - the write data of the south row, which holds the transmit pair
   * - ``llr_data`` slots 3 and 2
     - east
     - y = 29.63 and 42.59 um
     - the read data of the south row, groups 3 and 2
   * - ``llr_data`` slots 1 and 0
     - east
     - y = 91.21 and 104.17 um
     - the read data of the north row, groups 1 and 0
   * - ``tx_*``
     - west
     - y = 36.11 um
     - the transmit pair's read data, where the unpack reads
   * - ``rx_*``
     - west, upper half
     - y = 70.87 um
     - the band between the rows, where the lanes lie
   * - APB, clocks and resets
     - north
     - the derivative's sites, 6.912 um further west
     - the north row's west end, so that the clock pin stays above its west
       bank
   * - scan
     - south
     - the derivative's distance from the east edge
     - the east half of the south edge

Two slots of a row stand 12.96 um apart, six steps of the grid, so that their
gather fences do not meet. The floorplan check holds each slot within its
pair's row and the encoder pins within the transmit pair's row. The sites
themselves are listed in the hand-off LEF.

Spares
~~~~~~

The spares follow the derivative's plan: clusters on an 18 um grid over the
standard-cell rows, a cluster for each 36 um of a bank channel, and the edge
strips that the grid misses. The grid's offset of 10.8 um centres it in the
129.6 um core height, the derivative's own rule; the derivative's offset of
12.96 um would have put a grid column into the north row's west halo and
left five configuration registers 26.7 um from a cluster. The layout holds 65
clusters, 14 of them in channels, and every unit's registers and every bank
channel's midpoint lie within 25 um of one (``scripts/spare_reach.py``).

Power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is the derivative's, with M5 straps across each bank's M4
supply bars, and static IR drop is judged at 3% per rail with each bank at
6 mW.

The compact's ``clk`` tree is built with branches of ``BUFx8`` and
``BUFx12``, leaves sized by their load from ``BUFx4`` up, and up to 32 sinks
a leaf (``flow/settings_compact.tcl``). With ``BUFx4`` in every part of the
tree and 24 sinks a leaf, the tree builder gives the compact's denser rows
more and weaker leaves and two more levels than the derivative's. Each bank's
clock pin has its own buffer three stages above the registers nearest to it,
as in the derivative. Two of those taps stand on the transmit gate's branch,
whose drivers the builder sizes for a few fF, so the register tree is
balanced before the bank buffers join it, and the driver of each tapped net
is then sized up, from ``BUFx4`` to ``BUFx16f``, until the net's other loads
are back within 2 ps of their arrival before the banks joined. A balancing
round with the banks already on the tree retards the whole register tree to
the slowest tapped branch.

The tree has 513 buffers of the builder and the ten bank buffers, 391
register leaves (231 ``BUFx4``, 150 ``BUFx8``, 10 ``BUFx12``) on 15.5 sinks
each, and seven to nine cells from the pin to each register, clock gates
counted. Its registers take ``clk`` at 303.5 ps at SS, mean over 6,058
registers (292.5 to 312.5 ps), 220.4 ps at TT and 173.1 ps at FF, against
the compact's target of 320 ps at SS and 560 buffers; its clock network takes
3.43 mW of the 21.09 mW of logic on the workload. Every bank is clocked ahead
of every register at each corner: the latest bank,
``u_realign.g_group[3].g_bank[0]``, at 263.7, 196.2 and 157.8 ps at SS, TT
and FF, 28.8, 16.9 and 5.8 ps before the earliest register. The registers on
port paths lie within 9.2 ps of their mean arrival at SS and 8.1 ps at FF,
against the 30 ps allowed. These figures come from the build whose whole
sign-off is recorded in the run record (*The compact's clock tree and its
revision 2's clock arrival*), and ``make compact-clock-targets`` checks the
mean, the bank order and the buffer count on every build.

Per-polarization weights (compact layout revision 2)
----------------------------------------------------

Layout revision 2 of the compact outline, signed off as
``mdm_slice_compact_rev2``, gives each polarization its own noise weights. The
line side can lose more on one polarization than on the other, so the two
polarizations of a channel reach the slice at different SNR, and one weight a
format for both gives the FEC decoder mis-scaled LLRs on one of them. The
revision is an all-layer functional ECO on the compact's routed database.
Its ports, pins, outline, bank plan, clock tree, spares and every
latency in cycles are the compact's, and every base cell keeps its place. Its
RTL is the derivative's with the patch in ``eco/compact_rev2/``, as the RTL of
layout revision 3 is the base's with its own patch.

Function
~~~~~~~~

``WEIGHTS`` bits 23:16 (``w16_y``) and 31:24 (``w64_y``) hold the Y
polarization's weights, while bits 7:0 and 15:8 stay the X polarization's
(``w16`` and ``w64``). ``CONTROL`` bit 4 (``split_weights``) selects them. At 0
every lane uses bits 15:0, as in release 1.6, whatever bits 31:16 hold. At 1
the even lanes (X) use bits 15:0 and the odd lanes (Y) bits 31:16, and the tree
constants of each polarization are derived from its own weights. The new
fields are staged like the others, copied into the applied copy by ``APPLY``,
loaded into the shadow configuration and adopted by the receive path at the
marker beat together with the pattern, the X weights and every constant, so
no beat is demapped with parts of two sets. They reset to zero and read back
as written, so software of release 1.6 must write 0 to ``CONTROL`` bit 4.

Registers
~~~~~~~~~

The selection is made once, at the shadow load. The shadow's Y weights load
``w16_y`` and ``w64_y`` when the applied ``split_weights`` is 1 and ``w16`` and
``w64`` when it is 0, so from the shadow on the Y set is a copy of the X set's
structure, and at 0 it holds the X values. No register downstream needs the
bit.

.. list-table::
   :header-rows: 1

   * - domain
     - registers added
     - flops
     - clock
   * - ``pclk``
     - staged ``w16_y``, ``w64_y`` and ``split_weights``, and their applied copy
     - 34
     - ``pclk``, on two leaf buffers of their own
   * - ``clk``, shadow
     - Y weights, 16 bits
     - 16
     - a twin of the shadow gate on the same enable, with a leaf buffer
   * - ``clk``, shadow
     - Y constants *K*, *K2*, *K4*, *K6*, *K10* and *K12*, as wide as the X set's
     - 88
     - a twin of the shadow's constant gate, one cycle after the weights, with
       three leaf buffers
   * - ``clk``, receive control
     - Y weights adopted at the marker
     - 16
     - a twin of the weight gate on the same enable, with a leaf buffer
   * - ``clk``, receive control
     - Y constants adopted one cycle after the marker
     - 88
     - a twin of the constant gate on the same enable, with three leaf buffers

The 242 flops are all scan flops with the size and threshold of their X
siblings. The Y constants cost copies of the four X adders (*K*, *K6*, *K10*
and *K12* are each a sum of two shifts of a weight, while *K2* and *K4* are
shifts alone), the shadow's selection 16 two-input multiplexers, and the
readback 17 bits of multiplexer. Each odd lane keeps its cells and has its
weight and constant inputs moved from the X nets to the Y nets. The X
sources reach the lanes through multiplexers, buffers and inverters that the
base flow sized for all ten lanes, and each of those cells that serves lanes
of both polarizations is copied for the odd lanes with its size, while a cell
that serves odd lanes alone moves onto the Y sources as it is. A scan input
on such a tree belongs to its chain and counts as the even side, so a cell
that also feeds the next flop of a chain is copied and the chain keeps its
base net. The X nets then keep the even lanes and the chains. The whole patch, with the timing ECO's
cells, must stay within 2,500 cells added, resized and removed together. The
run record lists the cells by kind.

Floorplan and clocks
~~~~~~~~~~~~~~~~~~~~

The new cells are placed in free sites with every base cell locked. Each new
register starts on its X sibling and each copied cell on its original, since
the base flow chose those places for the same loads, and the other new cells
start at the mean of the base pins they connect. In the compact's routed
layout, fill takes 12,568 um2 of the 18,896 um2 of standard-cell rows
(66.5%), so detailed placement finds sites within a few micrometres. Fill is taken out before the placement and put back after the
routing.

Each new flop is gated as its X sibling, and no base leaf buffer or gate
output takes a new load, so that base registers and banks keep their ``clk``
or ``pclk`` arrival near the compact's; the revision's target is every one
within 5 ps of the compact's at SS and FF. Every
gate of new flops gets a twin on the same enable and test enable, and the
twin drives the new flops' leaves. A base gate's clock pin hangs on a buffer
that drives one or two gates, which one more gate would slow, so the twin
takes ``clk`` from a small buffer of its own beside that buffer, on the same
branch. The new flops of a gate form groups of at most 32, the tree's
cluster size, ordered along the rows, and each group gets a leaf buffer
(``BUFx8`` for more than 16 flops, else the master of the gate's nearest
leaf). The new ``pclk`` flops get two leaf buffers on the ``pclk`` branch.
The run record lists every new gate and buffer. The ECO's global routes
leave the clock layers, M5 and M6, where the base's clock trunks run, a tenth
of their tracks, so that the new and rerouted nets keep mostly off the
trunks. The delivered layout meets the arrival target at FF (4.36 ps at
most) and misses it at SS: base registers take ``clk`` up to 6.98 ps later
than in the compact (272 of 6,675 clock pins by more than 5 ps), from new
wires that cross the trunks on the other layers and from the four base
branch nets that gain a pin, which are routed anew and partly leave the
clock layers (run record *The compact's clock tree and its revision 2's
clock arrival*).

Scan
~~~~

The new flops of one leaf form a run of their own, ordered along the rows,
which enters the chains after the nearest base flop of the same clock that
has a scan successor, right at that successor's scan input, so that few
scan paths cross leaves. The ``pclk`` runs join chain 15 and the ``clk`` runs
the chains whose flops lie nearest, so the layout keeps 16 chains, and a
chain grows by the runs inserted into it. The ECO's scan stage writes the
chain lengths, and the shift test of the routed netlist reads them.

ECO flow
~~~~~~~~

The ECO is a sequence of stages on the compact's routed database of release
1.6, each saving a database or a table, driven by make
(``make compact-rev2-eco-droute``):

1. Synthesis of the changed RTL with the derivative's script and settings.
2. Extraction (``scripts/eco_cones.py``): the changed netlist is compared
   with the compact's routed netlist by simulation, and the logic that feeds
   every new register and every changed output is taken back to nets that
   the base already has. A new register whose X sibling is fed from the X
   sources alone takes a copy of the sibling's logic. The odd lanes' pins
   move to the Y sources, and base cells that are left without loads are
   removed.
3. Placement (``eco/compact_rev2/patch.tcl``): fill is removed, the new cells
   are placed, the new flops get their leaves and scan runs, the new nets are
   repaired for slew, capacitance and fanout and for setup on placement
   estimates with the base cells kept, and detailed placement legalizes the
   new cells with every base cell locked. Incremental global routing follows.
4. A timing round at global route on the new cells and nets, with the base's
   cells kept: setup at SS with a margin of 20 ps and hold at SS, TT and FF
   with a margin of 10 ps, then placement of the round's cells and global
   routing again.
5. Incremental detailed routing of every net that gained or lost a pin
   (``eco/compact_rev2/route.tcl``), and fill.
6. The GDS merge and the hand-off views.

Every base cell is locked through every stage, and only the timing round's
own cells are placed after the first global routing, so that no net keeps a
stale global route. What stays frozen is checked by sign-off against the
compact's routed database: the ports, the pin shapes, the
edge and order of every pin and the outline, the place of every base cell
but those that the patch removes, and the clock tree's cells, places and
sinks but the new flops, leaf buffers and gates. The spare clusters are not used, so the next
change can still be made in metal only, and the spare reach check must still
pass.

Budgets
~~~~~~~

The revision keeps every limit of the compact: setup at SS and hold at SS, TT
and FF, every port budget, the die area, logic power on the workload of at
most 25.7 mW, static IR drop, SLVT at most 25%, latency at most 9 cycles, and
the flow's timing within 15 ps of sign-off's by path group. Its own targets
are setup at SS of at least +25 ps, which leaves room for a later metal-only
change, and logic power of at most 21.6 mW with ``split_weights`` at 0 and at
1, against the compact's 21.09 mW.

SRAM model
----------

Each bank is a ``fakeram7_128x64`` (16.72 x 21.6 um, single port, pins on its
west edge on M4). Its Liberty view is typical only, with 218 ps clock-to-output
and 50 ps setup and hold, so every figure that rests on it is an estimate. The
project's simulation model writes when ``ce_in`` and ``we_in`` are high, reads
into ``rd_out`` when ``ce_in`` is high and ``we_in`` low, and otherwise holds
``rd_out``.
