The compact's clock tree and its revision 2's clock arrival
==========================================================

The compact's layout of the transmit adoption repair (build of 03eb5eb,
``runs/pattern_adoption_repair.rst``) missed its own ``clk`` target, a mean
register insertion delay of at most 320 ps at SS (343.8 ps), and clocked the
bank ``u_realign.g_group[3].g_bank[0]`` after the earliest registers at FF
(177.1 ps against 174.3 ps). Its revision 2 moved base registers' ``clk``
arrival by up to +9.52 ps at SS (3,041 pins over 5 ps) and +5.41 ps at FF (79
over). This record gives the cause of the first, the change that mends it,
what was tried on the second, the change kept for it and what is left
open.

Every figure below comes from builds on this machine at four threads a tool
run, in build folder ``b16``: the RTL, constraints and every stage up to
detailed placement are those of 03eb5eb, so every trial started from the same
placed database. Figures "placed" are ``scripts/clock_arrival.tcl`` run on a
clock stage's database with the clock stage's placement estimates (clock
wires at M5's RC); figures "routed" are on the level's own extraction. The
layouts that went through the whole sign-off are those of commit a1996de
(the compact) and 057a4e3 (its revision 2, with the patch script's scan fix
and the clock layers' capacity cut); later commits change only documents,
records, make targets and the pending list. SRAM figures rest on the typical-only model and are
estimates.

The compact's tree: the cause
-----------------------------

The clock stage (``flow/clock_tree.tcl``) builds the tree with the bank clock
pins taken off, hangs each bank on a buffer of its own three stages above the
registers nearest to it, and then runs the place-and-route tool's balancing
round (``tools/README.rst``) over the whole tree. A scratch copy of the stage
(outside the repository) wrote its database after each step, which was read
placed at SS and FF:

.. list-table::
   :header-rows: 1

   * - after
     - register mean, earliest to latest
     - banks
     - FF: earliest register, latest bank
   * - the tree builder
     - 319.5 ps, 312.6 to 326.6
     - (not on the tree)
     - 171.8 ps, -
   * - the bank buffers hung on the tree
     - 324.5 ps, 313.8 to 349.4
     - 194.4 to 272.4 ps
     - 171.8, 162.3 ps
   * - the balancing round (the repair's layout)
     - 368.8 ps, 346.7 to 390.5
     - 240.7 to 328.7 ps
     - 184.2, 184.9 ps (a bank behind)

The builder's own tree is as early as release 1.6's (319.3 ps placed, which
routed to 295.2 ps). The balancing round on the repair's netlist answers the
bank buffers by retarding the whole tree: it resized 351 and then 284 clock
cells, made the root's only child a ``BUFx4`` (level 2 of the tree report,
the "BUFx4 on 177 um of wire"), and moved the register mean by +44.3 ps and
the latest register by +41.1 ps.

What the bank buffers change: the transmit buffer's registers move by up to
+26.2 ps at SS. Their branch carries two of the ten taps. Read cell by cell
above ``u_tx_buffer.g_entry[2].data[62]`` (output arrival and net load of
each cell, placed, with a scratch script):

* ``clknet_leaf_1_clk``, driven by a ``BUFx8`` that the builder sized for
  2.3 fF (the transmit gate and one more pin), takes the buffers of banks
  ``g_group[2].g_bank[0]`` and ``[1]`` and rises to 20.8 fF: +10.5 ps at its
  output and +7.9 ps more at the gate's output from the slower edge;
* ``clknet_0__07168_`` below the transmit gate takes the two transmit banks'
  buffers, 22.3 to 30.3 fF: +2.2 ps of its own.

The other taps land on branch nets whose ``BUFx4`` drivers (``clknet_4_5``,
``clknet_3_2``, ``clknet_4_4``) lose 11 to 14 ps at their loads. Where
release 1.6's netlist put its taps was not read on this machine.

The compact's tree: trials
--------------------------

Each trial was a scratch copy of the clock stage with one change, stopped
before the timing repair, and read placed at SS and FF.

.. list-table::
   :header-rows: 1

   * - trial
     - register mean, earliest to latest, SS
     - latest bank SS; FF: latest bank, earliest register
     - kept
   * - balancing round before the banks join
     - 327.0 ps, 315.0 to 352.1
     - 286.3 ps; 169.6, 171.5 ps
     - in part
   * - the same, each tap's driver sized up for its load
     - 323.2 ps, 316.6 to 333.3
     - 284.6 ps; 169.7, 172.6 ps
     - yes
   * - bank buffers beside the tap's driver in place of beside the bank, round after
     - 327.7 ps, 315.8 to 333.9
     - 318.4 ps; 199.0, 173.6 ps (two banks behind)
     - no
   * - the same, round before
     - 322.4 ps, 315.1 to 331.9
     - 311.9 ps; 196.4, 171.5 ps (three banks behind)
     - no
   * - the same, taps four stages up
     - 326.7 ps, 315.2 to 354.0
     - 283.3 ps; 191.9, 171.5 ps (four banks behind)
     - no
   * - round before, sizing, taps four stages up
     - 338.4 ps, 308.7 to 428.5
     - 303.2 ps; 158.7, 172.1 ps
     - no: one tap fell on the transmit gate's output, +102 ps behind it

A buffer beside its tap's driver keeps the tap light but drives the whole
wire to the bank itself, and the banks fall behind at FF. Taps further up
land on gate outputs. The kept change is the second row:

* the balancing round runs on the register tree before the bank buffers
  join it (``set clock_balance before_banks``), since the banks are clocked
  early on purpose and the round is not to chase them;
* each tapped net's driver is sized up a size at a time (``BUFx4``,
  ``BUFx8``, ``BUFx12``, ``BUFx16f``) until the net's other loads are back
  within 2 ps of their arrival before the banks joined (``set
  clock_tap_sizing 1``). The clock stage writes what it did to
  ``build/compact/clock/tap_sizing.txt``::

      clknet_4_5__f_clk clkbuf_4_5__f_clk BUFx4 14.2 ps, BUFx8 4.8 ps, BUFx12 2.8 ps, BUFx16f 0.0 ps
      clknet_3_2__f_clk clkbuf_3_2__f_clk BUFx4 11.3 ps, BUFx8 2.3 ps, BUFx12 0.5 ps
      clknet_leaf_1_clk clkbuf_leaf_1_clk BUFx8 16.4 ps, BUFx12 11.6 ps, BUFx16f 2.5 ps
      clknet_leaf_10_clk clkbuf_leaf_10_clk BUFx12 4.7 ps, BUFx16f 0.0 ps
      clknet_4_4__f_clk clkbuf_4_4__f_clk BUFx4 12.4 ps, BUFx8 4.3 ps, BUFx12 2.6 ps, BUFx16f 0.0 ps
      clknet_0__07168_ clkbuf_0__07168_ BUFx8 13.4 ps, BUFx12 8.9 ps, BUFx16f 7.0 ps

  (masters without their ``_ASAP7_75t_L`` suffix). The last tap stays 7.0 ps
  late at ``BUFx16f``, the largest size.

Both are settings (``flow/settings.tcl``); the compact alone sets them
(``flow/settings_compact.tcl``). The other levels keep the old order, and
their routed DEFs were rebuilt and compared byte for byte with those of the
first build in ``b16``, made from 143d6c5 before any change (rev 1, rev 2,
rev 3, fast, deep: equal).

The compact's tree: result
--------------------------

``make compact-gds compact-handoff compact-clock-arrival compact-clock-tree
compact-clock-targets`` on the mended compact; rebuilt once more after a
comment change in its settings, with the same routed DEF (sha256
a18ba0a2...):

.. list-table::
   :header-rows: 1

   * - figure
     - the repair's layout (03eb5eb)
     - mended
   * - ``clk`` registers, mean at SS (target 320 ps)
     - 343.8 ps (327.6 to 362.1)
     - 303.5 ps (292.5 to 312.5)
   * - at TT / FF
     - 245.0 / 188.9 ps
     - 220.4 / 173.1 ps (FF 163.6 to 181.2)
   * - latest bank, lead over the earliest register, SS / TT / FF
     - 313.3 / 226.6 / 177.1 ps; +14.4 / +3.1 / -2.7 ps
     - 263.7 / 196.2 / 157.8 ps; +28.8 / +16.9 / +5.8 ps
   * - clock buffers (target 560)
     - 523
     - 523 (513 of the builder, 10 bank buffers)
   * - register leaves
     - 391 (9 ``BUFx12``, 232 ``BUFx4``, 150 ``BUFx8``)
     - 391 (10 ``BUFx12``, 231 ``BUFx4``, 150 ``BUFx8``)
   * - cells from the pin to the registers
     - 7 (1,311), 8 (4,323), 9 (424)
     - 7 (1,292), 8 (4,342), 9 (424)
   * - registers on port paths from their mean, SS / FF
     - 17.2 / 11.2 ps
     - 9.2 / 8.1 ps

``make compact-clock-targets`` (``scripts/clock_tree_targets.py``) checks the
mean, the bank order at SS, TT and FF and the buffer count. Run on the
tables of the repair's layout (kept from the first build in ``b16``) it
fails::

    clk register mean at SS: 343.8 ps over 6058 registers, limit 320.0 ps: MISSED
    FF: latest of 10 banks 177.1 ps (u_realign.g_group[3].g_bank[0].u_bank.u_macro/clk), earliest register 174.3 ps (g_lane[2].u_lane.triple_q64[13]$_DFF_P_/CLK), lead -2.7 ps, at least 0.0: MISSED
    FLOW FAIL: 2 clock tree targets missed

and on the mended layout it passes (``FLOW PASS: every clock tree target
met``). ``make clock-tree-targets-bad``, in CI, holds its bad cases.

Whole sign-off of the mended compact, ``signoff run
signoff/mdm_slice_compact.toml --record``::

    SIGNOFF PASS mdm_slice_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup at SS +33.3 ps (``g_lane[8].u_lane.low_q64[1]`` to ``triple_q64[16]``;
+39.0 ps on the repair's layout), the worst output path +181.6 ps
(``tx_data[7]``), hold +23.7, +13.1 and +7.7 ps at SS, TT and FF, logic
power 21.09 mW (clock network 3.43 mW: 548 buffers 3.354 mW, 52 gates
0.072 mW, ``scripts/clock_power.py`` on the sign-off's power run), static IR
drop 0.93% (6.53 mV, VSS, at ``clkbuf_macro_3``). ``make
compact-layout-checks`` (port skew, spare reach, latency and scan on the
routed netlist) and ``make compact-timing-compare`` (within 11.4 ps of 15)
passed.

Revision 2 on the mended compact
--------------------------------

``make compact-rev2-eco-droute`` on the mended compact. The revision's
checks first failed: the floorplan check's chain check found chains 2 and 5
broken and 663 scan flops on no chain. The patch extraction
(``scripts/eco_cones.py``) moves a source tree cell that serves the moved
lanes alone onto the Y sources, and counted the scan input of
``g_lane[1].u_lane.magnitude_q64[1]`` (lane 1, a moved lane) as a moved-lane
load, so the buffer that fed it from ``beat_k64_6[8]``'s tree moved onto the
Y tree and took the chain with it. A scan input now counts as a load of the
base side: such a cell is cloned, and the chain keeps its base net. With
that fix ``make compact-rev2-checks`` passes (2,110 cells added, 85 removed,
none moved or resized; 16 chains shift), and the frozen check's except list
names the 85 removed cells.

``make compact-rev2-clock-arrival`` on that revision (commit 157c1ce), with
its whole sign-off (SIGNOFF PASS, setup +29.2 ps, hold +9.2 ps at FF)::

    SS: largest change +8.85 ps (u_rx_control.beat_k64_12[1]), 297 of 6,675 pins over 5 ps
    FF: largest change +5.07 ps (u_rx_control.u_rx_sequencer.format[3]), 15 over

Before the scan fix the same base gave +7.72 ps (365 over) and +4.47 ps (none
over); that layout had the broken chains and is not kept.

The cause, read cell by cell on both extractions (output arrival of every
clock buffer and gate at SS, with a scratch script):

* 24 of the 548 base ``clk`` and ``pclk`` tree nets gain more than 0.5 fF
  in the revision, six more than 1 fF, up to +2.05 fF on
  ``clknet_1_0__f_clk`` (23.30 to 25.35 fF), the branch above about 700
  registers. Its wires do not change; its coupling to other nets rises from
  2.10 to 3.54 fF, to the revision's new wires beside it;
* the detailed router moves the wires of 13 base clock nets whose pins stay
  the same, to make way for new wires;
* the four base branch nets that gain a pin (``clknet_1_0__f_pclk``,
  ``clknet_3_3__f_clk``, ``clknet_3_5__f_clk``, ``clknet_4_0__f_clk``, for
  the twins' feed buffers and the new ``pclk`` leaves) are routed anew (on
  the ECO before the scan fix ``clknet_3_3__f_clk`` came out with 29 um on
  M7, above the clock layers); the largest single steps, +3.96 and +3.66
  ps, are at the loads of ``clknet_4_0__f_clk``;
* on the latest register's branch (``u_rx_control.u_constant_gate``'s tree)
  each of its seven levels adds 0.8 to 1.8 ps.

What was tried, each in a scratch copy of ``eco/compact_rev2/route.tcl`` or
of the patch. The first five ran on the ECO before the scan fix, against
+7.72 / +4.47 ps; the last four on the fixed one, against +8.85 / +5.07 ps:

.. list-table::
   :header-rows: 1

   * - attempt
     - founded on
     - result
   * - the base's clock nets as ``-first_nets`` of the ECO's detailed route
     - the router moving base clock wires
     - the routed database byte for byte the same
   * - the base's clock nets dont_touch through the ECO's detailed route
     - the same
     - byte for byte the same
   * - the four base clock nets that gain a pin keep their wires (no
       wire destroyed in the patch)
     - rerouted branch nets
     - byte for byte the same: the router routes a net with a new pin anew
   * - double spacing on M2 to M6 for every net that the ECO routes
     - new wires beside base clock wires
     - 38,473 router violations left
   * - the compact built with its clock nets at double spacing on M2 to M6
       (M5 and M6 only in the flow), and the ECO on it
     - the same, kept out by the base's own rule
     - +10.20 ps at SS (464 over), FF 128 over: worse; not kept
   * - the ECO's global routes leave M5 and M6, the clock layers, a tenth of
       their tracks
     - new wires beside the base's clock trunks, which run on M5 and M6
     - +6.98 ps at SS (272 over), +4.36 ps at FF (none over), 1,015 cells
       in the timing round (746 before): kept
   * - the same, and half of M4's and M7's tracks
     - new wires across the trunks from the layers next to them
     - +7.63 ps at SS (288 over), +4.18 ps at FF, 1,119 cells in the timing
       round (2,448 added in all, limit 2,500): not kept
   * - the kept change, then the four base clock nets that gain a pin routed
       again with M5 and M6 at full capacity
     - the kept change takes those nets off the clock layers (below)
     - their routes unchanged (guides on M1 to M4 only): the second
       incremental route did not take them up again; not kept
   * - the functional patch routed in a first global routing session with
       the cut, the clock edits in a second one at full capacity
     - the same
     - the four nets back on M5 and M6, +7.52 ps at SS (272 over), +4.26 ps
       at FF; the first session kept old global routes of 709 nets whose
       wires it removed: not kept

The kept change is the sixth (commit 057a4e3). Read on its layout:
``clknet_1_0__f_clk`` keeps its coupling to other nets (2.14 fF against
2.10) but gains 1.55 fF to ground, from new wires that cross it on the
other layers; 27 tree nets gain more than 0.5 fF, seven more than 1 fF, up
to +1.59 fF; the router moves the wires of 5 base clock nets whose pins stay
the same. The capacity cut also takes the four rerouted branch nets off
M5 and M6: their global routes lie on M1 to M4, and ``clknet_4_0__f_clk``
comes out with 11.6 um on M4 and 27.5 um on M7 where the base has 46.8 um
on M5 and 64.0 um on M6. The largest single steps, +3.24 and +3.11 ps, are
at its loads. The latest register, ``u_config_sync.cfg_k64_10[0]`` (+6.98
ps), lies below the shadow's constant gate; the steps on its branch are 0.3
to 1.5 ps at each of its seven levels, +1.04 ps of them at the loads of the
rerouted ``clknet_3_3__f_clk``.

``make compact-rev2-clock-arrival`` on the kept revision::

    SS: largest change +6.98 ps (u_config_sync.cfg_k64_10[0]), 272 of 6,675 pins over 5 ps
    FF: largest change +4.36 ps (u_rx_capture.capture_frame), none over

The target is met at FF and missed at SS. Before the repair the figures
listed were +7.63 ps at SS (457 over) and +4.57 ps at FF (none over); the
kept revision is below both. The SS figure stays open: its key
``compact-rev2-arrival-SS`` stands in ``signoff/pending`` with this figure
and cause, and the compact's revision 2 is not signed off against its own
arrival target.

Whole sign-off of the kept revision (commit 057a4e3), ``signoff run
signoff/mdm_slice_compact_rev2.toml --record``::

    SIGNOFF PASS mdm_slice_compact_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup at SS +37.3 ps (``u_rx_control.beat_k64_6_y[4]`` to
``g_lane[1].u_lane.llr[1]``; its own target +25 ps), the worst output path
+194.1 ps (``tx_data[7]``), hold +26.0, +14.7 and +9.2 ps at SS, TT and FF,
logic power 21.33 mW with ``split_weights`` at 0 (target 21.6 mW; clock
network 3.45 mW), static IR drop 0.93% (6.53 mV, VSS). The frozen check
finds no change of ports, pins, pin order, outline, placement or clock tree
beyond its except list; sign-off counts 2,339 cells added, 85 removed, none
moved or resized, and 4,221 nets routed again (``make compact-rev2-checks``:
2,339 added and moved outside fill, limit 2,500; SLVT 10.4%; 16 chains
shift). ``make compact-rev2-timing-compare`` passed (within 13.0 ps of 15).
Against the compact, base ``clk`` registers move by +1.39 to +6.98 ps at SS
(mean +3.10) and +0.49 to +4.36 ps at FF (mean +1.60), banks by at most
+2.42 ps and ``pclk`` registers by at most +3.04 ps at SS.

Not run
-------

* Other sizes of ``clock_tap_late`` than 2 ps, and taps chosen by arrival
  rather than by a count of stages.
* Other shares of the clock layers' tracks for the ECO than a tenth.
* An ECO clock branch of its own from the ``clk`` port for the new flops,
  which would leave base branch nets without new pins; on the kept
  revision the rerouted ``clknet_4_0__f_clk`` gives the largest steps on
  the latest register's branch, and the wires across the trunks would
  remain.
* The whole sign-off of the other five levels: their routed DEFs are byte for
  byte those of their records (build of 03eb5eb).
