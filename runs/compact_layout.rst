Compact outline: the derivative in a die of its own
===================================================

``mdm_slice_compact`` is the derivative with 256-word banks (its RTL,
constraints, bank plan and targets) in a die sized by the requirements' 47%
starting utilization: 214.272 x 133.92 um (28,695.3 um2), a core of 209.952 x
129.6 um inside the 2.16 um margins (*mdm_slice specification*, *Compact
outline of the derivative*). Every figure below, up to the section *The
clock tree of release 1.6*, comes from builds of the working tree at commit
e064842 and later commits that change no flow input, on four threads, unless
it names another run; that section names its own builds. The layout of
release 1.5 is that of e064842; release 1.6 changes only its clock tree.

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
310 ps, and about 170 fewer clock buffers. Release 1.5's compact keeps its
signed-off tree; no budget or limit is near, since the port registers stay
within 19.6 ps of their mean arrival. Release 1.6 took this up (next
section): the tree came out 67.6 ps earlier with 218 fewer buffers, and the
derivative's leaves turned out to be sized by load rather than mostly
``BUFx8`` (231 ``BUFx4`` and 175 ``BUFx8`` over all its register leaves; the
figures above are those of its port tree).

The clock tree of release 1.6
-----------------------------

Release 1.6 rebuilds the compact's ``clk`` tree at the cause found above;
its RTL, constraints, outline, pin sites, bank plan, spares and limits stay
as released. Every trial started from the same placed layout (the stages up
to detailed placement are the same in all) and ran through the clock stage
and global route in a build folder of its own, on four threads:
``make compact-trial-NAME-groute`` with the settings of
``flow/settings_compact_trial.tcl``, and ``make compact-trial-NAME-tree`` for
its tree before routing (``scripts/clock_tree_levels.tcl`` on the clock
stage's database with placement estimates, which read about 25 ps later at
SS than the routed extraction). The figures below are those builds' on
commit db30937; each trial was first run by hand from the same placed
database, with the same figures. Clock power is the tree buffers' own, at TT
on placement estimates after global route (``scripts/clock_buffer_power.tcl``,
which ``make compact-trial-NAME-tree`` also runs), for comparison between
trials only: it read 4.003 and 4.346 mW for the two trees that went through
sign-off, which measured 3.523 and 3.842 mW for the same buffers. The
trees' figures before routing were read again at two threads from rebuilds
of the first five trials, with the same values.

.. list-table::
   :header-rows: 1

   * - trial
     - tree cells, leaf cells, sinks a leaf at most
     - clk buffers, leaves, levels (tree builder)
     - register mean at SS, placed
     - clock buffers' power, estimate
     - setup / hold after global route, first-route overflow
     - hold buffers, placed cells
   * - ``released`` (release 1.5)
     - BUFx4 to BUFx12, the builder's choice, 24
     - 705, 525, 10
     - 389.0 ps
     - 4.003 mW
     - +21.0 / +8.1 ps, 489
     - 3,359, 43,835
   * - ``leaves``
     - BUFx4 to BUFx12, BUFx8 and BUFx12, 24
     - 571, 457, 8
     - 306.3 ps
     - 4.289 mW
     - +20.6 / +8.0 ps, 510
     - 3,349, 43,694
   * - ``leaf_bufx8``
     - BUFx4 to BUFx12, BUFx8, 24
     - 676, 543, 10
     - 373.0 ps
     - 4.609 mW
     - +21.5 / +8.2 ps, 537
     - 3,354, 43,866
   * - ``room``
     - as ``leaves``, two free sites beside each scan flop while placed
     - 624, 518, 9
     - 331.1 ps
     - 4.490 mW
     - +25.9 / +8.2 ps, 709
     - 2,735, 43,017
   * - ``strong`` (first sign-off)
     - BUFx8 and BUFx12, BUFx8 and BUFx12, 24
     - 560, 469, 8
     - 319.8 ps
     - 4.346 mW
     - +20.1 / +8.0 ps, 491
     - 3,179, 43,476
   * - ``strong_cluster28``
     - as ``strong``, 28
     - 581, 478, 8
     - 322.2 ps
     - 4.325 mW
     - +20.7 / +8.1 ps, 422
     - 2,731, 43,102
   * - ``strong_cluster32``
     - as ``strong``, 32
     - 458, 366, 8
     - 340.5 ps
     - 4.014 mW
     - +20.3 / +8.1 ps, 554
     - 3,100, 43,221
   * - ``leaves_cluster32``
     - as ``leaves``, 32
     - 437, 351, 9
     - 352.9 ps
     - 3.893 mW
     - +23.0 / +8.1 ps, 475
     - 3,311, 43,487
   * - ``released_cluster32``
     - as ``released``, 32
     - 563, 417, 9
     - 360.0 ps
     - 3.706 mW
     - +20.8 / +8.1 ps, 402
     - 3,380, 43,739
   * - kept
     - BUFx8 and BUFx12, BUFx4 to BUFx12, 32
     - 487, 386, 7
     - 319.3 ps
     - 3.612 mW
     - +20.2 / +8.1 ps, 640
     - 2,766, 43,039

Every trial's global route left no area above capacity after repair (the
tightest at 89 to 99% of what detailed routing can fill) and no setup or hold
miss in the flow's own timing.

What each change answers:

* **Leaf buffers without BUFx4** (``leaves``, for the cause's 380 ``BUFx4``
  of 484 register leaves): with ``-sink_clustering_buffer`` of ``BUFx8`` and
  ``BUFx12`` every leaf became a ``BUFx8``, the leaves fell from 525 to 457
  and the tree from 10 levels to 8, 83 ps earlier at the placed registers.
  ``BUFx8`` alone as the leaf cell (``leaf_bufx8``) gave 543 leaves in 10
  levels, so the builder takes its clusters from the list it is given, and
  two sizes were kept.
* **Room beside the register groups** (``room``): two free sites beside each
  scan flop spread the register groups, which took 518 leaves in 9 levels,
  and no leaf was a ``BUFx4`` even without the room. The tree builder's
  log names room in the rows as a bound on its leaves but gave no sign that
  rows lacked room in either run, and the padding was dropped.
* **No BUFx4 in the branches** (``strong``, for the two more branch levels):
  the builder's count fell to 560, and the routed layout went through the
  whole sign-off (below). Its registers' mean came to 296.1 ps at SS, but its
  479 ``BUFx8`` leaves took 2.748 mW, against 2.458 mW for release 1.5's 554
  mostly ``BUFx4`` leaves: a ``BUFx8``'s internal power on a light leaf is
  about twice a ``BUFx4``'s. The clock network rose from 3.587 to 3.908 mW
  and the logic power to 21.771 mW, over release 1.5's 21.355 mW. The
  derivative's own leaves are sized by load: 231 ``BUFx4``, 175 ``BUFx8`` and
  one ``BUFx12`` (its register leaves in ``make compact-clock-tree``), not
  mostly ``BUFx8`` as the earlier section read from its port tree alone.
* **Sink clustering sized for the compact's sinks a leaf**: at 24 sinks the
  port tree's leaves took 14 to 16 sinks in groups of 4 x 5 um, where the
  derivative's port tree fills leaves to 24: the builder splits a group a
  little over 24 into two even halves. With up to 32 the port tree has 106
  leaves, the derivative's 107, and the largest register clock slew is 45.1 ps
  (derivative 44.9 ps, sign-off's limit 60 ps at TT).
* **Kept**: branches without ``BUFx4``, leaves sized by load from ``BUFx4`` up
  and up to 32 sinks a leaf. The three together gave the derivative's leaf mix
  (200 ``BUFx4``, 149 ``BUFx8`` and 9 ``BUFx12`` on registers), 7 levels and
  the lowest clock power of the trials.
* **Balancing**: the builder keeps back 47 ps for what legalizing and
  routing add, which takes up the 25 ps bound, so it balances as far as it
  can (its log, ``tools/README.rst``). The kept tree came to 18.9 ps before routing, where
  release 1.5's came to 11.2 ps. The bound itself stays, since sign-off holds
  the port registers within 30 ps of their mean, and it is the
  place-and-route tool's option (``tools/README.rst``).

Before routing, the tree builder's summary in the clock stage's log
(excerpt in ``tools/README.rst``, *The compact's clock tree in the tree
builder's log*) gives the kept tree 487 buffers, 386 leaves, 7 levels, 291.0
to 309.9 ps of latency at SS with 18.9 ps of skew, a largest register clock
slew of 45.1 ps and 12,413 um of estimated wire, with leaves bounded at 32
sinks; ``make compact-clock-tree-clocked`` on the same database gives::

    register sinks: 6057, cells above them: 1975 at 6, 4082 at 7; arrival mean 319.3 ps, 302.8 to 331.5
    clock buffers and inverters: 497; leaf buffers: 358 (9 BUFx12_ASAP7_75t_L, 200 BUFx4_ASAP7_75t_L,
        149 BUFx8_ASAP7_75t_L), 16.9 register sinks a leaf

The 497 are the builder's 487 and the ten bank clock buffers that the flow
adds. The builder also took 75 ``BUFx4`` from the leaf list as the first
buffers below clock gates, where release 1.5 had 157 ``BUFx4`` among its
branch buffers.

Before and after
~~~~~~~~~~~~~~~~

Release 1.5's compact and the derivative are the release 1.5 run's builds
(commit 2b01769, routed DEFs as ``runs/release15.sha256``); release 1.6's is
the build of db30937's settings (routed DEF sha256 93be27bc...), whose whole
sign-off passed (below). Tree figures are by ``make compact-clock-tree`` on
each routed layout's own extraction, arrivals midway between early and late;
clock power, hold and setup by sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
     - derivative
   * - clk buffers of the tree builder (with the 10 bank buffers)
     - 705 (715)
     - 487 (497)
     - 531 (541)
   * - register leaves: count, cells
     - 484: 380 ``BUFx4``, 104 ``BUFx8``
     - 358: 200 ``BUFx4``, 149 ``BUFx8``, 9 ``BUFx12``
     - 407: 231 ``BUFx4``, 175 ``BUFx8``, 1 ``BUFx12``
   * - register sinks a leaf
     - 12.5
     - 16.9
     - 14.9
   * - levels (cells from the pin to the registers)
     - 10 (9 and 10)
     - 7 (6 and 7)
     - 8 (6 to 8)
   * - register arrival at SS, mean and range
     - 362.8 ps, 339.2 to 377.4
     - 295.2 ps, 284.9 to 307.2
     - 310.5 ps, 278.4 to 321.5
   * - register arrival at FF, mean and range
     - 206.6 ps, 192.9 to 216.7
     - 168.9 ps, 158.9 to 178.0
     - 175.8 ps, 161.2 to 189.7
   * - bank clock pins at SS, mean and range
     - 283.2 ps, 210.2 to 320.0
     - 219.2 ps, 162.2 to 256.3
     - 228.7 ps, 163.8 to 254.9
   * - bank clock pins at FF, mean and range
     - 164.7 ps, 126.6 to 183.1
     - 128.6 ps, 96.4 to 151.6
     - 134.1 ps, 99.2 to 154.4
   * - skew: the builder's; port registers from their mean, SS / FF
     - 11.2 ps; 19.6 / 10.1 ps
     - 18.9 ps; 10.3 / 9.2 ps
     - 27.5 ps; 19.2 / 13.9 ps
   * - clk tree wire, routed
     - 13,845 um
     - 12,872 um
     - 13,775 um
   * - clock network power (buffers and gates, workload at TT)
     - 3.587 mW of 21.355 mW logic
     - 3.256 mW of 21.063 mW logic
     - 3.322 mW of 21.259 mW logic
   * - hold buffers, routed
     - 3,359
     - 2,766
     - 3,028
   * - placed cells
     - 43,835
     - 43,039
     - 43,522
   * - utilization, routed (floorplan check)
     - 49.4%
     - 49.2%
     - 46.3%
   * - setup at SS; hold at SS, TT, FF
     - +36.3 ps; +22.7, +12.4, +7.4 ps
     - +34.7 ps; +23.1, +12.8, +7.7 ps
     - +33.2 ps; +22.7, +12.8, +7.9 ps
   * - static IR drop, each bank at 6 mW (estimate)
     - 0.80%
     - 1.00% (6.98 mV)
     - 0.78%

Every bank is clocked ahead of every register at each corner (at SS the
latest bank at 256.3 ps, the earliest register at 284.9 ps; at FF 151.6
against 158.9 ps), so each bank still meets its hold from the registers that
write it unpadded. The clock network's power is ``scripts/clock_power.py``
(``make compact-clock-power``) on sign-off's per-instance power table: the
buffers on clock nets and the clock gates, whose switching power is that of
the clock wires they drive. The insertion delay is 67.6 ps less than release
1.5's and 15.3 ps less than the derivative's, with 218 fewer buffers than
release 1.5 and 44 fewer than the derivative.

The static IR drop rose from 0.80% to 1.00%, against the 3% limit. In both
layouts the worst point on VSS (sign-off's ``ir/VSS.voltage.csv``) is a bank
clock buffer in the core's top row, inside a north pair's channel:
``clkbuf_macro_1`` at (184.4, 130.1) um in group 0's channel at 6.98 mV, where
release 1.5's was ``clkbuf_macro_2`` at (124.8, 130.1) um in group 1's at
5.62 mV. Why that point rose was not studied further.

Whole sign-off of the kept tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-layout-checks`` and ``signoff run
signoff/mdm_slice_compact.toml`` on that build (20 min 19 s with the checks,
beside other runs) gave SIGNOFF PASS with all 31 checks::

    PASS  slack        42 of 42 items passed, 234 s
    PASS  frozen       2 of 2 items passed, 248 s
    PASS  clocks       16 of 16 items passed, 772 s
    PASS  ir           2 of 2 items passed, 995 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS mdm_slice_compact: 31 passed; not applicable: antenna, rebuilt, levels

The own checks on the routed layout: SLVT 8.3% (3,555 of 43,039), all 7
units and 11 channels within 25 um of a spare cluster, latency 9 cycles on
the routed netlist (and its cut-bank copy fails), 16 chains shifting, port
registers within 10.3 ps of their mean at SS and 9.2 ps at FF, and the
flow's timing within 15 ps of sign-off's in each path group (register setup
-13.68 ps, on different worst paths; the others within 1.4 ps). The same
checks and sign-off on the ``strong`` tree's layout had passed as well, with
setup +31.0 ps and hold +7.4 ps at FF, and were set aside for its logic power.

The release run of release 1.6 repeats all of this from a fresh clone
(``runs/release_signoff.rst``).

``layout_compact.png`` shows the routed layout of release 1.6.

The flow against sign-off
-------------------------

``make compact-timing-compare``, the flow's final timing on its own
extraction against the whole sign-off's slack check above, by path group::

    register setup SS   flow +29.43 ps   sign-off +36.28 ps   -6.85 ps
    register hold  FF   flow  +8.03 ps   sign-off  +7.41 ps   +0.62 ps
    output   setup SS   flow +153.34 ps  sign-off +161.71 ps  -8.37 ps
    output   hold  FF   flow +52.61 ps   sign-off +52.21 ps   +0.40 ps
    timing compare: 4 checks within 15 ps of sign-off

That was release 1.5's layout. On release 1.6's (the kept tree, same
command)::

    register setup SS   flow +21.04 ps   sign-off +34.72 ps   -13.68 ps
    register hold  FF   flow  +8.10 ps   sign-off  +7.66 ps   +0.44 ps
    output   setup SS   flow +183.12 ps  sign-off +184.48 ps  -1.36 ps
    output   hold  FF   flow +48.76 ps   sign-off +48.60 ps   +0.16 ps
    timing compare: 4 checks within 15 ps of sign-off

The register setup groups end on different paths: the flow's worst is
``g_lane[3]`` ``magnitude_q64[3]`` to ``llr[17]``, sign-off's ``g_lane[3]``
``low_q64[1]`` to ``triple_q64[16]``.

Static IR drop of release 1.6
-----------------------------

The compact's static IR drop rose from 0.80% in release 1.5 to 1.00% in
release 1.6. The rise is local and comes from where the new tree leaves its
strongest buffers, not from the grid, which is not a fault. The two releases'
routed power grids are identical, both drop runs use the same 18 M8 supply
pins and layer resistances, and the workload power is 81.2 against 81.4 mW.
In sign-off's drop report of the release 1.6 run the worst point is 6.98 mV
at (184.41, 130.14) um on the M1 ground rail under ``clkbuf_macro_1``, a
``BUFx12`` at 19.0 uW, the same cell and power as in release 1.5, in the
sixth row from the core's top at the east end of group 0's channel. Release
1.6 leaves it where the clock tree script puts it, 0.5 um outside its bank's
halo, while in release 1.5 placement had moved it 3.24 um west to 0.5 um from
the rail's via stack to M5, where it read 4.87 mV. The 12 um channel has two
M5 ground straps (x = 175.26 and 180.66 um), so the rail runs 4.7 um past the
last stack to the halo, and sign-off's current file of that run puts 21 uA
of the buffer's current on that stretch: at 28 ohm/um that is the 2.2 mV by
which the drop climbs from 4.74 mV at the stack. ``clkbuf_macro_3``, ``_5``
and ``_7`` stand 2.8 to 3.8 um from their stacks in the same way, and such
buffers are four of the five worst points of release 1.6, while the drop at
the 60,354 cells that kept their place changed by a median of -0.002 mV. No
cell or row lacks its supply: sign-off's grid check of both runs cuts off no
pin or shape, and both drop logs find every shape connected. 1.00% is within
the 3% limit, so nothing is changed; the bank clock buffers could stand over
the nearest stack, or the channels could take an M5 strap pair at each halo
edge, should a later revision need the margin.

Not run
-------

Other orders of the north row and of groups 3 and 2 were not run: none had a
reason from the data flow.
