Integration notes
=================

mdm_slice is delivered as a hardened block with 10 lanes: ``rx_data`` is 160
bits and ``tx_data`` 80 bits. The ports and registers are given in the
*mdm_slice interface*, the function in the *mdm_slice specification*.

Clocks and resets
-----------------

``clk`` runs at 943 ps and ``pclk`` at 10 ns, with no phase relation. Each
reset may be asserted at any time and is released inside the block on its own
clock. A reset acts at the next edge of its clock. After power-up, release
``presetn`` only after ``clk`` has had an edge with ``rst_n`` asserted. Until
then ``STATUS``, ``UNDERRUNS`` and the apply handshake show the core's power-up
state, and an ``APPLY`` can be refused. In service, with ``clk`` stopped, they
show the core's state from before the reset until ``clk`` runs. The two resets
are otherwise independent and need no order, but traffic is accepted only once
the core has loaded its configuration after ``rst_n``, which takes about 80 ns
of ``pclk`` handshake. Either clock may stop in service. Traffic does not need
``pclk``, and an apply written while ``clk`` is stopped stays pending until
``clk`` runs.

The port budgets count from the mean clock arrival at the block's port
registers. Inputs on ``rx_*`` are captured in flops at the west pins with no
logic ahead of them, and ``llr_*`` leave flops through a buffer alone.

Clock latency and skew
----------------------

The chip's tree sees the insertion delays below, from the ``clk`` and
``pclk`` pins to the register clock pins, midway between early and late with
the 5% derates, on the routed layout's extraction (``scripts/clock_arrival.tcl``
on rev 1). The three revisions have the same tree. Rev 2's arrivals differ
from rev 1's by 0.78 ps at most, and rev 3's from rev 2's by 1.58 ps at
most. The sinks include the 94 spare flops on ``clk`` and the 8 on
``pclk``.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - mean
     - earliest to latest
     - spread
   * - ``clk``, 6,628 registers
     - SS
     - 342.2 ps
     - 327.5 to 356.8 ps
     - 29.3 ps
   * - ``clk``, 6,628 registers
     - TT
     - 249.8 ps
     - 238.9 to 264.1 ps
     - 25.2 ps
   * - ``clk``, 6,628 registers
     - FF
     - 196.9 ps
     - 183.8 to 211.4 ps
     - 27.5 ps
   * - ``clk``, 20 SRAM clock pins
     - SS / TT / FF
     - 290.2 / 215.1 / 171.7 ps
     - 279.8 to 308.6 ps at SS
     - 28.8 ps at SS
   * - ``pclk``, 603 registers
     - SS / TT / FF
     - 113.7 / 83.9 / 67.2 ps
     - 111.3 to 115.5 ps at SS
     - 4.3 ps at SS

Every port register lies within 14.1 ps of the mean arrival at SS in rev 1
and rev 2 and 13.8 ps in rev 3 (limit 30 ps), and the worst of them is an
``llr_data`` output register. The Liberty views carry these latencies in their
arcs.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - rev 1 place
     - rev 2 and rev 3 place
   * - ``rx_data[159:0]``, ``rx_valid``, ``rx_frame``
     - west, M4
     - y = 73.3 to 88.7 um
     - unchanged
   * - ``tx_valid``, ``tx_data[79:0]``
     - west, M4 (rev 1); south, M5 (rev 2)
     - y = 42.4 down to 34.8 um, ``tx_valid`` northmost
     - x = 2.268 to 9.948 um, ``tx_valid`` westmost, 0.096 um pitch
   * - ``llr_data[255:0]``, ``llr_valid``, ``llr_start``
     - east, M4
     - y = 38.1 to 118.6 um, each 64-bit slot beside its realign group
     - unchanged
   * - ``enc_data[63:0]``, ``enc_valid``, ``enc_ready``
     - east, M4
     - y = 19.6 to 25.8 um
     - unchanged
   * - APB
     - north, M5
     - x = 78.9 to 86.6 um
     - unchanged
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - north, M5
     - x = 106.2 to 114.9 um
     - unchanged
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, M5
     - x = 121.7 to 124.8 um
     - unchanged

The TX bus keeps one order on both edges. Walked counterclockwise from the
north-west corner, it runs ``tx_valid``, ``tx_data[79]``, down to
``tx_data[0]``.

Power and IR drop
-----------------

On the bench's workload at TT and 1.06 GHz, rev 1 takes 82.5 mW: 22.2 mW in
logic, registers and the clock tree, and 60.3 mW in the 20 SRAMs, each at its
typical-only Liberty's power (2.985 to 3.006 mW) plus 0.02 mW, so that no SRAM
counts below the 3 mW of the requirements. Rev 2 takes 82.5 mW and rev 3
82.6 mW (22.3 mW in logic). The static IR drop at that power is 0.76%
(5.34 mV) on the worst rail (VDD) in every revision. The SRAM figures are
estimates. The drop is the block's own, fed at its M8 pins, and the chip's
drop above them adds to it. The spare cells take 0.12 mW, almost all of it in
the clock pins of the spare flops.

Rev 2
-----

Rev 2 is built from the rev 1 routed database by the script in ``eco/``. It
differs from rev 1 in the sample input budget (613 ps), the LLR output budget
(472 ps) and the TX pins alone. The 81 TX nets are routed again, and no
instance is added, moved, resized or removed. Every register and SRAM clock
pin keeps its rev 1 arrival within 0.78 ps at SS and 0.39 ps at FF. The
netlist and every latency in cycles are those of rev 1. The rev 1 layout is
repaired against the rev 2 budgets, so that the ECO needs no new cell.

Rev 3
-----

Rev 3 is built from the rev 2 routed database by the scripts in ``eco/rev3``,
with the budgets and pins of rev 2. It adds ``rx_invert`` and ``tx_invert``
(``CONTROL`` bits 2 and 3) in the metal and via layers alone: 222 spare cells
are connected, and no cell is added, moved, resized or removed. With both bits
at 0 its function is that of rev 1 and rev 2. Every register and SRAM clock
pin keeps its rev 2 arrival within 1.58 ps at SS and 0.89 ps at FF. The Q
levels of ``tx_data`` pass through a spare gate after their registers, and
the transmit outputs keep 62.9 ps of setup slack at SS (``tx_data[61]``). Its netlist
differs from rev 2's, so its Liberty, netlist and SPEF views replace rev 2's
for a chip that takes rev 3.

Faster grade
------------

The faster grade (``mdm_slice_fast``) is a set of base layers of its own for
a ``clk`` of 1.2 GHz, on the top level's floorplan revision 1 only. Its
outline, pin sites, pin order and LEF abstract are those of rev 1, so it drops
into rev 1's place, and its top cell keeps the name ``mdm_slice``: a chip takes
one grade's views, never both. Its function is that of rev 3 (``rx_invert`` and
``tx_invert`` included). Its port budgets are rev 1's shares of the 833 ps
period (sample inputs 58%, TX 45%, LLR 42%, encoder 40%). A sample reaches the
realign buffer one cycle later than in the 1.06 GHz grade (at most 10 cycles),
and an encoder beat reaches its bank one cycle later. The cycles seen at the
ports are listed in the interface description (*Faster speed grade*). The
grade takes no ECO of its own, and it has no revision for floorplan revision
2.

Derivative with 256-word banks
------------------------------

The derivative with 256-word banks (``mdm_slice_deep``) is a set of base
layers of its own at 1.06 GHz for the top level's floorplan revision 1, where
it drops into rev 1's place. Its ports, pin sites, pin order, outline and port
budgets are those of rev 1, and its top cell keeps the name ``mdm_slice``, so
a chip takes one level's views, never both. Its function is that of rev 3
(``rx_invert`` and ``tx_invert`` included), with every latency in cycles of
rev 3, and the bring-up sequence below applies unchanged. It takes no ECO of
its own. The figures below come from the derivative's whole sign-off.

Nothing changes at the ports. What changes for the chip is the memory: the
slice holds 10 banks of 256 x 64 bits (``fakeram_256x64``, single port) in
place of 20 of 128 x 64 bits, so a chip of 32 slices holds 320 macros in
place of 640. Each needs its own test collar and repair at the chip level.
In the flattened netlist each name below is one escaped identifier.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
   * - ``u_realign.g_group[j].g_bank[h].u_bank.u_macro``, *j* = 0 to 3,
       *h* = 0 and 1
     - realign buffer, half *h* of group *j*, drained on
       ``llr_data[64j+63:64j]``
   * - ``u_tx_buffer.g_bank[h].u_bank.u_macro``, *h* = 0 and 1
     - transmit buffer, half *h*

In every bank, address *f* x 32 + *b* holds the bank's 64 bits of beat *b* of
FEC word *f* of its half. For a realign bank of group *j* these are the bits
that leave on ``llr_data[64j+63:64j]``, and for a transmit bank the whole
encoder beat. The banks' places in the layout are given in the specification
(*Derivative with 256-word banks*, *Floorplan*).

Power and IR drop
~~~~~~~~~~~~~~~~~

On the bench's workload at TT and 1.06 GHz the derivative takes 81.49 mW:
21.40 mW in logic, registers and the clock tree, and 60.08 mW counted for the
ten banks. Each bank counts at about 6 mW, its typical-only Liberty's 2.985 to
2.992 mW plus 3.02 mW, so that the buffers keep the 60 mW of rev 1. The
Liberty charges a bank for every clock edge whatever its depth, so read from
it alone the ten banks take about 29.9 mW. That figure is the model's, not a
saving, because the accesses are the same in number and land on half as many
banks. The static IR drop at 81.49 mW is 0.81% (5.64 mV, VSS). The SRAM figures, the total and the drop
are estimates.

Clock latency and timing
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delays below are taken as for rev 1 (``scripts/clock_arrival.tcl``
on the derivative's routed layout and its own extraction). The sinks include
the derivative's 136 spare flops on ``clk`` and 8 on ``pclk``. Each bank is
clocked ahead of every register at each corner, as in rev 1.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - mean
     - earliest to latest
     - spread
   * - ``clk``, 6,064 registers
     - SS
     - 315.0 ps
     - 300.7 to 327.1 ps
     - 26.4 ps
   * - ``clk``, 6,064 registers
     - TT
     - 229.1 ps
     - 218.9 to 238.2 ps
     - 19.3 ps
   * - ``clk``, 6,064 registers
     - FF
     - 180.4 ps
     - 170.9 to 189.9 ps
     - 19.0 ps
   * - ``clk``, 10 SRAM clock pins
     - SS / TT / FF
     - 241.0 / 178.3 / 142.7 ps
     - 154.3 to 268.0 ps at SS
     - 113.6 ps at SS
   * - ``pclk``, 607 registers
     - SS / TT / FF
     - 124.9 / 92.7 / 74.5 ps
     - 123.6 to 126.7 ps at SS
     - 3.0 ps at SS

Every port register lies within 10.4 ps of the mean arrival at SS and 9.6 ps
at FF (limit 30 ps), and every port budget of rev 1 is met.

.. list-table::
   :header-rows: 1

   * - path, setup slack at SS
     - derivative
   * - encoder input, worst path (``enc_valid`` to ``enc_ready``)
     - +67.6 ps
   * - ``llr_data`` outputs, worst path (``llr_data[216]``)
     - +296.4 ps
   * - whole block
     - +38.2 ps

Hold slack is +22.0, +12.1 and +7.3 ps at SS, TT and FF. The banks' read
data paths to the gathers are not reported separately for this layout.

Building
~~~~~~~~

``make deep-droute`` builds the derivative's routed database in
``build/deep/`` from its RTL, and any other stage of the flow runs the same
way (``make deep-place``, for example). ``make deep-handoff`` writes its views
to ``build/deep/handoff/``, the same set as rev 1's.

Compact outline
---------------

The compact outline (``mdm_slice_compact``) is the derivative with 256-word
banks in a die of its own, for a chip that takes the derivative alone and
wants the area back. Its ports, function, port budgets, clocks, modes, scan
chains, banks and bank instances are the derivative's, its top cell keeps the
name ``mdm_slice``, and the bring-up sequence below applies unchanged. The
outline and the pin sites are its own, so it serves a top-level floorplan of
its own and drops into no other level's place; it takes no ECO. The figures
below come from the compact's whole sign-off.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 214.272 x 133.92 um (28,695.3 um2, 6.2% less than rev 1's), with a
core of 209.952 x 129.6 um inside 2.16 um margins. Every pin keeps the
derivative's edge, order and width: samples and TX symbols on the west edge,
the LLR slots and the encoder on the east edge, APB, clocks and resets on the
north edge, scan on the east half of the south edge. The sites are planned
from the bank plan (*mdm_slice specification*, *Compact outline of the
derivative*, *Pin plan*) and listed in the hand-off LEF
(``build/compact/handoff/mdm_slice.lef``). The banks stand in the
derivative's two rows of facing pairs, each 6.912 um further west than in
the derivative; their places are given in the specification.

Power and IR drop
~~~~~~~~~~~~~~~~~

On the bench's workload at TT and 1.06 GHz the compact takes 81.18 mW: 21.09
mW in logic, registers and the clock tree (3.43 mW of it the clock network),
and 60.08 mW counted for the ten banks, each at about 6 mW as in the
derivative. The static IR drop is 0.93% (6.53 mV, VSS), against 3% a rail. The SRAM
figures, the total and the drop are estimates.

Clock latency and timing
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delays below are taken as for rev 1 (``scripts/clock_arrival.tcl``
on the compact's routed layout and its own extraction, ``make
compact-clock-arrival``). The sinks include the compact's 130 spare flops on
``clk`` and 8 on ``pclk``. Each bank is clocked ahead of every register at
SS, TT and FF; the latest, ``u_realign.g_group[3].g_bank[0]``, leads the
earliest register by 28.8, 16.9 and 5.8 ps (``make compact-clock-targets``).

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - mean
     - earliest to latest
     - spread
   * - ``clk``, 6,058 registers
     - SS
     - 303.5 ps
     - 292.5 to 312.5 ps
     - 20.0 ps
   * - ``clk``, 6,058 registers
     - TT
     - 220.4 ps
     - 213.1 to 227.3 ps
     - 14.2 ps
   * - ``clk``, 6,058 registers
     - FF
     - 173.1 ps
     - 163.6 to 181.2 ps
     - 17.7 ps
   * - ``clk``, 10 SRAM clock pins
     - SS / TT / FF
     - 221.9 / 163.8 / 130.7 ps
     - 174.8 to 263.7 ps at SS
     - 88.9 ps at SS
   * - ``pclk``, 607 registers
     - SS / TT / FF
     - 112.4 / 83.1 / 66.8 ps
     - 110.7 to 113.5 ps at SS
     - 2.8 ps at SS

Every port register lies within 9.2 ps of the mean arrival at SS and 8.1 ps
at FF (limit 30 ps), and every port budget of the derivative is met. Setup
slack is +33.3 ps at SS, the worst output path +181.6 ps (``tx_data[7]``),
and hold slack +23.7, +13.1 and +7.7 ps at SS, TT and FF. Slacks of paths
through the banks rest on their typical-only Liberty and are estimates.

Building
~~~~~~~~

``make compact-droute`` builds the compact's routed database in
``build/compact/`` from the derivative's RTL, and any other stage runs the
same way. ``make compact-handoff`` writes its views to
``build/compact/handoff/``: the GDS, LEF, netlist, routed database, Liberty at
SS, TT and FF, SPEF and SDC for the functional and shift modes, the same set
as rev 1's.

Compact layout revision 2
-------------------------

The compact's layout revision 2 (``mdm_slice_compact_rev2``) adds
per-polarization noise weights (*mdm_slice interface*, *Compact layout
revision 2*) to the compact outline as an all-layer ECO on its routed
database. Its LEF, pins, pin order, outline, banks, ports,
port budgets, clocks, modes and latencies are the compact's, so it drops into
the compact's place in the top-level floorplan: its hand-off LEF
(``build/compact_rev2/handoff/mdm_slice.lef``) is byte for byte the
compact's.
The top cell keeps the name ``mdm_slice``. Software of release 1.6 must
write 0 to ``CONTROL`` bit 4. The figures below come from the revision's
whole sign-off and its own checks.

Power
~~~~~

On the bench's workload at TT and 1.06 GHz, with ``split_weights`` at 0, the
revision takes 81.42 mW: 21.33 mW in logic, registers and the clock tree
(3.45 mW of it the clock network), against 21.09 mW for the compact, and
60.08 mW counted for the ten banks at about 6 mW each. The power with
``split_weights`` at 1 is not measured for this layout. The static IR drop
is 0.93% (6.53 mV, VSS), against 3% a rail. The SRAM figures, the total and
the drop are estimates.

Clock latency and timing
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delays are taken as for the compact (``make
compact-rev2-clock-summary``). The 242 new registers are in the counts.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - corner
     - mean
     - earliest to latest
     - spread
   * - ``clk``, 6,266 registers
     - SS
     - 307.3 ps
     - 294.9 to 335.1 ps
     - 40.2 ps
   * - ``clk``, 6,266 registers
     - TT
     - 222.8 ps
     - 215.3 to 237.4 ps
     - 22.1 ps
   * - ``clk``, 6,266 registers
     - FF
     - 174.8 ps
     - 164.8 to 182.6 ps
     - 17.8 ps
   * - ``clk``, 10 SRAM clock pins
     - SS / TT / FF
     - 223.8 / 165.0 / 131.7 ps
     - 176.8 to 265.1 ps at SS
     - 88.3 ps at SS
   * - ``pclk``, 641 registers
     - SS / TT / FF
     - 114.6 / 84.7 / 68.0 ps
     - 111.5 to 115.9 ps at SS
     - 4.4 ps at SS

Against the compact, every base register's ``clk`` arrival is later by
+1.4 to +7.0 ps at SS (272 of the 6,058 by more than 5 ps) and by +0.5
to +4.4 ps at FF, and every bank's by at most +2.4 ps at SS; the revision's
own target of 5 ps is met at FF and missed at SS (*mdm_slice
specification*, *Per-polarization weights (compact layout revision 2)*).
Every port register lies within 10.6 ps of the mean arrival at SS and 7.2
ps at FF (limit 30 ps), and every port budget of the compact is met. Setup
slack is +37.3 ps at SS, the worst output path +194.1 ps (``tx_data[7]``),
and hold slack +26.0, +14.7 and +9.2 ps at SS, TT and FF.

Building
~~~~~~~~

``make compact-rev2-eco-droute`` builds the revision's routed database in
``build/compact_rev2/`` from the compact's routed database, which it builds
first. ``make compact-rev2-handoff`` writes its views to
``build/compact_rev2/handoff/``, the same set as the compact's, with the
ECO's scripts, patches and cell lists in ``handoff/eco/``.

Building each revision
----------------------

``make droute`` builds the rev 1 routed database from the RTL, ``make rev2``
the rev 2 database from it, ``make rev3`` the rev 3 database from rev 2's and
the changed RTL, and ``make handoff`` the views of all three:
``build/handoff/``, ``build/rev2/handoff/`` and ``build/rev3/handoff/``, each
with the GDS, LEF, netlist, routed database, Liberty at SS, TT and FF, SPEF
per corner and SDC per mode, and for rev 2 and rev 3 the ECO scripts (for rev 3
also its patches and its list of connections). ``make fast-droute`` builds the
faster grade's routed database in ``build/fast/`` from its RTL, and ``make
handoff`` also writes its views to ``build/fast/handoff/``. The kit's extraction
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
takes effect at the next frame marker on the receive side and at the next step
that begins at slot 0 on the transmit side. To realign the FEC framing after a
slip, the far transmitter must restart around a receive disable and enable
(*mdm_slice specification*, *Alignment and frame markers*).

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on
``clk`` and chain 15 on ``pclk``. ``scan_en`` must be held at 0 in functional
mode. The scan flops of the kit have an inverting output, so a chain may
invert the shifted data.
