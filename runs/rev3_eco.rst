Rev 3: spectral inversion in metal only
=======================================

Rev 3 adds ``rx_invert`` and ``tx_invert`` (specification, *Layout revision
3*) to the rev 2 routed database by connecting spare cells of the base. The
make target ``rev3`` applies ``eco/rev3/rtl.patch`` and
``eco/rev3/bench.patch`` to a copy of the base files under
``build/rev3/src``, synthesizes the changed RTL with the base's own script and
runs four stages:

1. ``scripts/eco_patch.py extract`` simulates the rev 2 routed netlist and the
   changed netlist side by side, 32,768 random patterns on shared sources
   (ports, registers matched by name, SRAM outputs, a quarter of the words with
   small values on each input bus). It finds the register inputs, outputs and
   SRAM pins whose function differs or that depend on a new register, and
   takes their fan-in from the changed netlist back to nets whose signature a
   base net has. The result is a module of 92 gates and 8 registers with 112
   cut nets (52 of them taken inverted), written in ``build/rev3/patch``.
2. Synthesis maps that module onto the spare kinds (``tools/eco_map.tcl``):
   163 cells.
3. ``scripts/eco_patch.py assign`` gives each cell the nearest free spare of its
   kind, clones patch registers, buffers long patch nets and isolates base
   nets, and writes ``connections.tsv``.
4. ``eco/rev3/patch.tcl`` makes those connections on the rev 2 database,
   destroys the wires of every net that gained or lost a pin inside an
   incremental global route and runs the detailed router.

The figures below come from the build of commit 113b83a and its whole
sign-off with ``--record`` (``build/signoff-rev3``), which ended SIGNOFF PASS
with 30 checks. Power and IR figures rest on the SRAMs' typical-only model and
are estimates.

The change
----------

The patch changes 42 sinks: ``prdata[2]`` and ``prdata[3]``, the 30 Q-level
bits 3 to 1 of ``tx_data`` and the ``product_sign_q`` register of each of the
10 lanes. Its new registers are ``staged_rx_invert``, ``staged_tx_invert``,
``applied_rx_invert`` and ``applied_tx_invert`` on ``pclk``, and
``cfg_rx_invert``, ``shadow_tx_invert``, ``cfg_tx_invert`` and
``adopted_rx_invert`` on ``clk``. ``cfg_tx_invert`` is cloned on four spare
flops, each with at most three loads beside it.

Spares used
-----------

245 of the 760 spares, in 42 of the 47 clusters
(``scripts/spare_regions.py --used``):

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - in the base
   * - ``BUFx2``
     - 79
     - 94
   * - ``INVx1``
     - 46
     - 94
   * - ``NOR2x1``
     - 29
     - 94
   * - ``OAI21x1``
     - 25
     - 47
   * - ``AO22x1``
     - 18
     - 94
   * - ``XOR2x1`` / ``XNOR2x1``
     - 15 / 12
     - 47 / 47
   * - ``SDFHx1``
     - 11 (7 on ``clk``, 4 on ``pclk``)
     - 94 + 8
   * - ``NAND2x1``
     - 8
     - 94
   * - ``AOI21x1``
     - 2
     - 47

.. list-table::
   :header-rows: 1

   * - region
     - clusters used
     - spares used
   * - demapper lanes
     - 20
     - 138
   * - receive capture and control
     - 4
     - 29
   * - pack crossbar and window
     - 4
     - 20
   * - transmit unpack, Gray map and buffer
     - 5
     - 18
   * - APB registers
     - 1
     - 13
   * - no register within 12 um
     - 5
     - 13
   * - configuration transfer
     - 1
     - 10
   * - realign write path and gather
     - 2
     - 4

By cluster, named by its grid point in um from the core's south-west
corner (``build/rev3/patch/spares_used.tsv`` names each spare and the patch
cell it holds):

.. list-table::
   :header-rows: 1

   * - cluster
     - used
     - kinds
   * - ``x009_y009``
     - 4
     - BUF 2, XNOR2 1, XOR2 1
   * - ``x009_y027``
     - 8
     - BUF 2, NOR2 2, OAI21 1, SDFH 1, XNOR2 1, XOR2 1
   * - ``x009_y045``
     - 9
     - BUF 2, INV 1, NOR2 2, OAI21 1, SDFH 1, XNOR2 1, XOR2 1
   * - ``x009_y063``
     - 5
     - BUF 2, OAI21 1, XNOR2 1, XOR2 1
   * - ``x009_y081``
     - 5
     - BUF 2, INV 1, OAI21 1, XOR2 1
   * - ``x009_y099``
     - 3
     - BUF 2, OAI21 1
   * - ``x009_y117``
     - 2
     - BUF 2
   * - ``x027_y009``
     - 2
     - XNOR2 1, XOR2 1
   * - ``x027_y027``
     - 8
     - AO22 1, BUF 2, NOR2 2, OAI21 1, XNOR2 1, XOR2 1
   * - ``x027_y045``
     - 12
     - AO22 2, BUF 2, INV 2, NOR2 2, OAI21 1, SDFH 1, XNOR2 1, XOR2 1
   * - ``x027_y063``
     - 9
     - BUF 2, INV 1, NOR2 2, OAI21 1, SDFH 1, XNOR2 1, XOR2 1
   * - ``x027_y081``
     - 4
     - BUF 2, OAI21 1, XOR2 1
   * - ``x027_y099``
     - 5
     - BUF 2, INV 2, OAI21 1
   * - ``x027_y117``
     - 2
     - BUF 2
   * - ``x045_y009``
     - 4
     - BUF 2, XNOR2 1, XOR2 1
   * - ``x045_y027``
     - 6
     - BUF 2, INV 1, OAI21 1, XNOR2 1, XOR2 1
   * - ``x045_y045``
     - 7
     - BUF 2, INV 2, OAI21 1, XNOR2 1, XOR2 1
   * - ``x045_y063``
     - 9
     - AO22 1, BUF 2, INV 2, NOR2 1, OAI21 1, XNOR2 1, XOR2 1
   * - ``x045_y081``
     - 9
     - AO22 2, BUF 2, INV 2, NOR2 2, OAI21 1
   * - ``x045_y099``
     - 9
     - AO22 1, BUF 2, INV 2, NAND2 2, NOR2 1, OAI21 1
   * - ``x045_y117``
     - 4
     - BUF 2, INV 2
   * - ``x063_y027``
     - 5
     - BUF 2, INV 1, OAI21 1, XOR2 1
   * - ``x063_y045``
     - 6
     - BUF 2, INV 2, OAI21 1, SDFH 1
   * - ``x063_y063``
     - 8
     - AO22 2, BUF 2, INV 2, NOR2 1, OAI21 1
   * - ``x063_y081``
     - 11
     - AO22 2, BUF 2, INV 2, NOR2 2, OAI21 1, SDFH 2
   * - ``x063_y099``
     - 11
     - AO22 2, BUF 2, INV 2, NAND2 2, NOR2 2, OAI21 1
   * - ``x063_y117``
     - 13
     - AO22 2, AOI21 1, BUF 2, INV 2, NAND2 2, NOR2 2, SDFH 2
   * - ``x081_y009``
     - 1
     - BUF 1
   * - ``x081_y027``
     - 2
     - BUF 2
   * - ``x081_y045``
     - 4
     - BUF 2, INV 1, OAI21 1
   * - ``x081_y063``
     - 7
     - AO22 1, BUF 2, INV 2, NOR2 1, OAI21 1
   * - ``x081_y081``
     - 8
     - AO22 2, BUF 2, INV 2, NOR2 1, OAI21 1
   * - ``x081_y099``
     - 10
     - BUF 2, INV 2, NAND2 1, NOR2 2, OAI21 1, SDFH 2
   * - ``x081_y117``
     - 8
     - AOI21 1, BUF 2, INV 2, NAND2 1, NOR2 2
   * - ``x099_y027``
     - 2
     - BUF 2
   * - ``x099_y045``
     - 2
     - BUF 2
   * - ``x099_y063``
     - 2
     - INV 2
   * - ``x099_y081``
     - 5
     - BUF 2, INV 2, NOR2 1
   * - ``x099_y099``
     - 5
     - BUF 2, INV 2, OAI21 1
   * - ``x099_y117``
     - 5
     - BUF 2, INV 2, NOR2 1
   * - ``x135_y099``
     - 2
     - BUF 2
   * - ``x135_y117``
     - 2
     - BUF 2

The ``tx_data`` registers stand in a band at y = 34 to 43 um from x = 2 to
82 um, among the lane clusters, so most transmit XORs sit in clusters that the
region table counts as lanes.

Wiring and layers
-----------------

418 nets were routed again: 234 new patch nets and 184 base nets, of which
120 signal nets gained or lost a pin, 47 were spare tie nets and 11 spare flop
chain nets that now also feed the patch. The router ended with 0 violations
and no antenna fault. ``scripts/gds_layers.py`` compared the rev 2 and rev 3
GDS (``make rev3-layers``):

.. list-table::
   :header-rows: 1

   * - layer
     - shapes or vias in rev 2
     - in rev 3
     - differing polygons or vias
   * - M1 and every layer below
     - unchanged
     - unchanged
     - 0
   * - M2
     - 193,494
     - 193,845
     - 1,406
   * - M3
     - 166,096
     - 166,872
     - 1,556
   * - M4
     - 51,847
     - 52,896
     - 1,333
   * - M5
     - 29,946
     - 31,408
     - 1,735
   * - M6
     - 7,973
     - 8,539
     - 581
   * - M7
     - 1,822
     - 2,042
     - 222
   * - V1 / V2 / V3
     - 153,096 / 200,318 / 72,659
     - 153,295 / 200,984 / 73,458
     - 1,241 / 1,914 / 1,393
   * - V4 / V5 / V6
     - 44,950 / 13,306 / 4,046
     - 45,860 / 13,947 / 4,479
     - 1,318 / 729 / 451
   * - V7, M8, pins and labels
     - unchanged
     - unchanged
     - 0

The 127,471 cell placements of the GDS (cells, fill and taps) are the same in
both. Sign-off's ``frozen`` check agrees: ports, pins, pin order, outline,
base layers and clock tree show 0 changes, and ``scripts/eco_instances.py``
counts 0 instances added, removed, moved or resized.

Clock arrival
-------------

Over 7,248 register and SRAM clock pins, the largest arrival change against
rev 2 is +1.86 ps at SS and +1.04 ps at FF, both at
``u_tx_unpack.tx_data[45]``, whose clock wires now run beside patch nets. No
pin changes by more than 5 ps (``make rev3-arrival-SS rev3-arrival-FF``). The
port registers stay within 17.2 ps of their mean arrival at SS.

Paths through the new logic
---------------------------

From sign-off, at SS with OCV:

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - worst setup: ``capture_data[31]`` (lane 1's Q sign) to ``low_q64[10]``, whose net now also feeds a spare buffer
     - +9.0 ps
   * - worst output: ``tx_data[60]`` register, Q-level negation, ``tx_data[62]``
     - +29.7 ps (424 ps budget)
   * - applied inversion bits into the core (``pclk`` to ``clk``, 943 ps maximum delay)
     - +547 and +602 ps
   * - ``prdata[2]`` and ``prdata[3]`` read-back (4 ns budget)
     - more than +1 ns
   * - worst hold at FF (a scan input behind a spare flop, as in the base)
     - +9.3 ps

``make rev3-paths`` reports the paths through the spares in use with the
flow's own extraction and one corner loaded. It reads ``tx_data[62]`` at
-8.8 ps, because with one corner loaded the port budgets take a reference
register about 40 ps earlier than sign-off's, which averages the corners. Its
hold figures match sign-off's within a few picoseconds (``product_sign_q`` of
lane 1 at +21.9 ps).

Rev 3 against its targets: logic power 22.33 mW (goal 25.7), total 82.64 mW
(estimate), static IR drop 0.76% on VDD, clock slew 29.4 ps at TT, SLVT 14.0%,
latency 9 cycles on the routed netlist, all 16 scan chains shift through the
routed netlist, DRC and LVS clean.

Attempts
--------

Each attempt changed ``scripts/eco_patch.py assign`` only and was judged on the
routed rev 3 layout, first with the flow's estimate at SS (global-route
parasitics, one corner), then with sign-off's timing.

.. list-table::
   :header-rows: 1

   * - attempt
     - worst setup
     - what limited it
   * - 1, nearest free spare of each kind
     - -540.8 ps (flow)
     - ``cfg_tx_invert`` on one spare flop drove 12 loads across the die, 602 ps slew
   * - 2, spare buffers for groups of far loads
     - -310.9 ps (flow)
     - one XOR and one XNOR a cluster: transmit XORs 40 to 60 um from their port buffers
   * - 3, XOR and XNOR spares serve each other where a cut net's complement is a base net
     - -161.6 ps (flow)
     - ``cfg_tx_invert``'s fanout
   * - 4, patch registers cloned on spare flops near each group of loads
     - -95.0 ps (flow)
     - XOR placement against the sink
   * - 5, the sink end of a changed output counts three times
     - -92.5 ps (flow); sign-off -44.5 ps setup, -1.2 ps hold
     - the patch's wire on ``capture_data[111]`` slowed lane 6's multiplier; ``pwdata[3]`` reached its new register too soon at FF
   * - 6, buffers beside base drivers for far patch loads, and on input ports as hold padding
     - sign-off +9.4 ps setup; whole run failed ``electrical``
     - an ``INVx1`` drove 23 loads (0.785 ns slew, 63.6 fF): a cell with two buffered inputs kept only one branch
   * - 7, branches kept per input, and a second buffer level
     - sign-off -0.45 ps on ``tx_data[62]``
     - ``cfg_tx_invert`` copy with six loads
   * - 8, clones at three loads each
     - sign-off +9.0 ps setup, +9.3 ps hold, SIGNOFF PASS
     -

The flow's estimates read the transmit outputs well below sign-off (in attempt
5, -92.5 ps there against sign-off's worst of -44.5 ps on a lane path), for
the reference register of the port budgets given above.

Not checked: whether the patch would close with the spares of a different
grid alignment (design review DR-20), and the patch extraction's choice of cut
nets by simulation signature alone. A wrong cut would fail sign-off's
``equiv`` and ``rtl`` checks, which proved the rev 3 netlist against the
synthesized changed RTL and against the changed RTL.
