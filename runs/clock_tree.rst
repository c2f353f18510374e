Depth of the core clock tree
============================

The rev 2 ECO freezes the clock tree, so the rev 1 tree was read once more
before it. Its mean insertion delay is 291.7 ps at SS and 166.5 ps at FF
(sign-off of the rev 1 layout) for 6,506 register sinks and 20 SRAM clock
pins across 221 um.

Structure
---------

The tree was walked from ``clk`` in the routed database, and the slowest
path was read from sign-off's setup report at SS.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - delay on the slowest path at SS
   * - port to root
     - ``clk`` pin at (114.9, 138.2) um on the north edge
     - 16.2 ps
   * - root
     - BUFx16f at (131.5, 131.1) um, one load
     - 30.7 ps
   * - trunk
     - BUFx8 at (111.2, 64.1) um near the die center, net span 185 um, 4 loads
     - 56.5 ps
   * - 2 and 3
     - BUFx8 and BUFx4 branches, the TX gate and the five lane gates
     - 59.6 + 27.8 ps (gate)
   * - 4 to 6
     - 41 branch nets, then 417 leaf buffers (BUFx4, BUFx8, BUFx12), up to 24 registers each
     - 38.0 + 43.7 + 41.3 ps
   * - sink
     - ``g_lane[7].u_lane.magnitude_q64[0]``
     - 315.3 ps in all

Every SRAM clock pin has its own BUFx12 fed from the tree net two levels
above the leaf that serves the registers nearest the pin, so the SRAMs are
clocked 35 ps (SS) to 21 ps (FF) ahead of the register mean and meet their
hold without padding.

Is the depth needed
-------------------

417 leaf clusters need three levels above them at a fanout of about eight,
so a tree fed at its center takes four stages with the root. The gated
branches add the gate, and the north-edge pin needs a trunk to the center,
because the builder buffers a long wire from a far port. Six stages is
therefore what the span, the sink count and the gates ask for, and the
built tree has six to seven.

Two changes that could shorten it were tried from the rev 1 placement,
through the clock tree stage.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - latency at placement
     - hold buffers of the tree stage
   * - rev 1
     - as built
     - 305.4 to 313.0 ps (builder), 355.3 ps late max with derates
     - 1,135
   * - tree-a
     - BUFx8 to BUFx24 only, root BUFx24
     - 322.3 to 328.4 ps (builder)
     - 1,904
   * - tree-b
     - the 22 clock buffers whose nets span over 60 um resized to BUFx16f, tree evened out again
     - 349.6 ps late max with derates
     - 1,103

Larger cells bring more intrinsic delay than they save on the long nets, and
cost 770 more hold buffers. The resized trunks shorten the tree by 6 ps (1.6%), which is less than
the spread between the corners' extractions. Neither justifies a new tree
ahead of the freeze, so the rev 1 tree stands and the ECO keeps it.
