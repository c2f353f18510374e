Compact layout revision 2: per-polarization weights as an all-layer ECO
========================================================================

Layout revision 2 of the compact outline (``mdm_slice_compact_rev2``) adds
per-polarization noise weights (specification, *Per-polarization weights
(compact layout revision 2)*) to the compact's routed database of release
1.6. ``make compact-rev2-eco-droute`` applies ``eco/compact_rev2/rtl.patch``
and ``eco/compact_rev2/bench.patch`` to a copy of the derivative's files
under ``build/compact_rev2/src``, synthesizes the changed RTL with the
compact's script and settings, and runs three stages on the base database
``build/compact/routed.odb`` (DEF sha256 93be27bc, release 1.6):

1. ``scripts/eco_cones.py`` simulates the base's routed netlist and the
   changed netlist side by side on shared random sources and writes the
   patch as tables.
2. ``eco/compact_rev2/patch.tcl`` makes the patch on the database: cells,
   clock leaves and gates, scan runs, repair, legalization with every base
   cell locked, incremental global routing and one timing round.
3. ``eco/compact_rev2/route.tcl`` routes the changed nets in detail and puts
   the fill back.

The figures below come from the build of commit 866de09 (build folder
``b13``) and its whole sign-off with ``--record``, unless a section names
another run. Power and IR figures rest on the SRAMs' typical-only model and
are estimates.

The patch
---------

The changed netlist has 242 new registers and 17 changed outputs
(``prdata[4]`` and ``prdata[31:16]``). 580 registers of the five odd lanes
also change, because they read the Y weights and constants, and the lanes
keep their cells: 3,899 of their input pins move from X source nets to Y
source nets, and the 4,635 pins of the even lanes stay.

The X sources reach the lanes through the multiplexers of the marker beat
and through buffer and inverter trees that the base flow sized for ten
lanes. A cell of those trees that serves lanes of both polarizations is
copied for the odd lanes with its master and placed on its original, while
a cell that serves odd lanes alone moves onto the Y sources as it is. A new
register whose X sibling is fed from X sources alone (162 of them: the
constants of both domains and the adopted weights) takes a copy of the
sibling's logic. So the Y paths have the sizes and places that the base flow
chose for the X paths. The rest of the patch (194 gates of the changed
netlist, mainly the readback, the shadow's selection and the new registers'
reset and load logic) is cut at 187 base nets by simulation signature. The
first version, which gave the odd lanes new nets of their own and left
their buffering to repair, reached only -90.9 ps at global route (below).

.. list-table::
   :header-rows: 1

   * - part of the patch
     - cells
   * - new registers (scan flops with their X siblings' masters)
     - 242
   * - copies of the X sources' multiplexers, buffers and inverters, and of the siblings' logic
     - 808
   * - gates of the changed netlist, and inverters of cut nets
     - 220
   * - twins of the four clock gates, their clock feed buffers and the new leaf buffers
     - 4 + 3 + 10
   * - buffers and sizes of the first repair and the timing round (setup and hold)
     - the rest of the 2,084 added
   * - base cells removed: the readback logic of ``prdata[4]`` and ``prdata[31:16]``, which the patch rebuilds
     - 78

By kind, from ``make compact-rev2-checks`` (``scripts/eco_instances.py``
against the base's routed DEF):

.. list-table::
   :header-rows: 1

   * - kind
     - added
     - removed
     - moved
     - resized
   * - register
     - 242
     - 0
     - 0
     - 0
   * - clock gate
     - 4
     - 0
     - 0
     - 0
   * - clock buffer
     - 13
     - 0
     - 0
     - 0
   * - buffer
     - 1,022
     - 1
     - 0
     - 0
   * - inverter
     - 582
     - 1
     - 0
     - 0
   * - logic
     - 221
     - 76
     - 0
     - 0
   * - all but fill
     - 2,084
     - 78
     - 0
     - 0

Added, resized and removed come to 2,162 cells of the 2,500 allowed. No base
cell moved or changed its master. Sign-off's frozen check counts the same
2,084 added and 78 removed. The new cells lie in the lane and configuration
area west of the banks, beside the X cells that they copy
(``runs/layout_compact_rev2.png``, new cells in red). The legalizer placed
117 of them up to 10.6 um from their start, where the rows beside their X
siblings are full.

.. image:: layout_compact_rev2.png

ECO rounds
----------

Every round was judged at global route, with the flow's placement and
global-route estimates, before any detailed routing, and each is a row of
``runs/runs.csv`` named ``compact-rev2-round-N``. The slack is after the
timing round where the round had one, and the cells are those added outside
fill.

.. list-table::
   :header-rows: 1

   * - round
     - what changed
     - setup, SS
     - hold
     - cells added
   * - 1
     - odd lanes' pins on new Y nets, Y registers at the odd lanes' centroid, leaves on the gates' branches; no timing round
     - -90.9 ps
     - -80.0 ps
     - 1,445
   * - 2
     - Y registers on their X siblings, a twin of the weight gate; the timing round free to resize base cells
     - -14.6 ps
     - +8.1 ps
     - 2,618, and 827 base cells resized
   * - 3
     - the timing round on the new cells only, 20 ps margin before legalization
     - -14.5 ps
     - +8.1 ps
     - 2,345
   * - 4
     - a buffer that serves odd lanes alone moved onto the Y sources whole
     - -29.6 ps
     - +8.1 ps
     - 2,347
   * - 5
     - pins moved one by one again, 10 ps margin, the weight gate's twin one buffer above the base gate
     - -14.7 ps
     - +8.1 ps
     - 2,219
   * - 6
     - both of the receive control's gates twinned one buffer above
     - +2.2 ps
     - +8.1 ps
     - 1,993
   * - 7
     - buffer and inverter trees copied for the odd lanes
     - +2.1 ps
     - +8.1 ps
     - 2,274
   * - 8
     - the marker-beat multiplexers copied as well (the source domain traced by structure)
     - -8.9 ps
     - +8.1 ps
     - 1,820
   * - 9
     - the repair's own sequence of moves
     - -5.2 ps
     - +8.1 ps
     - 1,929
   * - 10
     - the siblings' logic copied for 162 new registers; timing margin 5, 30 and 20 ps
     - +17.1, +37.2 and +30.4 ps
     - +8.1 ps
     - 1,803, 2,385 and 2,018
   * - 11
     - base cells locked through the whole ECO, names escaped, hold margin 10 ps
     - +29.1 ps
     - +10.0 ps
     - 1,997
   * - 12
     - every gate twinned on its base gate's clock net
     - +26.7 ps
     - +10.0 ps
     - 2,149
   * - 13
     - the twins on copies of the gates' own clock buffers
     - +29.4 ps
     - +10.0 ps
     - not recorded
   * - 14
     - the twins on the nearest leaf with 16 registers
     - -96.9 ps
     - +10.0 ps
     - not recorded
   * - 15
     - the twins on small buffers beside the gates' own clock buffers
     - +29.9 ps
     - +10.0 ps
     - 2,039
   * - 16
     - leaves of more than 16 new flops on ``BUFx8`` (clock slew)
     - +27.2 ps
     - +10.0 ps
     - 2,084

Round 2 closed most of setup by resizing 827 base cells, which broke the
cell budget, so from round 3 on the timing round keeps the base cells as they
are. Rounds 3 to 7 answer what the worst paths of rounds 1 to 3 showed: the Y sources
drove 3,899 lane pins through buffering that repair built from nothing,
where the X paths run through trees that the base flow sized, and the
receive control's Y registers launched about 12 ps after their X siblings.
Round 8's worst path was the Y shadow's constant adder (``cfg_w64_y[3]`` to
``cfg_k64_6_y[12]``, -7.9 ps), synthesized anew with ``FAx1`` cells of the
regular threshold, which round 10 answers by copying the siblings' adders.
A 20 ps margin in the timing round costs about 200 cells more than 5 ps and
leaves room for what detailed routing takes. Rounds 12 to 15 are the clock
tree's (below). Round 16 is the released layout; its detailed routing left 0
router violations and 0 antenna violations.

The clock tree
--------------

Each of the four gates of the new flops (the shadow gate, the shadow's
constant gate, and the receive control's weight and constant gates) has a
twin on the same enable and ``scan_en``, and the twin drives the new leaf
buffers, one for each group of at most 32 new flops (``build/compact_rev2/eco/clock_leaves.txt``):

.. list-table::
   :header-rows: 1

   * - gate
     - twin and its clock
     - new leaves
   * - ``u_config_sync.u_shadow_gate``
     - ``eco_clock_gate_5`` on ``eco_clock_feed_5`` (``BUFx2`` beside ``clkbuf_leaf_2_clk``)
     - 1 ``BUFx8``, 16 flops
   * - ``u_config_sync.u_constant_gate``
     - ``eco_clock_gate_2`` on ``eco_clock_feed_2`` (``BUFx2`` beside ``clkbuf_leaf_1_clk``)
     - 3 ``BUFx8``, 29, 29 and 30 flops
   * - ``u_rx_control.u_weight_gate``
     - ``eco_clock_gate_6`` on ``eco_clock_feed_6`` (``BUFx2`` beside ``clkbuf_leaf_8_clk``)
     - 1 ``BUFx8``, 16 flops
   * - ``u_rx_control.u_constant_gate``
     - ``eco_clock_gate_7`` on ``eco_clock_feed_2``
     - 3 ``BUFx8``, 29, 29 and 30 flops
   * - ``pclk``
     - none
     - 2 ``BUFx8`` on ``clknet_1_0__f_pclk``, 17 flops each

No base leaf takes a new sink and no gate output a new load. Every base
gate's clock pin hangs on a buffer of its own that drives one or two gates,
so a twin on that buffer's net nearly doubles its load (round 12): the gates
then take ``clk`` 5.6 ps later and every register behind them follows.

The arrival target is missed at SS. ``make compact-rev2-clock-arrival``
compares every register and bank clock pin with release 1.6's, each level
on its own extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - base registers, change
     - over 5 ps
     - banks
     - ``pclk`` registers
   * - SS
     - +1.19 to +7.63 ps, mean +2.82 ps
     - 457 of 6,662
     - +1.20 to +3.92 ps
     - +1.53 to +2.65 ps
   * - FF
     - +0.62 to +4.57 ps, mean +1.67 ps
     - 0
     - +0.68 to +2.47 ps
     - +0.62 to +1.77 ps

Four arrangements were routed and measured (rounds 12 to 15): the
twins on the base gates' own clock nets (464 pins over, up to +9.47 ps), on
copies of the gates' clock buffers (619 over, +7.47 ps), on the nearest leaf
with 16 registers (140 over, +9.10 ps, but -96.9 ps of setup) and on small
buffers beside the gates' clock buffers (689 over, +7.24 ps). What limits
them is the router: every clock net that gains a pin loses its wires and is
routed again, and the branch ``clknet_1_0__f_clk`` that feeds the gates'
buffers serves about 700 registers, which move by 5 to 7.6 ps at SS when it
is rebuilt, while the load of one small buffer changes them by about 1 ps.
Every pin moved by at least +1.2 ps at SS, which the rebuilt branch and
root nets account for. A fix would hold the wires of the base's clock nets
and splice in only the new pins' wiring, which the flow does not do yet.

Scan
----

The new flops form ten runs of 16 to 30 flops, one for each leaf, ordered
along the rows, and each run enters a chain after the nearest base flop of
its clock with a scan successor (``build/compact_rev2/eco/scan_inserted.txt``).
The chains keep their count of 16 and grow as follows; the shift test of the
routed netlist passes on all 16 with these lengths (``make
compact-rev2-checks``):

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.6
     - revision 2
   * - 4
     - 403
     - 477
   * - 5
     - 404
     - 538
   * - 15 (``pclk``)
     - 603
     - 637
   * - the other 13
     - 403 to 406
     - unchanged

Worst paths
-----------

From sign-off's setup and hold reports at SS and FF and the flow-against-
sign-off comparison (``make compact-rev2-timing-compare``):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.6
     - revision 2
   * - setup, SS
     - +34.7 ps, ``g_lane[3]`` ``low_q64[1]`` to ``triple_q64[16]``
     - +37.7 ps, ``u_rx_control.beat_k64_2_y[4]`` to ``g_lane[9]`` ``llr[14]``
   * - best even-lane setup, SS
     - as above
     - +38.6 ps, ``g_lane[6]`` ``magnitude_q64[0]`` to ``llr[13]``
   * - worst output, SS
     - +184.5 ps (``tx_data[32]``)
     - +157.5 ps (``tx_data[15]`` from ``cfg_tx_invert``)
   * - hold, FF
     - +7.7 ps, ``tx_data[66]`` to ``tx_data[70]`` (scan)
     - +8.9 ps, ``u_realign.llr_data[36]`` to ``llr_data[4]`` (scan)

The worst setup path now starts at a Y constant of the receive control and
ends in an odd lane's tree, 3.0 ps better than release 1.6's worst, because
each source set feeds five lanes instead of ten. The flow reads that group
at +25.1 ps, 12.6 ps below sign-off, within the 15 ps allowed.

Nets rerouted
-------------

The patch stage touched 2,216 nets (``build/compact_rev2/eco/rerouted.txt``):
the nets of every new cell, every net that gained or lost a pin, the moved
lane pins' old and new nets, ``scan_en`` and the clock branches of the feed
buffers. Sign-off's frozen check counts 3,767 nets whose wires differ from
the base's, the rest being neighbours that the detailed router moved.

Sign-off
--------

``signoff run signoff/mdm_slice_compact_rev2.toml --record`` on the build of
866de09 ended SIGNOFF PASS with 30 checks (antenna, rebuilt views and levels
not applicable), and wrote the revision's rows of ``runs/signoff.csv``.
Excerpts:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  slack        42 of 42 items passed, 359 s
   PASS  clocks       16 of 16 items passed, 1149 s
   PASS  power        4 of 4 items passed, 1167 s
   PASS  mutants      2 of 2 items passed, 1293 s
   PASS  ir           2 of 2 items passed, 1426 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mdm_slice_compact_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check allows the 78 listed removed cells and 259 clock tree
changes (the 242 new flops and the 17 new clock cells) and counts 2,084
cells added, 0 moved, 0 resized and 3,902 nets rerouted. Coverage is 100%
of 595 lines and 195 branches of the changed RTL. Mutants: 29 of 30 caught
(96.7%) and 20 of 20 in control; the survivor inverts bit 0 of ``square_bit1``
in ``level > 7`` of ``g_lane[5]``'s saturation, the same kind as the
demapper survivor of the other levels (README, *Open items*); it was not
proved for this level.

Own figures
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - revision 2
     - run
   * - cells added, resized and removed
     - at most 2,500
     - 2,084 + 0 + 78 = 2,162
     - sign-off frozen check, ``scripts/eco_instances.py``
   * - base registers' and banks' ``clk`` arrival against release 1.6, SS / FF
     - within 5 ps
     - up to +7.63 / +4.57 ps, 457 / 0 registers over; banks within +3.92 ps
     - ``make compact-rev2-clock-arrival`` (missed at SS)
   * - setup, SS
     - at least +25 ps
     - +37.7 ps
     - sign-off
   * - logic power on the workload, ``split_weights`` 0 / 1
     - at most 21.6 mW (release 1.6: 21.063 mW)
     - 21.254 / 21.152 mW (clock network 3.28 mW), estimates
     - sign-off power, and ``--only power -D workload=split_workload``
   * - total power on the workload, 0 / 1
     - 
     - 81.34 / 81.24 mW, 60.09 mW of it SRAM at 6 mW a bank, estimates
     - the same
   * - latency, routed netlist
     - 9 cycles
     - 9 cycles over 199,048 LLRs
     - ``make compact-rev2-checks``
   * - scan chains, routed netlist
     - 16 shift through
     - 16 shift through, lengths above
     - ``make compact-rev2-checks``
   * - SLVT cells
     - at most 25%
     - 9.9% (4,443 of 45,000)
     - ``scripts/slvt_share.py``
   * - spare clusters
     - untouched, reach passing
     - no spare cell moved, resized or used, all 7 units and 11 channels within 25 um
     - ``make spare-reach``
   * - registers on port paths from their mean arrival, SS
     - at most 30 ps
     - 12.6 ps
     - ``make compact-rev2-checks`` (port skew)
   * - static IR drop
     - at most 3%
     - 1.00% (6.98 mV), estimate
     - sign-off
   * - flow against sign-off, by path group
     - within 15 ps
     - register setup -12.6 ps, register hold -0.8 ps, output setup +2.6 ps, output hold +1.1 ps
     - ``make compact-rev2-timing-compare``

What failed or went unchecked
-----------------------------

- The base registers' ``clk`` arrival within 5 ps of release 1.6 is met at
  FF and missed at SS (457 registers between 5 and 7.63 ps), after four
  arrangements of the clock tree (above).
- The extraction's cut nets rest on simulation signatures, as in rev 3;
  sign-off's ``equiv`` and ``rtl`` checks of the routed netlist prove the
  result.
- The chain lengths are read from the ECO's own record, and the shift test
  checks that each chain repeats its input after that length; nothing checks
  the order of flops within a chain against a plan.
