# mdm_slice

mdm_slice is one slice of the constellation stage of a coherent transponder
DSP, in ASAP7 at 1.06 GHz. Its receive path demaps 10 dual-polarization
16QAM or 64QAM symbols a cycle into 4-bit max-log LLRs and hands them to the
FEC decoder in 256-bit beats through a double-buffered realign buffer of 16
SRAM banks. Its transmit path reads FEC encoder bits back interleaved from 4
SRAM banks and maps them to 4-bit I and Q levels. An APB3 register file holds
the 128-slot format pattern, the noise weights and the enables.

![layout](runs/layout.png)

The block is delivered in two layout revisions. Rev 1 is the layout built
from the frozen RTL (commit 25d96e9, the RTL freeze of release 1.1). Rev 2 is
an ECO on the rev 1 routed database for the top level's floorplan revision 2:
613 ps sample input delay, 472 ps LLR output delay and the TX symbol bus moved
to the west half of the south edge (`runs/layout_rev2.png`, pins in the
south-west corner). Both are signed off: the whole sign-off ended SIGNOFF PASS
for `mdm_slice` and for `mdm_slice_rev2`, with every project script passing.

Release 1.1 lowers the logic's power on the bench's workload from 28.6 to
21.8 mW through clock gates on the register groups that hold, a sequencer that
reads its pattern through an index, and lanes that load only their symbol's
format (`runs/power_recovery.rst`). Function, ports, pin sides and cycle
latencies are those of release 1.0. The floorplan sizes the die from the
cells, so the die is smaller (29,628 against 30,576 um2) and the pins stand
at new places along their edges (*Integration notes*, Pins).

## Releases

| release | commit | logic power | total power (estimate) | setup, SS | hold, SS / TT / FF | placed cells | die area |
|---|---|---|---|---|---|---|---|
| 1.0 | 6d79ef7 | 28.6 mW | 88.9 mW | +32.7 ps (rev 1), +8.9 ps (rev 2) | +26.2 / +16.8 / +8.9 ps | 45,904 | 30,576 um2 |
| 1.1 | 3cb8fce | 21.8 mW | 82.1 mW | +27.4 ps (rev 1), +27.9 ps (rev 2) | +25.9 / +17.7 / +7.1 ps | 44,153 | 29,628 um2 |

**Release 1.1 is declared at commit 3cb8fce.** One `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of that commit rebuilt both
revisions from the RTL and gave SIGNOFF PASS with the release bars for both
configurations, with every own script passing, in 33 minutes
(`runs/release_signoff.rst`). Its figures equal those of the whole sign-off
at commit 2e55b60 recorded in `runs/signoff.csv`, which the table below
gives. Release 1.0's figures come from its own release run. Each release
builds from its own commit: a fresh clone of 6d79ef7 rebuilt release 1.0's
routed layout byte for byte.

## Targets and results

Figures come from the whole sign-off of each revision at commit 2e55b60
(`build/signoff` and `build/signoff-rev2`, recorded in `runs/signoff.csv`,
records `runs/power_recovery.rst` and `runs/rev2_eco.rst`) unless the last
column names another source. Figures that involve the SRAMs rest on their
typical-only model and are estimates.

| target | limit | rev 1 | rev 2 | source |
|---|---|---|---|---|
| logic power on the workload at TT, SRAMs aside | <= 25.7 mW | 21.8 mW | 21.8 mW | sign-off goal |
| setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | >= 0 ps | +27.4 ps | +27.9 ps | sign-off, func and shift |
| hold, SS / TT / FF, 8 ps uncertainty | >= 0 ps | +25.9 / +17.7 / +7.1 ps | +25.9 / +17.7 / +7.1 ps | sign-off |
| sample inputs, at SS | 547 ps (rev 1), 613 ps (rev 2) | +96.2 ps | +30.7 ps | sign-off |
| LLR outputs, at SS | 396 ps (rev 1), 472 ps (rev 2) | +235.2 ps | +158.7 ps | sign-off |
| TX outputs, at SS | 424 ps | +233.0 ps | +219.9 ps | sign-off |
| encoder inputs, at SS | 377 ps | +27.4 ps | +27.9 ps | sign-off |
| registers on port paths, from their mean arrival | <= 30 ps | 25.3 ps | 25.3 ps | own script, SS |
| clock pin slew at TT | <= 60 ps | 30.2 ps | 30.2 ps | sign-off |
| clock arrival, rev 2 against rev 1, SS / FF | <= 5 ps | | 0.41 / 0.21 ps, 0 pins over | own script, 7,146 clock pins |
| instances added plus moved | <= 2,500 | | 0 (0 resized, 0 removed, 81 nets rerouted) | sign-off frozen check, own script |
| macros moved, clock cells changed | none | | none | sign-off frozen check, own script |
| TX bus on the west half of the south edge, in order | | west edge | south edge, x = 2.3 to 9.9 um | own floorplan check |
| SLVT cells | <= 25% | 9.8% (4,338 of 44,153) | 9.8% | own script on the routed DEF |
| static IR drop per rail, each SRAM at 3 mW | <= 3% | 1.10% (7.7 mV), estimate | 1.10%, estimate | sign-off |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | sign-off routing |
| outline | 1.6:1, <= 30,600 um2 | 217.728 x 136.08 um, 29,628 um2 | the same | sign-off goal |
| starting utilization | 47% | 46.8% at the floorplan, 49.1% final | 49.1% | flow, sign-off |
| sample to LLR written | <= 10 cycles | 9 cycles (RTL and routed netlist) | 9 cycles (routed netlist) | own latency test |
| throughput, each way | 1 symbol a lane a cycle, no stall | 1.0 RX, 1.0 TX (10 lanes) | the same netlist | bench workload |
| lane count | 6 to 10, nearest to 50,000 cells | 10 lanes, 44,153 placed cells | 44,153 | sign-off |
| router violations, DRC beyond stock, LVS | 0 | 0, 0, clean | 0, 0, clean | sign-off |
| coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | sign-off |
| mutants, all / control | >= 85% / 70% | 96.7% / 100% | 96.7% / 100% | sign-off |
| scan chains | 16, chain 15 on pclk | 16 shift through | 16 shift through | own scan simulation on the routed netlist |
| power on the workload at TT | | 82.1 mW, 60.3 mW of it SRAM, estimate | 82.1 mW, estimate | sign-off |

The tightest figures are the encoder inputs, +27.4 ps at SS, and rev 2's
sample inputs, +30.7 ps. The rev 1 layout is repaired against rev 2's budgets,
because the rev 2 ECO keeps every rev 1 cell. The clock tree keeps a mean
insertion delay of 322.4 ps at SS and 182.3 ps at FF, about 30 ps more than in
release 1.0 because of the new gates; the *Integration notes* give latency and
skew per corner.

## Where the design differs from the requirements' wording

| requirements | design | reason | specification section |
|---|---|---|---|
| eight symbols a cycle each way | 10 symbols a cycle each way | the lane count is 10, the even value in the accepted range 6 to 10 nearest to 50,000 placed cells; throughput is one symbol a lane a cycle | Sizing parameter |
| samples 128 bits, TX symbols 64 bits | `rx_data` 160 bits, `tx_data` 80 bits | the port widths follow the lane count (16 and 8 bits a lane) | Sizing parameter |
| crossbar compacts 32 to 48 LLRs a cycle | 40 to 60 LLRs a cycle | 4 or 6 LLRs a lane at 10 lanes | Sizing parameter |
| a 96-LLR window | 64 LLRs at 6 and 8 lanes, 80 at 10 lanes | the window holds the residue of at most 14 LLRs and the largest vector; a 96-LLR circular window would lengthen the fill-level loop and widen the crossbar | Stream and compaction, Pipeline and latency |

## Open items

- One mutant survives (demap_lane, bit 0 of `level > 7`). It is equivalent by
  reasoning, since 2k and 2k+1 lie on the same side of 7.5, but no tool proved
  it. It is listed, not mended.
- The plan puts clock nets on M5 and M6. The trunks run there, and the leaf
  nets run on M2 to M4.
- The three SPEF files of each revision's hand-off are the same, because the
  kit's extraction rules have one RC corner.
- Power and IR rest on the SRAMs' typical-only Liberty and are estimates.
- Scan chains are stitched by location across the new gated branches. Their
  hold buffers on scan paths switch with the flop ahead of them in service
  and cost about 0.2 mW (`runs/power_recovery.rst`).
- A lane's first product stage still forms both formats' products, because
  the symbol's format is known one cycle later.
- Started from random register values, the realign buffer's assertion that
  no write lands in a busy half fires at time 0, before reset acts. Every
  bench run passes from reset; the assertion is unchanged since release 1.0.

## Documents

The folder `doc/` holds the *mdm_slice specification* (function, pipeline,
floorplan and clocking), the *mdm_slice interface* (ports, registers and the
outcome wherever requests meet), the *Integration notes* and the *Design
review* table with the tests that cover each finding. `runs/` holds the table
of flow runs and a record of each run that decided something, and `tools/`
the tools' versions and which one runs each step.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the lock and
validation of the rev 2 configuration, the flow through
global placement and scan stitching, the equivalence proof of that netlist
against the RTL, the early sign-off check on the stitched layout, the
floorplan and scan check (and its bad case), and the project's own tests:
latency (and its planted fault), the sequencer against the rotating one of
release 1.0 (and its planted fault), the four-state reset test, the model
check and the scan shift simulation (and its bad case).

`make signoff` rebuilds every result from a clean checkout to GDS, rev 1 and
then the rev 2 ECO (`make rev2`, scripts in `eco/`), and runs the whole
sign-off of each revision with the project's own scripts. `make handoff`
writes the hand-off views of both revisions.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and KLayout (pictures and the GDS merge), Verilator, Python 3, and
the four tools named in `tools/README.rst`. `build/` is a working folder and
is never committed.
