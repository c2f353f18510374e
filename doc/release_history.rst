mdm_slice release history
=========================

This document keeps the account of each release of mdm_slice, oldest first, as
the README gave it, and then the README's longer text at release 1.6: how the
levels and the spare cells came about, the targets table, the open items and
the CI steps in full. The README is the hand-off's front page: it gives the
levels, their hand-off views, one row a release, the targets and the open
items of today. Each release's run is its section of
``runs/release_signoff.rst``.

Figures of each release
-----------------------

The figures of every level in each release, as the README's release table gave
them at release 1.6.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - logic power
     - total power (estimate)
     - setup, SS
     - hold, SS / TT / FF
     - placed cells
     - die area
   * - 1.0
     - 6d79ef7
     - 28.6 mW
     - 88.9 mW
     - +32.7 ps (rev 1), +8.9 ps (rev 2)
     - +26.2 / +16.8 / +8.9 ps
     - 45,904
     - 30,576 um2
   * - 1.1
     - 3cb8fce
     - 21.8 mW
     - 82.1 mW
     - +27.4 ps (rev 1), +27.9 ps (rev 2)
     - +25.9 / +17.7 / +7.1 ps
     - 44,153
     - 29,628 um2
   * - 1.2
     - 451e5e2
     - 22.2 / 22.2 / 22.3 mW
     - 82.5 / 82.6 / 82.6 mW
     - +46.6 / +39.0 / +9.0 ps (rev 1 / 2 / 3)
     - +25.8 / +16.7 / +9.3 ps
     - 44,361 with 854 spare cells and ties
     - 30,576 um2
   * - 1.3
     - a0cd8d2
     - 22.2 / 22.2 / 22.3 / 26.7 mW
     - 82.5 / 82.6 / 82.6 / 94.6 mW
     - +46.6 / +39.0 / +9.0 / +21.6 ps (rev 1 / 2 / 3 / fast)
     - +25.8 / +16.7 / +9.3 ps; fast +22.1 / +12.4 / +4.6 ps
     - 44,361; fast 43,790
     - 30,576 um2
   * - 1.4
     - 6493a36
     - 22.2 / 22.2 / 22.3 / 26.7 / 21.3 mW
     - 82.5 / 82.6 / 82.6 / 94.6 / 81.3 mW
     - +46.6 / +39.0 / +9.0 / +21.6 / +33.2 ps (rev 1 / 2 / 3 / fast / deep)
     - +25.8 / +16.7 / +9.3 ps; fast +22.1 / +12.4 / +4.6 ps; deep +22.7 / +12.8 / +7.9 ps
     - 44,361; fast 43,790; deep 43,522
     - 30,576 um2
   * - 1.5
     - 2b01769
     - 22.2 / 22.2 / 22.3 / 26.7 / 21.3 / 21.4 mW
     - 82.5 / 82.6 / 82.6 / 94.6 / 81.3 / 81.4 mW
     - +46.6 / +39.0 / +9.0 / +21.6 / +33.2 / +36.3 ps (rev 1 / 2 / 3 / fast / deep / compact)
     - +25.8 / +16.7 / +9.3 ps; fast +22.1 / +12.4 / +4.6 ps; deep +22.7 / +12.8 / +7.9 ps; compact +22.7 / +12.4 / +7.4 ps
     - 44,361; fast 43,790; deep 43,522; compact 43,835
     - 30,576 um2; compact 28,695 um2
   * - 1.6
     - db30937
     - 22.2 / 22.2 / 22.3 / 26.7 / 21.3 / 21.1 mW
     - 82.5 / 82.6 / 82.6 / 94.6 / 81.3 / 81.2 mW
     - +46.6 / +39.0 / +9.0 / +21.6 / +33.2 / +34.7 ps (rev 1 / 2 / 3 / fast / deep / compact)
     - +25.8 / +16.7 / +9.3 ps; fast +22.1 / +12.4 / +4.6 ps; deep +22.7 / +12.8 / +7.9 ps; compact +23.1 / +12.8 / +7.7 ps
     - 44,361; fast 43,790; deep 43,522; compact 43,039
     - 30,576 um2; compact 28,695 um2

Release 1.0
-----------

Release 1.0 is declared at commit 6d79ef7, with rev 1 (``mdm_slice``) and rev
2 (``mdm_slice_rev2``). One ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of that commit, with an empty build folder, rebuilt rev 1 from the
RTL to GDS and the rev 2 ECO on it, with their hand-off views and own checks,
and gave SIGNOFF PASS with the release bars for both configurations, in 29 min
42 s (``runs/release_signoff.rst``, *Release 1.0*).

Release 1.1
-----------

Release 1.1 is declared at commit 3cb8fce, with rev 1 and rev 2 on the RTL
frozen at commit 25d96e9. One ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of that commit, with an empty build folder, rebuilt rev 1 from the
RTL to GDS and the rev 2 ECO on it, with their hand-off views and own checks,
and gave SIGNOFF PASS with the release bars for both configurations, in 32 min
47 s. Its logic power is 21.778 mW for rev 1 and 21.814 mW for rev 2, and its
rev 1 DEF and GDS and rev 2 DEF are byte for byte those of the recorded
sign-off at 2e55b60 (``runs/release_signoff.rst``, *Release 1.1*).

Release 1.2
-----------

**Release 1.2 is declared at commit 451e5e2.** One ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of that commit rebuilt the base
from the RTL of ``rtl/``, the rev 2 ECO on it and the rev 3 ECO from the
changed RTL, wrote the hand-off views of all three, and gave SIGNOFF PASS with
the release bars for all three configurations, with every own script passing,
in 43 minutes (``runs/release_signoff.rst``). Its routed DEFs and GDS files
are byte for byte those of the recorded sign-offs in ``runs/signoff.csv``.
Releases 1.0 and 1.1 still build from their own commits: fresh clones of
6d79ef7 and 3cb8fce rebuilt their rev 1 and rev 2 routed layouts byte for
byte.

Release 1.3
-----------

**Release 1.3 is declared at commit a0cd8d2.** One ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of that commit rebuilt rev 1, rev 2
and rev 3 as in release 1.2 and the faster grade from its RTL, wrote the
hand-off views of all four, and gave SIGNOFF PASS with the release bars for
``mdm_slice``, ``mdm_slice_rev2``, ``mdm_slice_rev3`` and ``mdm_slice_fast``,
with every own script passing, in 47 min 45 s (``runs/release_signoff.rst``).
The 1.06 GHz revisions' routed DEFs and GDS are byte for byte those of release
1.2, and the faster grade's those of its recorded sign-off. Releases 1.0, 1.1
and 1.2 still build from their own commits. Later commits change only
documents and a CI step. Open items of release 1.3 are listed in the README.

Release 1.4
-----------

**Release 1.4 is declared at commit 6493a36.** One ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, beside the lock
folder, rebuilt rev 1, rev 2, rev 3 and the faster grade as in release 1.3 and
the derivative from its RTL, wrote the hand-off views of all five, and gave
SIGNOFF PASS with the release bars for ``mdm_slice``, ``mdm_slice_rev2``,
``mdm_slice_rev3``, ``mdm_slice_fast`` and ``mdm_slice_deep``, lock included,
with all 44 own checks passing, in 68 min 21 s (``runs/release_signoff.rst``).
The routed DEFs and GDS of the first four are byte for byte those of release
1.3, and the derivative's those of its recorded sign-off. Releases 1.0 to 1.3
still build from their own commits, 1.3 byte for byte. Later commits add the
compact outline, CI steps side by side, make rules and floorplan checks; no
file that a released level's flow stage reads was changed: main at ca2ff6f
rebuilt the released levels' ten routed DEFs and GDS byte for byte as
``runs/release14.sha256`` lists them. Open items are listed in the README.

Release 1.5
-----------

**Release 1.5 is declared at commit 2b01769.** One ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, beside the lock
folder, rebuilt rev 1, rev 2, rev 3, the faster grade and the derivative as in
release 1.4 and the compact outline from the derivative's RTL, wrote the
hand-off views of all six, and gave SIGNOFF PASS with the release bars for
``mdm_slice``, ``mdm_slice_rev2``, ``mdm_slice_rev3``, ``mdm_slice_fast``,
``mdm_slice_deep`` and ``mdm_slice_compact``, lock included, with all 53 own
checks and every other project script passing, in 137 min 52 s beside other
runs (``runs/release_signoff.rst``). The first five levels' routed DEFs and
GDS are byte for byte those of ``runs/release14.sha256``, and the compact's
those of a fresh rebuild of e064842, the commit of its recorded sign-off. On
2026-12-22 fresh clones also rebuilt releases 1.4 (6493a36), 1.3 and 1.2 byte
for byte as ``runs/release14.sha256`` lists their levels, and releases 1.1 and
1.0 to routed DEF and GDS, whose hashes are now kept in
``runs/release10_11.sha256``. Later commits add a clock tree report (its
script and make target), documents and records; no file that a flow stage, a
test or a CI step reads was changed. Open items are listed in the README.

Release 1.6
-----------

**Release 1.6 is declared at commit db30937.** It gives the compact outline a
new ``clk`` tree and changes nothing else that a flow stage reads: the
compact's tree has branches of ``BUFx8`` and ``BUFx12``, leaves sized by load
from ``BUFx4`` up and up to 32 sinks a leaf, which take ``clk`` to its
registers at 295.2 ps at SS (362.8 ps in release 1.5, 310.5 ps in the
derivative) with 487 buffers of the tree builder (705; 531) and 3.26 mW of
clock network power (3.59 mW), for 21.06 mW of logic power (21.35 mW), chosen
from ten trials (``runs/compact_layout.rst``, *The clock tree of release
1.6*). One ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that
commit, beside the lock folder, with an empty build folder, rebuilt all six
levels, wrote their hand-off views, and gave SIGNOFF PASS with the release
bars for ``mdm_slice``, ``mdm_slice_rev2``, ``mdm_slice_rev3``,
``mdm_slice_fast``, ``mdm_slice_deep`` and ``mdm_slice_compact``, lock
included, with all 55 own checks and every other project script passing, in
153 min 30 s beside other runs (``runs/release_signoff.rst``). The first five
levels' routed DEFs and GDS are byte for byte those of
``runs/release14.sha256``, and all six are kept in ``runs/release16.sha256``;
the compact's equal those of the build whose whole sign-off the run record
gives. On 2026-12-23 fresh clones also rebuilt releases 1.5 (2b01769) byte for
byte as ``runs/release15.sha256`` (12 of 12), 1.4, 1.3 and 1.2 as
``runs/release14.sha256`` lists their levels (10, 8 and 6 of them), and 1.1
and 1.0 as ``runs/release10_11.sha256`` (4 and 4). Later commits add a make
rule and script that price the clock buffers of a trial, the compact's renewed
row in ``runs/signoff.csv`` (which sign-off's record check reads; the same
layout's ``--record`` run wrote it), documents and records. Open items are
listed in the README.

The README at release 1.6
-------------------------

The sections below are the README's text at release 1.6 (commit ccfc49b, after
the release was declared at db30937), before it became the front page, which
now gives the same facts in shorter form.

Grades and revisions
~~~~~~~~~~~~~~~~~~~~

The block is delivered in two speed grades and a derivative. The 1.06 GHz
grade has three layout revisions on one set of base layers. The faster grade,
``mdm_slice_fast``, is a set of base layers of its own at 1.2 GHz in the
outline and pins of rev 1, for the top level's floorplan revision 1. The
derivative ``mdm_slice_deep`` is the 1.06 GHz grade with rev 3's function and
ten 256-word banks in place of twenty 128-word ones, in the same outline and
pins, so a chip of 32 slices holds 320 banks in place of 640. The compact
outline ``mdm_slice_compact`` is the derivative in a die of its own, 214.272 x
133.92 um (28,695.3 um2, 6.2% less than rev 1's), sized by the requirements'
47% starting utilization. All six are signed off in release 1.6, which gives
the compact a new clock tree: its one release run ended SIGNOFF PASS with the
release bars for ``mdm_slice``, ``mdm_slice_rev2``, ``mdm_slice_rev3``,
``mdm_slice_fast``, ``mdm_slice_deep`` and ``mdm_slice_compact``, with every
project script passing.

.. list-table::
   :header-rows: 1

   * - grade, revision
     - clk
     - what it changes
     - built from
     - picture
   * - rev 1
     - 1.06 GHz
     - the base layers with 47 clusters of spare cells, and its own metal
     - the frozen RTL in ``rtl/`` (RTL freeze of release 1.1, commit 25d96e9) through the whole flow
     - ``runs/layout.png``
   * - rev 2
     - 1.06 GHz
     - 613 ps sample input delay, 472 ps LLR output delay, the TX symbol bus on the west half of the south edge; 81 nets rerouted, no cell touched
     - the rev 1 routed database and ``eco/pins.tcl``, ``eco/route.tcl``
     - ``runs/layout_rev2.png``
   * - rev 3
     - 1.06 GHz
     - spectral inversion (``CONTROL`` bits 2 ``rx_invert`` and 3 ``tx_invert``) in metal and vias only; 245 spares connected, 418 nets rerouted, no cell touched
     - the rev 2 routed database, and the changed RTL: ``rtl/`` with ``eco/rev3/rtl.patch``, synthesized, its patch mapped onto spares by ``scripts/eco_patch.py`` and ``eco/rev3/patch.tcl``
     - ``runs/layout_rev3.png``
   * - fast
     - 1.2 GHz
     - rev 3's function with four lane stages, the sequencers' slots read a cycle ahead and the encoder inputs registered at the pins; latency at most 10 cycles; rev 1's outline, pin sites and budget shares; 83 spare clusters
     - the rev 3 RTL with the modules in ``fast/rtl/`` in place of theirs (``make fast-diff``), through the whole flow with ``flow/settings_fast.tcl``
     - ``runs/layout_fast.png``
   * - deep
     - 1.06 GHz
     - rev 3's function with ten ``fakeram_256x64`` banks: 8 in the realign buffer (group, half) and 2 in the transmit buffer (half), in two rows of facing pairs, each slot's gather registers fenced beside its pins; latency at most 9 cycles as rev 3; rev 1's outline, pin sites and budgets; 68 spare clusters
     - the rev 3 RTL with the modules in ``deep/rtl/`` in place of theirs (``make deep-diff``), through the whole flow with ``flow/settings_deep.tcl`` and the bank plan ``flow/bank_plan_deep.tcl``
     - ``runs/layout_deep.png``
   * - compact
     - 1.06 GHz
     - the derivative's RTL, function, constraints, bank plan and targets in its own 214.272 x 133.92 um die at 47.3% starting utilization; pin sites planned again from the bank plan with the derivative's edges and order; 65 spare clusters; since release 1.6 a ``clk`` tree of ``BUFx8`` and ``BUFx12`` branches and leaves sized by load, up to 32 sinks a leaf
     - the derivative's RTL through the whole flow with ``flow/settings_compact.tcl`` and the pin plan ``flow/pins_compact.tcl`` (``runs/compact_layout.rst``)
     - ``runs/layout_compact.png``

With both inversion bits at 0, rev 3's function is that of rev 1 and rev 2,
which is release 1.1's. The base layers of release 1.2 are those of commit
f961d14, whose whole sign-off of rev 1 and rev 2 passed before rev 3 was built
(``runs/spares.rst``). The faster grade takes no ECO of its own and is not
offered for floorplan revision 2 (design review DR-24). Neither does the
derivative take an ECO. Its bank plan, two rows of facing pairs placed from
the east edge where the LLR and encoder pins lie, is derived in the
specification (*Derivative with 256-word banks*) and ``runs/deep_layout.rst``.

Spare cells
~~~~~~~~~~~

Spares sit in clusters on an 18 um grid over the standard-cell rows, 47
clusters of 16 spare cells and two ties: two each of ``INVx1``, ``BUFx2``,
``NAND2x1``, ``NOR2x1``, ``AO22x1`` and scan flops on ``clk``, one each of
``XOR2x1``, ``XNOR2x1``, ``AOI21x1`` and ``OAI21x1``, and 8 scan flops on
``pclk`` in the four clusters nearest the APB registers. The 760 spares are
1.7% of the 44,361 placed cells (1.9% with their ties) and take 0.12 mW. Spare
flops are on the clock tree and in the scan chains with ``D`` tied. Rev 3 used
245 of them: 79 buffers, 46 inverters, 29 NOR2, 25 OAI21, 18 AO22, 15 XOR2, 12
XNOR2, 11 flops, 8 NAND2 and 2 AOI21, in 42 clusters (``runs/rev3_eco.rst``).
The plan is in the specification (*Spare cells*).

The faster grade takes the lessons of rev 3 (design review DR-19 and DR-20):
its clusters hold two XOR2 and two XNOR2 cells, a cluster stands in every bank
channel and every strip between the macro column and the core edge that the
grid misses, and the grid is centred in the core height. It has 83 clusters
(49 on the grid, 34 in channels), which the floorplan counts as placed. Every
register of every unit and the midpoint of each of the 39 bank channels lie
within 25 um of a cluster (``scripts/spare_reach.py``, ``make spare-reach``);
the same check finds 27 items out of reach in rev 1's layout, which has no
cluster east of the second bank column.

The derivative follows the faster grade's plan. A channel beside a bank gets a
cluster for each 36 um of its length (twice the reach less the channel width),
so each 42 um channel of the derivative holds two while every channel of the
faster grade keeps one. It has 68 clusters, and all 7 units and 11 bank
channels lie within 25 um of one.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from the whole sign-off of each revision, recorded in
``runs/signoff.csv``: rev 1 and rev 2 on the base built from commit c75c35b
(recorded at f961d14), rev 3 built from commit 113b83a, the faster grade built
from commit b8c2843 (recorded at a0cd8d2), the derivative built from commit
0004429 (recorded at e57a9e0), the compact outline of release 1.6 built from
commit db30937 (its whole sign-off with ``--record``, whose row replaced
release 1.5's), unless the last column names another source. The compact's
limits are those of ``signoff/mdm_slice_compact.limits.toml``. The 1.06 GHz
limits are those of ``signoff/mdm_slice.limits.toml``, the faster grade's
those of ``signoff/mdm_slice_fast.limits.toml`` and the derivative's those of
``signoff/mdm_slice_deep.limits.toml``. Figures that involve the SRAMs rest on
their typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - rev 1
     - rev 2
     - rev 3
     - fast
     - deep
     - compact
     - source
   * - logic power on the workload at TT, SRAMs aside
     - <= 25.7 mW
     - 22.2 mW
     - 22.2 mW
     - 22.3 mW
     - 26.7 mW (limit 29.1 mW)
     - 21.3 mW
     - 21.1 mW (21.06, clock network 3.26 mW)
     - sign-off goal
   * - setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty
     - >= 0 ps
     - +46.6 ps
     - +39.0 ps (``rx_data[1]``)
     - +9.0 ps
     - +21.6 ps (``rx_data[77]``)
     - +33.2 ps (``g_lane[3]`` ``triple_q64``)
     - +34.7 ps (``g_lane[3]`` ``triple_q64``)
     - sign-off, func and shift
   * - hold, SS / TT / FF, 8 ps uncertainty
     - >= 0 ps
     - +25.8 / +16.7 / +9.3 ps
     - the same
     - +25.8 / +16.7 / +9.3 ps
     - +22.1 / +12.4 / +4.6 ps
     - +22.7 / +12.8 / +7.9 ps
     - +23.1 / +12.8 / +7.7 ps
     - sign-off
   * - every port budget of the revision (sample inputs 547 or 613 ps, LLR outputs 396 or 472 ps, TX outputs 424 ps, encoder 377 ps, APB 40%)
     - met
     - met
     - met
     - met
     - met (58%, 45%, 42%, 40% of 833 ps)
     - met (rev 1's)
     - met (the derivative's)
     - sign-off slack, 42 of 42 items
   * - worst output path at SS
     - >= 0 ps
     - +183.9 ps (``tx_data[21]``)
     - +164.4 ps (``tx_data[21]``)
     - +29.7 ps (``tx_data[62]``, through the new negation)
     - +143.1 ps (``tx_data[61]``)
     - +166.8 ps (``tx_data[15]``)
     - +184.5 ps (``tx_data[32]``)
     - sign-off
   * - registers on port paths, from their mean arrival
     - <= 30 ps
     - 17.0 ps
     - 17.0 ps
     - 17.2 ps
     - 13.2 ps
     - 19.2 ps
     - 10.3 ps
     - own script, SS
   * - ``clk`` insertion delay at SS, mean over registers
     - <= 320 ps (compact)
     - 336.2 ps
     -
     -
     -
     - 310.5 ps
     - 295.2 ps (362.8 ps in release 1.5)
     - own script (``make compact-clock-tree``, ``scripts/clock_arrival.tcl``)
   * - clock tree buffers of the ``clk`` tree builder
     - <= 560 (compact)
     -
     -
     -
     -
     - 531
     - 487 (705 in release 1.5)
     - flow clock stage log
   * - clock pin slew at TT
     - <= 60 ps
     - 29.4 ps
     - 29.4 ps
     - 29.4 ps
     - 30.7 ps
     - 29.0 ps
     - 31.1 ps
     - sign-off
   * - clock arrival against the revision before, SS / FF
     - <= 5 ps
     -
     - 0.33 / 0.18 ps, 0 pins over
     - 1.86 / 1.04 ps, 0 pins over
     -
     -
     -
     - own script, 7,248 clock pins
   * - instances added plus moved
     - <= 2,500 (rev 2), none (rev 3)
     -
     - 0 (0 resized, 0 removed, 81 nets rerouted)
     - 0 (0 resized, 0 removed, 418 nets rerouted)
     -
     -
     -
     - sign-off frozen check, own script
   * - base layers, cells and fill (rev 3)
     - unchanged
     -
     -
     - unchanged; shapes differ on M2 to M7 and V1 to V6 only
     -
     -
     -
     - sign-off frozen check, own GDS layer script
   * - macros moved, clock cells changed
     - none
     -
     - none
     - none
     -
     -
     -
     - sign-off frozen check, own script
   * - TX bus on the west half of the south edge, in order
     -
     - west edge
     - south edge, x = 2.3 to 9.9 um
     - as rev 2
     - west edge, as rev 1
     - west edge, as rev 1
     - west edge, in the derivative's order
     - own floorplan check, sign-off frozen check (fast)
   * - SLVT cells
     - <= 25%
     - 14.0% (6,214 of 44,361)
     - 14.0%
     - 14.0%
     - 6.8% (2,956 of 43,790)
     - 10.5% (4,585 of 43,522)
     - 8.3% (3,555 of 43,039)
     - own script on the routed DEF
   * - static IR drop per rail, each SRAM at 3 mW
     - <= 3%
     - 0.76% (5.35 mV), estimate
     - 0.76%, estimate
     - 0.76%, estimate
     - 0.93% (6.5 mV), estimate
     - 0.78% (5.43 mV) with each bank at 6 mW, estimate
     - 1.00% (6.98 mV) with each bank at 6 mW, estimate
     - sign-off
   * - signal layers
     - M1 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
     - sign-off routing
   * - outline
     - 1.6:1, <= 30,600 um2
     - 221.184 x 138.24 um, 30,576 um2
     - the same
     - the same
     - rev 1's, 30,576 um2
     - rev 1's, 30,576 um2
     - 214.272 x 133.92 um, 28,695.3 um2 (goal 28,695 to 28,696 um2)
     - sign-off goal
   * - starting utilization, spares counted
     - 47%
     - 46.0% at the floorplan, 47.9% final
     - 47.9%
     - 47.9%
     - 46.1% at the floorplan, 48.2% final
     - 44.4% at the floorplan, 46.3% final
     - 47.3% at the floorplan, 49.2% final
     - flow, own floorplan check
   * - die area and starting utilization, with the run and commit
     -
     - 30,576 um2, 46.0% (record sign-off, build of c75c35b)
     - 30,576 um2, rev 1's layers (rev 2 ECO on the same build)
     - 30,576 um2, rev 1's layers (rev 3 ECO, build of 113b83a)
     - 30,576 um2, 46.1% (record sign-off, build of b8c2843)
     - 30,576 um2, 44.4% (record sign-off, build of 0004429)
     - 28,695 um2, 47.3% (whole sign-off, build of db30937)
     - flow floorplan report, sign-off goal
   * - sample to LLR written
     - <= 10 cycles
     - 9 cycles (RTL and routed netlist)
     - 9 cycles (routed netlist)
     - 9 cycles (routed netlist)
     - 10 cycles (RTL and routed netlist)
     - 9 cycles (RTL and routed netlist)
     - 9 cycles (RTL and routed netlist)
     - own latency test
   * - throughput, each way
     - 1 symbol a lane a cycle, no stall
     - 1.0 RX, 1.0 TX (10 lanes)
     - the same netlist
     - 1.0 RX, 1.0 TX
     - 1.0 RX, 1.0 TX
     - 1.0 RX, 1.0 TX
     - 1.0 RX, 1.0 TX
     - bench workload
   * - lane count
     - 6 to 10, nearest to 50,000 cells
     - 10 lanes, 44,361 placed cells
     - 44,361
     - 44,361
     - 10 lanes, 43,790 placed cells
     - 10 lanes, 43,522 placed cells
     - 10 lanes, 43,039 placed cells
     - sign-off
   * - router violations, DRC beyond stock, LVS
     - 0
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     - sign-off
   * - coverage, lines and branches
     - >= 90%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100% (changed RTL)
     - 100%, 100% (its RTL)
     - 100%, 100% (its RTL)
     - 100%, 100% (the derivative's RTL)
     - sign-off
   * - mutants, all / control
     - >= 85% / 70%
     - 96.7% / 100%
     - 96.7% / 100%
     - 96.7% / 100% (changed RTL)
     - 100% / 100% (30 of 30, 20 of 20); 96.7% / 100% in the release 1.5 and 1.6 runs
     - 100% / 100% (30 of 30, 20 of 20); 96.7% / 100% in the release 1.5 and 1.6 runs
     - 96.7% / 100% (29 of 30, 20 of 20)
     - sign-off
   * - scan chains
     - 16, chain 15 on pclk
     - 16 shift through
     - 16 shift through
     - 16 shift through
     - 16 shift through
     - 16 shift through
     - 16 shift through
     - own scan simulation on the routed netlist
   * - power on the workload at TT
     -
     - 82.5 mW, 60.3 mW of it SRAM, estimate
     - 82.6 mW, estimate
     - 82.6 mW, estimate
     - 94.6 mW, 67.9 mW of it SRAM, estimate
     - 81.3 mW, 60.1 mW of it SRAM at 6 mW a bank, estimate
     - 81.2 mW, 60.1 mW of it SRAM at 6 mW a bank, estimate
     - sign-off
   * - ports, pin sites, pin order and outline of rev 1
     - unchanged (fast)
     -
     -
     -
     - 0 changes of each
     - 0 changes of each
     - ports and pin order of the derivative, 0 changes of each; sites and outline its own
     - sign-off frozen check against the rev 1 routed DEF
   * - a spare cluster within reach of every unit's registers and every bank channel
     - 25 um
     - 27 items beyond
     -
     -
     - all 7 units and 39 channels
     - all 7 units and 11 channels
     - all 7 units and 11 channels
     - own script
   * - the flow's final timing against sign-off's, by path group
     - within 15 ps
     -
     -
     -
     - within 7.8 ps, same worst paths
     - within 12.7 ps
     - within 13.7 ps, register setup on different worst paths
     - own script (``runs/port_reference.rst``)
   * - macro area, ten ``fakeram_256x64`` and no other macro (deep)
     - 7,022 to 7,023 um2
     -
     -
     -
     -
     - 7,022.4 um2
     - 7,022.4 um2
     - sign-off goal

The tightest figure is rev 3's setup, +9.0 ps from a lane's Q sign sample to
its first product stage, whose net also feeds a spare buffer of the patch. The
faster grade's tightest are its hold at FF, +4.6 ps on a scan path from a
spare flop, and its setup, +21.6 ps from the sample inputs. The rev 1 layout
is repaired against rev 2's budgets, because the rev 2 ECO keeps every rev 1
cell. The *Integration notes* give clock latency and skew per corner.

Open items
~~~~~~~~~~

- Rev 3 keeps +9.0 ps of setup at SS. Its patch loads each lane's Q sign
  sample with a spare buffer, which took the worst lane path from +46.6 to
  +9.0 ps. Every other target holds with margin.
- The plan's one XOR and one XNOR a cluster were too few beside the TX port
  buffers for rev 3's 30 XOR-type gates, which spread up to 60 um away. Rev 3
  closed by taking XOR and XNOR for each other, cloning the patch register and
  buffering long patch nets (design review DR-19, ``runs/rev3_eco.rst``). A
  grid point beside a macro halo is dropped, so another floorplan may leave a
  channel between banks without spares (DR-20).
- The patch extraction chooses its cut nets by simulation signatures. It is
  proved only through sign-off's ``equiv`` and ``rtl`` checks of the result,
  which passed.
- ``make rev3-paths``, with the flow's extraction and one corner loaded, reads
  ``tx_data[62]`` at -8.8 ps where sign-off reads +29.7 ps. The router times
  an output delay's reference pin as a capture clock, 40 ps tighter than
  sign-off (``runs/port_reference.rst``). The setting ``port_reference``
  counts the budgets as sign-off does, and the faster grade uses it. The 1.06
  GHz flow keeps the router's way, so that its layouts stay as released.
- The bench sees only ports, so it bounds the cycle in which ``tx_invert``
  takes effect (no earlier than four cycles after the ``APPLY`` write, before
  the handshake ends) rather than pinning it, and checks ``rx_invert`` at the
  first marker after the handshake (``tests/README.rst``).
- The base of release 1.2 has 14.0% SLVT against 9.8% in release 1.1, and 0.42
  mW more logic power, 0.36 mW of it spare flops and their clock tree. The
  SLVT comes from the global route's setup repair, whose final area recovery
  was kept in 1.1 and dropped in 1.2; placement seeds 1 to 5 spread 1.1 over
  6.2 to 12.5% and 1.2 over 6.4 to 14.4% (``runs/slvt_rise.rst``). The 1.06
  GHz layers are not changed for it.
- One mutant survives (demap_lane, bit 0 of ``level > 7``), in the base's draw
  and in the derivative's and the compact's, and one of the same kind in the
  faster grade's own demap lane (``fast/rtl/demap_lane.sv`` line 25).
  Sign-off's own proof of it ends at its CPU limit undecided; ``make
  demap-mutant-proof`` proves the changed lane equal to the lane on the base's
  and the rev 3 RTL, and ``make fast-demap-mutant-proof`` on the faster
  grade's, each with a bit 3 mutant that must fail (``tests/README.rst``). It
  is listed, not mended.
- The plan puts clock nets on M5 and M6. The trunks run there, and the leaf
  nets run on M2 to M4.
- The three SPEF files of each revision's hand-off are the same, because the
  kit's extraction rules have one RC corner.
- Power and IR rest on the SRAMs' typical-only Liberty and are estimates.
- Scan chains are stitched by location across the gated branches. Their hold
  buffers on scan paths switch with the flop ahead of them in service (about
  0.2 mW in release 1.1, ``runs/power_recovery.rst``).
- In the 1.06 GHz grade a lane's first product stage still forms both formats'
  products, because the symbol's format is known one cycle later. The faster
  grade forms one, with the format from the sequencers' look-ahead.
- Started from random register values, the realign buffer's assertion that no
  write lands in a busy half fires at time 0, before reset acts. Every bench
  run passes from reset; the assertion is unchanged since release 1.0.
- The faster grade keeps +4.6 ps of hold at FF and +21.6 ps of setup. Its flow
  reads 3.8 to 7.8 ps lower than sign-off, from the larger net capacitance of
  its own extraction. No violation was left after routing, so the grade has no
  ECO stage.
- In the faster grade, an encoder pause with the fill half one beat short and
  the other half full makes ``enc_ready`` low in every second cycle, so a beat
  offered then can wait one cycle (DR-25). No beat is lost.
- The faster grade's pin sites come from ``flow/pins_rev1.tcl``, generated
  from the rev 1 routed DEF (``make pin-plan``). Sign-off's frozen check
  compares them with rev 1's layout in every run.
- The faster grade's ``slot_sequencer`` has a look-ahead output that rev 3's
  ``tx_unpack`` leaves unconnected, which a full lint reports.
- Raising thresholds by slack after the global route saved 0.10 mW in the
  faster grade and cost 1.5 ps of setup; it was dropped
  (``runs/fast_power.rst``).
- Rev 1's layout leaves 27 items beyond 25 um of a spare cluster (no cluster
  east of the second bank column, DR-20). The faster grade places clusters in
  every channel; the 1.06 GHz layers are not changed.
- The derivative's SRAM power and IR drop count each bank at 6 mW, twice the
  typical-only Liberty's charge, which is the same for both bank depths. From
  the Liberty alone its ten banks read 29.9 mW against rev 1's 59.9 mW; that
  is the model, not a saving (``runs/deep_layout.rst``).
- The derivative keeps +7.9 ps of hold at FF and +33.2 ps of setup. Its
  encoder input reads +96.5 ps against rev 1's +133.5 ps, because the transmit
  pair stands further west. One bank plan was built; other pair orders were
  not tried.
- The latency and scan tests read netlists as the router writes them. On a
  synthesized netlist they stop at its opening block comment and give no
  result.
- The flow's timing against sign-off's by path group now covers the derivative
  and the compact (``runs/port_reference.rst``). The derivative's register
  setup differs by 12.7 ps and release 1.6's compact's by 13.7 ps, near the 15
  ps allowed, each with different worst paths on the two sides.
- Releases 1.0 and 1.1 have hashes of their routed DEFs and GDS only since
  2026-12-22 (``runs/release10_11.sha256``), so their builds before that date
  cannot be compared; the rebuilds of 2026-12-23 matched those hashes. The
  files of release 1.4's own release run and of the compact's record build of
  release 1.5 were lost with earlier machines; their commits' rebuilds stand
  for them.
- One earlier CI run (on another machine) failed the base's bench build side
  by side with other steps, after 14 s with no compiler output. No two steps
  write one folder; 20 repeats of that build four at a time under load and
  four CI runs side by side passed, and the cause was not found. The step now
  runs alone before the others (``tests/README.rst``, *CI steps side by
  side*).
- Release 1.6's compact tree takes ``clk`` to the registers at 295.2 ps at SS
  with 487 buffers of the tree builder, where release 1.5's took 362.8 ps with
  705 (``runs/compact_layout.rst``, *The clock tree of release 1.6*). Its
  static IR drop rose from 0.80% to 1.00% (limit 3%), the worst point in both
  at a bank clock buffer in the core's top row inside a north channel; why it
  rose was not studied. The tree builder still balances as far as it can under
  the 25 ps bound (18.9 ps before routing), which stays for the port
  registers.
- The derivative's record sign-off caught 30 of 30 mutants; its CI runs of
  2026-12-22 catch 29 of 30, the survivor being the demapper's mutant above
  (``tests/README.rst``).
- The compact's trial with the transmit pair at the east end of the south row
  went to global route only (``runs/compact_layout.rst``); other orders had no
  reason from the data flow and were not run.
- The floorplan check now counts the core's top row, which it left out before.
  On rev 1's routed layout it reads 47.8% where the table above, from the
  earlier check, gives 47.9%.
- A second mutant draw on the derivative (``--seed 2``) left one survivor in
  the unchanged reset synchronizer, which the bench cannot see. The own test
  ``make reset-sync`` catches it.
- Removing the fourth lane stage of the faster grade would give back a cycle
  of latency at about the same power: the rev 3 RTL at 833 ps takes 26.31 mW
  against the grade's 26.66 mW, with 15.2% against 6.8% SLVT
  (``runs/fast_stage_price.rst``). The released grade is unchanged.

Building and testing
~~~~~~~~~~~~~~~~~~~~

The test command is ``make ci``, which ``.ci/run`` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the base's RTL,
the lock and validation of the rev 2 configuration, the validation, lock,
bench, coverage and mutant checks of the rev 3 configuration on the changed
RTL, the flow through global placement, spare cells and scan stitching, the
equivalence proof of that netlist against the RTL, the early sign-off check on
the stitched layout, the floorplan and scan check (and its bad case), and the
project's own tests: latency (and its planted fault), the sequencer against
the rotating one of release 1.0 (and its planted fault), the four-state reset
test, the model check and the scan shift simulation (and its bad case). For
the faster grade it adds the validation and lock of its configuration, its
bench, coverage, mutants on its RTL, its flow through global placement, spares
and scan stitching with the floorplan and spare reach checks, the equivalence
proof of that netlist against its RTL, the early sign-off check, the scan
shift of the stitched netlist and the own tests on its RTL, and the bad cases
of the spare reach and timing comparison scripts. For the derivative it adds
the same: validation and lock of its configuration, bench, coverage and
mutants on its RTL, its flow through global placement, spares and scan
stitching with the floorplan and spare reach checks, equivalence, the early
check, the scan shift of the stitched netlist, its own RTL tests (latency and
its fault, sequencer, four-state, model check, and the close run with the
busy-half assertion and its fault), and the bad cases of its bank plan check.
For the compact outline it adds validation, lock and design of its
configuration, its flow through global placement, spares and scan stitching
with the floorplan, spare reach and scan checks, equivalence, the early check
and the floorplan check's bad cases (a resized die, a bank in a third row, a
pin on the wrong edge, a slot away from its row). Its RTL is the derivative's
file list, so its bench, coverage, mutants and RTL tests are the derivative's
steps. The reset synchronizer's test and its fault run for every level, and
the proof of the demapper's surviving mutant on the base's, the rev 3 and the
faster grade's RTL, each with its bad case.

``.ci/run`` calls ``make -j 5 --output-sync=target ci JOB_THREADS=3``. It
makes the rev 3 sources, runs the base's bench, coverage and mutant step alone
on all 15 cores (``CI_ALONE_THREADS``), and then the other 39 steps five at a
time, every tool run and simulator build in each on three threads: 15 threads
on the machine's 15 cores. Each level's flow is one step, and the steps start
longest first, by their measured lengths (``tests/README.rst``, *CI steps side
by side*): the faster grade's, the derivative's and the compact's flows and
the three other bench steps first, the bad-case checks last. On fresh clones
with an empty HOME, each run alone on the machine, ``make ci`` passed in 15
min 22 s (9fd4465), 16 min 10 s (40e38ae) and, with the faster grade's
demapper proofs, 16 min 26 s (4b6e2a6, 2026-12-23), the base's bench step
taking 2 min 16 s of the first. Layouts to GDS, the whole sign-offs and the
hand-off views run only in ``make signoff``.

``make signoff`` rebuilds every result from a clean checkout to GDS: rev 1,
then the rev 2 ECO (``make rev2``, scripts in ``eco/``), then the rev 3 ECO
(``make rev3``, patches and scripts in ``eco/rev3``), then the faster grade
(``make fast-droute``, settings in ``flow/settings_fast.tcl``), then the
derivative (``make deep-droute``, settings in ``flow/settings_deep.tcl``),
then the compact outline (``make compact-droute``, settings in
``flow/settings_compact.tcl``), and runs the whole sign-off of each with the
project's own scripts. ``make handoff`` writes the hand-off views of all six,
the faster grade's in ``build/fast/handoff/``, the derivative's in
``build/deep/handoff/`` and the compact's in ``build/compact/handoff/``.
``make fast-diff`` and ``make deep-diff`` print their RTL against rev 3's.

The project needs the installed ``signoff`` command (the project's sign-off),
OpenROAD and KLayout (pictures and the GDS merge), Verilator, Python 3 with
NumPy (the patch extraction), ``patch``, and the four tools named in
``tools/README.rst``. ``build/`` is a working folder and is never committed.
