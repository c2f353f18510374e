Derivative: ten 256-word banks in rev 1's outline
=================================================

The derivative ``mdm_slice_deep`` replaces the 20 banks of
``fakeram7_128x64`` with 10 of ``fakeram_256x64`` (16.72 x 42.0 um) and keeps
rev 1's die, pin sites and pin order. A bank is twice as tall as before, so
release 1.3's macro column of five rows of four banks does not fit the
133.92 um core. The bank plan was derived again from the data flow and
judged at placement and global route before detailed routing.

Bank plan
---------

A row of banks needs at least 46.16 um (42.0 um, a 1 um halo on each side
and the 2.16 um gap), 47.52 um on the 2.16 um grid, so the core holds two rows
and not three. Each realign group is a facing pair, half 0 mirrored to the
west of a 14 um channel and half 1 to the east, so that both banks' pins face
the channel that holds their write and read registers. The decisions, each
from where the data enters and leaves:

* Group 0 stands at the east end of the north row and group 3 at the east end
  of the south row, since ``llr_data`` slots 0 and 3 lie beside those rows on
  the east edge (y = 112 to 118 um and 38 to 44 um). An 8 um strip between
  the banks and the edge holds the gather registers.
* Slots 1 and 2 lie in the band between the rows (y = 85 to 91 um and 58 to
  64 um). Groups 1 and 2 take the second place of the north and south rows,
  one pair west of groups 0 and 3, and their gathers sit at the band's east
  end. Their read data crosses over groups 0 and 3 on M5 to M7.
* The transmit pair takes the third place of the south row, between the
  encoder pins (east edge, y = 20 to 26 um) and the ``tx_data`` pins (west
  edge, y = 35 to 42 um), so that the encoder's writes and the unpack's reads
  both reach it.
* The south row is mirrored about x (R180 and MX). A bank's read data leaves
  from the lower 18 um of its west edge and its write data enters above, so
  the mirror turns read data up toward the slot 3 and ``tx_data`` pins and
  write data down toward the encoder pins. Mirrored pins land half a grid
  step off the M4 tracks, so the south row stands 1.08 um above the 2.16 um
  grid, at y = 3.24 um. The floorplan check holds every bank's pins to the
  tracks.
* The north row stands flush with the core's top on the grid, at y = 92.88 um,
  which leaves a band of 45.6 um between the rows for the lanes, the pack and
  the gathers of slots 1 and 2.

``flow/bank_plan_deep.tcl`` finds the banks by name and places the pairs from
the east edge. ``scripts/check_floorplan.py`` holds the placed banks to the
plan (rows, order from the east edge, orientations, channels, mouths, tracks)
and fails on the cases in ``tests/cases`` (``make deep-floorplan-bad``).

First run
---------

The first run (``make deep-groute``) placed the banks as above and ran to
global route in 77 s::

    utilization at the floorplan   44.3%
    worst slack max 20.93, worst slack min 8.05 (global route, after repair)
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
    [INFO GRT-9011] Tightest area (202.9, 42.2) (205.2, 44.5) um: 93% of what detailed routing can fill

The remaining edge cleared in the router's extra iteration, and no layer
reached its capacity. The placement picture showed the lanes in the west
half and the band, and the channels filled with their banks' registers. The
tightest area lies at the top of group 3's east bank, beside the slot 3 pins.

The spare reach check failed on the placed layout. The channels are 42 um
long, and their one cluster at the midpoint left 11 gather registers at the
ends of group 0's channel (27.1 um) and 3 transmit write registers at the foot
of the transmit channel (25.8 um) beyond the 25 um reach. A channel beside a
bank now gets a cluster for each 36 um of its length, twice the reach less
the channel width, so each channel of the derivative gets two and every
channel of release 1.3 still gets one. The shared scripts kept rev 1, rev 2,
rev 3 and the faster grade's routed DEFs and GDS byte for byte.

Second run
----------

The second run (``make deep-droute``, build of commit 408380a) ran from
synthesis to detailed routing in 2 min 8 s with four threads::

    utilization at the floorplan   44.4%
    spare clusters 68, channel clusters 8 of 20 channels
    worst slack max 19.56, worst slack min 8.36 (global route, after repair)
    router violations 0
    spare reach: 7 units, 11 channels, all within 25 um

The utilization at the floorplan is the 44.4% that the plan derived, 0.4
points above the floorplan check's floor. The die is the chip's, so it was not
shrunk. Sign-off (``signoff run signoff/mdm_slice_deep.toml``) passed 29
checks on that build, with +33.9 ps of setup, +7.3 ps of hold at FF and
21.29 mW of logic power. It failed ``frozen``, which could not read rev 1's
routed layout until the configuration listed rev 1's bank macro, and
``record``, which has no row before a ``--record`` run.

The gathers were not where the plan puts them. The placer had drawn each
slot's 64 ``llr_data`` registers toward the banks, whose 128 read bits
outnumber the 64 pins: slot 1's at x = 157 to 182 um and slot 2's at 151 to
169 um, 40 to 70 um west of their pins, and slot 0's spread over the height
of group 0's channel (y = 91 to 136 um, pins at 112 to 118 um). Timing did
not show it (``llr_data`` outputs at +214 ps).

Third run
---------

Each slot's gather registers are now fenced in beside their pins: a region of
the 8 um gather strip from the core edge less a 1.08 um column for the port
buffers, from 3 um below to 3 um above the slot's pins, found by querying the
pins. An inclusive region did not hold them, and the scan swap dropped a flop
from its group when it replaced it; it now adds the scan flop to the group.
The floorplan check holds every gather register within 11 um of its pins,
and fails on a case whose slot 1 registers stand 50 um west.

The third run (build of commit 0004429) placed every gather register in its
fence (x = 211 to 216.6 um) and routed in 2 min::

    [INFO GRT-9038] Overflow of the first routes: 114 tracks on 114 gcell edges
    worst slack max 19.39, worst slack min 8.57 (global route, after repair)
    router violations 0

Fewer edges were short in the first routes (114 against 348), since the
register-to-pin wires no longer cross the band. Its record sign-off ended::

    PASS  frozen       4 of 4 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdm_slice_deep: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup moved from +33.9 to +33.2 ps, hold at FF from +7.3 to +7.9 ps and the
logic power from 21.29 to 21.26 mW. The routed layout needed no ECO stage.

Paths at SS from sign-off's database and extraction
(``scripts/signoff_paths.tcl``, ``scripts/path_groups.py``), worst of each
group::

    lanes, low_q64 to triple_q64                      +33.2 ps
    sequencers (tx and rx offset and total)           +44.7 to +48.5 ps
    rx_data to capture_data                           +64.3 ps
    enc_valid to enc_ready                            +96.5 ps
    enc_valid to the transmit write data              +131.8 ps
    bank reads, gathers and llr_data outputs          above +250 ps

The encoder input reads 37 ps less than the +133.5 ps of rev 1's third
sign-off, because the transmit channel stands about 70 um further west than
rev 1's transmit row. No path through a bank is among the worst.

Against rev 1
-------------

The derivative's figures are those of its record sign-off. Rev 1's are
those of its record sign-off in release 1.2 (build of c75c35b). Power is on the workload at TT. Figures that rest on the SRAMs'
typical-only model are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - rev 1
     - derivative
   * - macros
     - 20 ``fakeram7_128x64``
     - 10 ``fakeram_256x64``
   * - macro area
     - 7,223 um2
     - 7,022.4 um2
   * - placed cells
     - 44,361
     - 43,522
   * - utilization, floorplan and routed
     - 46.0%, 47.9%
     - 44.4%, 46.3%
   * - setup at SS
     - +46.6 ps
     - +33.2 ps
   * - hold at SS, TT, FF
     - +25.8, +16.7, +9.3 ps
     - +22.7, +12.8, +7.9 ps
   * - SLVT, routed
     - 14.0%
     - 10.5%
   * - logic power
     - 22.20 mW
     - 21.26 mW
   * - SRAM power, Liberty alone (estimate)
     - 59.9 mW
     - 29.9 mW
   * - SRAM power, as signed off (estimate)
     - 60.3 mW, 3.0 mW a bank
     - 60.1 mW, 6.0 mW a bank
   * - total power (estimate)
     - 82.5 mW
     - 81.3 mW
   * - static IR drop (estimate)
     - 0.76%
     - 0.78%
   * - port registers from their mean arrival
     - 17.0 ps
     - 19.2 ps (SS), 13.9 ps (FF)

The SRAM power from the Liberty alone reads half of rev 1's. That is the
model, which charges every macro the same energy on every clock edge, and not
a saving: the derivative makes the same accesses on half as many banks.
Sign-off therefore counts each bank at 6 mW (``power.macro_mw`` adds 3.02 mW
to the model's 2.98 mW), which keeps the 60 mW that the requirements assume
for the buffers. The logic takes 0.94 mW less. Most of it is in the realign
buffer, which lost the write registers of the removed banks and half of its
gather (1,496 to 904 registers, 2.78 to 2.37 mW), and in the transmit buffer
(0.96 to 0.76 mW), by ``scripts/power_breakdown.py`` on both sign-offs'
power runs. The lanes read 0.17 mW less on a different placement.

``layout_deep.png`` shows the routed layout.

Not run
-------

The layout was not tried with other pair orders. The record above rests on
one run of each plan.
