Compact outline: the derivative in a die of its own
===================================================

``mdm_slice_compact`` is the derivative with 256-word banks (its RTL,
constraints, bank plan and targets) in a die sized by the requirements' 47%
starting utilization: 214.272 x 133.92 um (28,695.3 um2), a core of 209.952 x
129.6 um inside the 2.16 um margins (*mdm_slice specification*, *Compact
outline of the derivative*). Every figure below comes from builds of the
working tree at commit e064842 and later commits that change no flow input,
on four threads, unless it names another run.

Floorplan decisions
-------------------

* **Rows.** The derivative's bank plan (``flow/bank_plan_deep.tcl``) applies
  unchanged: the south row 1.08 um above the grid at the core's foot (y =
  3.24 um, mirrored about x), the north row on the grid as high as its halo
  allows (y = 88.56 um), 41.32 um between the rows' halos. The north row's two
  pairs reach 106.9 um from the core's east edge and the south row's three
  pairs 155.4 um.
* **Pair order.** Each gather stands beside its 64 ``llr_data`` pins on the
  east edge and each realign pair reads toward its gather, so groups 0 and 1
  stand at the east end of their rows as in the derivative. The transmit pair
  had two places with a reason each: the west end of the south row (the
  derivative's), between the encoder's writes and the unpack's reads, with
  128 read bits travelling the short way to the west edge; or the east end of
  the south row, next to the encoder pins, which moves groups 3 and 2 one pair
  west of their gathers. Both were run to global route (below).
* **Pin sites.** ``flow/pins_compact.tcl`` keeps the derivative's edge, order
  and width of every pin (read from its pin plan) and centres each block on
  what it feeds: the encoder pins on the transmit row's write data (centre y =
  17.05 um), slots 3 and 2 on the south row's read data (29.63 and 42.59 um),
  slots 1 and 0 on the north row's read data (91.21 and 104.17 um), two slots
  of a row 12.96 um apart so that their gather fences do not meet; the TX
  symbols on the transmit row's read data (36.11 um); the samples on the
  band between the rows, kept in the upper half of the west edge (70.87 um);
  the north pins moved 6.912 um west with the north row's west end, so the
  clock pin stays over its west bank; the scan pins at the derivative's
  distance from the east edge. The floorplan check holds each slot within its
  pair's row and the encoder pins within the transmit row.
* **Spares.** The derivative's plan: the cluster grid, a cluster for each 36 um
  of a bank channel, the edge strips. The first run kept the derivative's
  grid offset of 12.96 um, and the spare reach check failed on the stitched
  layout: 5 configuration-transfer registers at x = 104 um, just west of the
  north row, lay 26.7 um from a cluster, because the grid column at x = 105.1
  um fell into the north row's halo. The grid is now centred in the 129.6 um
  core height (offset 10.8 um, the derivative's own rule), which puts a column
  at x = 103.0 um; all 7 units and 11 channels then lie within 25 um, with 65
  clusters (14 in channels).
* **Samples.** The first pin plan centred the samples on the band's middle
  (66.9 um), which put 82 of them below the die's middle, where the floorplan
  check's rule of the upper west edge failed them. The block now starts above
  the middle.

Runs to global route
--------------------

Both orders ran from synthesis to global route with the same settings
(``make compact-groute`` and ``make compact-tx-east-groute``, each on four
threads, side by side):

.. list-table::
   :header-rows: 1

   * - figure
     - transmit pair west (kept)
     - transmit pair east (trial)
   * - utilization at the floorplan, stitched
     - 47.3%, 47.8%
     - 47.3%, 47.9%
   * - overflow of the first routes
     - 489 tracks on 486 edges
     - 1,047 tracks on 854 edges
   * - tightest area after repair
     - 92% of capacity at (70.7, 42.2) um, 0.0% of the die above 100%
     - 115% at (193.8, 12.5) um, beside the encoder pins, 0.2% of the die above 100%
   * - worst slack after repair, setup / hold
     - +21.0 / +8.1 ps
     - +26.1 / +8.8 ps
   * - global route wire length
     - 367,727 um
     - 373,272 um

The kept order routes with less wire and no area beyond capacity; the trial
crowds the encoder's 64 write bits and groups 3 and 2's 256 read bits into
the transmit pair's east channel mouth. The trial's 5 ps more setup slack is
within what placement moves from run to run. The transmit pair stays at the
west end. The placed picture of the kept order showed the lanes west of the
north row and in the band, each channel filled with its pair's registers and
the gathers in the east strip.

The kept order's one edge left short after the first routes cleared in the
router's extra iteration; detailed routing ended with 0 violations, so the
layout needed no ECO stage.

Whole sign-off
--------------

``make compact-layout-checks`` and ``signoff run
signoff/mdm_slice_compact.toml`` on the same build gave 30 checks passed and
``record`` failed for want of a row, which the ``--record`` run writes::

    PASS  frozen       2 of 2 items passed          (ports 0 changes, pin_order 0 changes)
    PASS  goals        9 of 9 items passed          (die_area_um2 28695, macro_area_um2 7022.4, logic_power_mw 21.355)
    PASS  ir           2 of 2 items passed          (VDD 0.67%, VSS 0.80%)
    SIGNOFF FAIL mdm_slice_compact (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Against the derivative
----------------------

The derivative's figures are those of its record sign-off (build of 0004429)
and ``runs/deep_layout.rst``; its global-route wire length is from the build
of release 1.4's commit on this machine, whose routed DEF is byte for byte
that build's. Power is on the workload at TT. Figures that rest on the SRAMs'
typical-only model are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - compact
   * - die
     - 221.184 x 138.24 um, 30,576.5 um2
     - 214.272 x 133.92 um, 28,695.3 um2 (6.2% less)
   * - core
     - 216.864 x 133.92 um, 29,042.4 um2
     - 209.952 x 129.6 um, 27,209.8 um2
   * - utilization at the floorplan, routed
     - 44.4%, 46.3%
     - 47.3%, 49.4%
   * - placed cells
     - 43,522
     - 43,835
   * - spare clusters
     - 68
     - 65
   * - overflow of the first routes
     - 114 tracks on 114 edges
     - 489 tracks on 486 edges
   * - setup at SS
     - +33.2 ps
     - +36.3 ps (``g_lane[5]`` ``low_q64`` to ``triple_q64``)
   * - hold at SS, TT, FF
     - +22.7, +12.8, +7.9 ps
     - +22.7, +12.4, +7.4 ps
   * - logic power
     - 21.26 mW
     - 21.36 mW
   * - total power (estimate)
     - 81.34 mW
     - 81.44 mW
   * - static IR drop, each bank at 6 mW (estimate)
     - 0.78%
     - 0.80% (VSS, 5.62 mV)
   * - SLVT, routed
     - 10.5%
     - 7.7% (3,363 of 43,835)
   * - port registers from their mean arrival, SS / FF
     - 19.2 / 13.9 ps
     - 19.6 / 10.1 ps
   * - ``clk`` insertion delay, mean over registers, SS / FF
     - 310.5 / 175.8 ps
     - 362.8 / 206.6 ps
   * - ``clk`` at the bank clock pins, mean, SS / FF
     - 228.7 / 134.1 ps
     - 283.2 / 164.7 ps
   * - wire length, global route / sign-off
     - 370,317 / 289,845 um
     - 367,727 / 286,780 um

Each bank is clocked ahead of the registers that write it (banks 126.6 to
183.1 ps at FF against a register mean of 206.6 ps). The insertion delay is
52 ps longer at SS than the derivative's though the die is smaller; the next
section reads both trees.

The two clock trees
-------------------

Both trees were read on fresh builds of e064842 (``make compact-gds
compact-handoff deep-gds deep-handoff``, four threads), whose derivative's
routed DEF and GDS are byte for byte release 1.4's and whose compact gives
the record's register mean of 362.8 ps, by ``scripts/clock_tree_levels.tcl``
(``make compact-clock-tree``) at SS on each level's own extraction, and by
the tree builder's own summary in each clock stage's log.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - compact
   * - ``clk`` pin to the root buffer (``BUFx16f``)
     - 23.1 um, pin at (114.9, 138.2) um
     - 22.3 um, pin at (108.0, 133.8) um
   * - root buffer's output at SS
     - 42.9 ps
     - 42.9 ps
   * - tree builder: buffers, leaf buffers, levels
     - 531, 430, 8
     - 705, 525, 10
   * - tree builder: latency, skew, wire
     - 309.3 to 336.8 ps, 27.5 ps, 13,289 um
     - 373.1 to 384.3 ps, 11.2 ps, 13,341 um
   * - cells from the pin to the registers
     - 6 (83), 7 (4,692), 8 (1,288)
     - 9 (4,122), 10 (1,935)
   * - cells from the pin to the banks
     - 3 (2), 5 (8)
     - 4 (2), 7 (6), 8 (2)
   * - the port's own tree (to registers and 25 clock gates)
     - 148 buffers in 7 levels, 1,552 sinks; branch levels 0 and 2 to 5
     - 204 buffers in 9 levels, 1,546 sinks; branch levels 0 to 7
   * - its leaf buffers
     - 115: 43 ``BUFx4``, 67 ``BUFx8``, 5 ``BUFx12``
     - 146: 125 ``BUFx4``, 17 ``BUFx8``, 4 ``BUFx12``
   * - the 52 clock gates' trees (4,521 registers)
     - 393 buffers; 14 of 1 level, 34 of 2, 1 of 3, 3 of 4
     - 511 buffers; 11 of 1 level, 36 of 2, 1 of 3, 3 of 5, 1 of 6
   * - register arrival, mean and range at SS
     - 310.5 ps, 278.4 to 321.5
     - 362.8 ps, 339.2 to 377.4

Mean output arrival of each level's cells at SS (clock gates counted as a
level), in ps:

.. list-table::
   :header-rows: 1

   * - level
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - derivative
     - 42.9
     - 94.9
     - 146.9
     - 180.6
     - 232.7
     - 265.7
     - 306.7
     - 314.1
     -
     -
   * - compact
     - 42.9
     - 95.5
     - 146.7
     - 185.9
     - 214.1
     - 254.1
     - 283.6
     - 315.5
     - 357.1
     - 364.4

The latest register of the derivative, ``g_lane[7].u_lane.triple_q64[4]`` at
(35.2, 86.7) um, arrives at 321.5 ps through 8 cells: the root, a leaf buffer
of the port's tree at (92.3, 67.5) um driving 288.5 um of wire to 9 loads,
lane gate 1's gate, a 158.4 um gated net, the lane's wide gate and two
buffers. The compact's, ``u_rx_control.beat_k64_6[2]`` at (59.8, 71.8) um,
arrives at 377.4 ps through 10: the root, five branch buffers of the port's
tree (182.1 um from the first to its four loads, then 56.3, 9.8 and 114.2 um),
a leaf buffer, the constant gate of the receive control, and two buffers of
its tree.

The cause: the same 6,057 sinks and 52 clock gates in a die 6.2% smaller got
95 more leaf buffers (525 against 430, 11.5 sinks a leaf against 14.1), most
of them ``BUFx4`` where the derivative's leaves are mostly ``BUFx8``, and with
more leaves the builder put two more branch levels above them: the registers
sit two cells deeper (9 and 10 against 7 and 8), at 30 to 42 ps a level at
SS. The wire is the same (13,341 against 13,289 um) and the pin-to-root wire
and root delay are equal, so the added delay is cells, not distance. The
builder's log says that leaves aim at a 37.5 ps slew and 24 pins "where the
rows have room"; the compact's rows are fuller (49.4% routed against 46.3%),
which is the likely reason for the small leaves, though the room near each
leaf was not measured. The builder also balanced the compact's tree to 11.2
ps of skew where the derivative's stayed at 27.5 ps under the same 25 ps
bound, so its fast branches were padded up to the slow ones.

The fix that this calls for, left for a later job: leaves as strong as the
derivative's, by keeping ``BUFx4`` out of the compact's leaf buffers or by
keeping room for them beside the register groups before the tree is built,
so that the leaf count falls back to about 430 and the port's tree to
branch levels 0 to 5. The expected gain is the two levels less the
balancing: about 50 ps of insertion delay at SS, back to the derivative's
310 ps, and about 170 fewer clock buffers. The released compact keeps its signed-off tree; no budget or
limit is near, since the port registers stay within 19.6 ps of their mean
arrival.

``layout_compact.png`` shows the routed layout.

The flow against sign-off
-------------------------

``make compact-timing-compare``, the flow's final timing on its own
extraction against the whole sign-off's slack check above, by path group::

    register setup SS   flow +29.43 ps   sign-off +36.28 ps   -6.85 ps
    register hold  FF   flow  +8.03 ps   sign-off  +7.41 ps   +0.62 ps
    output   setup SS   flow +153.34 ps  sign-off +161.71 ps  -8.37 ps
    output   hold  FF   flow +52.61 ps   sign-off +52.21 ps   +0.40 ps
    timing compare: 4 checks within 15 ps of sign-off

Not run
-------

Other orders of the north row and of groups 3 and 2 were not run: none had a
reason from the data flow.
