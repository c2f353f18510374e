# mdm_slice

mdm_slice is one slice of the constellation stage of a coherent transponder
DSP, in ASAP7 at 1.06 GHz, with a faster speed grade at 1.2 GHz and a
derivative with 256-word banks. Its receive
path demaps 10 dual-polarization 16QAM or 64QAM symbols a cycle into 4-bit
max-log LLRs and hands them to the
FEC decoder in 256-bit beats through a double-buffered realign buffer of 16
SRAM banks. Its transmit path reads FEC encoder bits back interleaved from 4
SRAM banks and maps them to 4-bit I and Q levels. An APB3 register file holds
the 128-slot format pattern, the noise weights and the enables.

![layout](runs/layout.png)

## Levels

The block has seven levels: `mdm_slice` (rev 1), `mdm_slice_rev2` and
`mdm_slice_rev3`, layout revisions at 1.06 GHz on one set of base layers;
`mdm_slice_fast`, the 1.2 GHz grade; `mdm_slice_deep`, the derivative with
256-word banks; `mdm_slice_compact`, the derivative in a die of its own; and
`mdm_slice_compact_rev2`, the compact's layout revision 2 with
per-polarization noise weights (`WEIGHTS` bits 31:16 hold the Y
polarization's 16QAM and 64QAM weights, `CONTROL` bit 4 `split_weights`
selects them for the odd lanes; at 0 the function is release 1.6's), made as
an all-layer functional ECO on the compact's routed database, keeping
its LEF, pins, outline, base cells and spares. Since release 1.6 the RTL of
every level carries the repair of the transmit pattern adoption and of the
underrun count's crossing, and all seven levels were laid out and signed off
again (`runs/pattern_adoption_repair.rst`); no release holds them yet. The
compact's `clk` tree was then mended and the compact and its revision 2
laid out and signed off once more (`runs/compact_clock_repair.rst`). The
revision 2 passes sign-off but misses its own clock arrival target, which
stands in `signoff/pending`: it is not signed off against that target. A chip of 32 slices takes the compact outline, 214.272 x 133.92
um (28,695.3 um2, 6.2% less than rev 1's), and holds 320 banks in place of
640; a chip whose line side loses more on one polarization takes its
revision 2 in the same place.

| level | what it is | built from |
|---|---|---|
| `mdm_slice` | the base layers with 47 spare clusters, and its own metal | the RTL in `rtl/` (frozen at 25d96e9, with the repair of 1502bd5 and 702de68), whole flow on rev 1's pin sites |
| `mdm_slice_rev2` | 613 ps sample input delay, 472 ps LLR output delay, the TX bus on the west half of the south edge; metal only | the rev 1 routed database, `eco/pins.tcl`, `eco/route.tcl` |
| `mdm_slice_rev3` | spectral inversion (`CONTROL` bits 2 `rx_invert` and 3 `tx_invert`) on 222 spares, metal and vias only | the rev 2 routed database and `rtl/` with `eco/rev3/rtl.patch`, mapped onto spares (`scripts/eco_patch.py`, `eco/rev3/patch.tcl`) |
| `mdm_slice_fast` | rev 3's function with four lane stages at 1.2 GHz, base layers of its own in rev 1's outline and pins, for the top level's floorplan revision 1 only (DR-24) | the rev 3 RTL with `fast/rtl/` (`make fast-diff`), `flow/settings_fast.tcl` |
| `mdm_slice_deep` | rev 3's function with ten 256-word banks in place of twenty 128-word ones, in rev 1's outline and pins | the rev 3 RTL with `deep/rtl/` (`make deep-diff`), `flow/settings_deep.tcl`, `flow/bank_plan_deep.tcl` |
| `mdm_slice_compact` | the derivative in a die sized by the requirements' 47% starting utilization, with pin sites of its own and a `clk` tree of its own, balanced before the banks join it | the derivative's RTL, `flow/settings_compact.tcl`, `flow/pins_compact.tcl` |
| `mdm_slice_compact_rev2` | the compact with per-polarization noise weights: 2,339 cells added in free sites and 85 removed, no base cell moved or resized | the compact's routed database and the derivative's RTL with `eco/compact_rev2/rtl.patch`, by `make compact-rev2-eco-droute` (`runs/compact_rev2_eco.rst`, `runs/compact_clock_repair.rst`) |

With both inversion bits at 0, rev 3's function is that of rev 1 and rev 2,
which is release 1.1's. The faster grade and the derivative take no ECO.
The layout pictures are `runs/layout.png` (rev 1), `layout_rev2.png`,
`layout_rev3.png`, `layout_fast.png`, `layout_deep.png`,
`layout_compact.png` and `layout_compact_rev2.png` (its new cells in red).

## Hand-off views

`make handoff` writes the views of the seven levels: GDS, LEF,
netlist, routed database, Liberty and SPEF at SS, TT and FF, SDC of each
mode, and rev 2's and rev 3's ECO scripts. Per level: `make rev1-handoff`
(`build/handoff/`), `rev2-handoff` (`build/rev2/handoff/`), `rev3-handoff`
(`build/rev3/handoff/`), `fast-handoff` (`build/fast/handoff/`),
`deep-handoff` (`build/deep/handoff/`), `compact-handoff`
(`build/compact/handoff/`) and `compact-rev2-handoff`
(`build/compact_rev2/handoff/`, with the ECO's scripts and cell lists).

## Releases

A release's run is its section of `runs/release_signoff.rst`. A row gives
the levels that the release added or changed.

| release | commit | run | levels | logic power; setup, SS; hold, SS / TT / FF; placed cells; die |
|---|---|---|---|---|
| 1.0 | 6d79ef7 | *Release 1.0* | rev 1, rev 2 | 28.6 mW; +32.7 ps (rev 1), +8.9 ps (rev 2); +26.2 / +16.8 / +8.9 ps; 45,904; 30,576 um2 |
| 1.1 | 3cb8fce | *Release 1.1* | rev 1, rev 2 | 21.8 mW; +27.4 ps (rev 1), +27.9 ps (rev 2); +25.9 / +17.7 / +7.1 ps; 44,153; 29,628 um2 |
| 1.2 | 451e5e2 | *Release 1.2* | rev 1, 2, 3 on new base layers | 22.2 / 22.2 / 22.3 mW; +46.6 / +39.0 / +9.0 ps; +25.8 / +16.7 / +9.3 ps; 44,361 with 854 spare cells and ties; 30,576 um2 |
| 1.3 | a0cd8d2 | *Release 1.3* | adds fast | 26.7 mW; +21.6 ps; +22.1 / +12.4 / +4.6 ps; 43,790 |
| 1.4 | 6493a36 | *Release 1.4* | adds deep | 21.3 mW; +33.2 ps; +22.7 / +12.8 / +7.9 ps; 43,522 |
| 1.5 | 2b01769 | *Release 1.5* | adds compact | 21.4 mW; +36.3 ps; +22.7 / +12.4 / +7.4 ps; 43,835; 28,695 um2 |
| 1.6 | db30937 | *Release 1.6* | the compact's new `clk` tree | 21.1 mW; +34.7 ps; +23.1 / +12.8 / +7.7 ps; 43,039 |

## Targets and results

Each column comes from its level's whole sign-off with `--record`, in
`runs/signoff.csv`: rev 1 to the derivative of the build of commit 03eb5eb
(`runs/pattern_adoption_repair.rst`), the compact of a1996de and its
revision 2 of 057a4e3 (`runs/compact_clock_repair.rst`), unless the last
column names another source. The limits are those of `signoff/mdm_slice.limits.toml` (1.06 GHz),
`signoff/mdm_slice_fast.limits.toml`, `signoff/mdm_slice_deep.limits.toml`
and `signoff/mdm_slice_compact.limits.toml` (also the compact's revision
2's). Figures that involve the SRAMs rest on their typical-only model and are
estimates.

| target | limit | rev 1 | rev 2 | rev 3 | fast | deep | compact | compact rev 2 | source |
|---|---|---|---|---|---|---|---|---|---|
| logic power on the workload at TT, SRAMs aside | <= 25.7 mW | 22.2 mW | 22.2 mW | 22.3 mW | 26.7 mW (limit 29.1 mW) | 21.4 mW | 21.1 mW (21.09, clock network 3.43 mW) | 21.3 mW (21.33, clock network 3.45 mW) | sign-off goal |
| setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | >= 0 ps | +39.0 ps (`enc_valid`) | +27.8 ps (`rx_data[58]`) | +10.1 ps (`capture_data[111]` to `g_lane[6]`) | +25.7 ps (`rx_data[115]`) | +38.2 ps (receive sequencer) | +33.3 ps (`low_q64` to `triple_q64` in `g_lane[8]`) | +37.3 ps (`beat_k64_6_y` to `g_lane[1]`) | sign-off, func and shift |
| hold, SS / TT / FF, 8 ps uncertainty | >= 0 ps | +21.7 / +15.9 / +10.0 ps | the same | +21.4 / +15.9 / +10.0 ps | +23.5 / +12.5 / +7.0 ps | +22.0 / +12.1 / +7.3 ps | +23.7 / +13.1 / +7.7 ps | +26.0 / +14.7 / +9.2 ps | sign-off |
| every port budget of the revision (sample inputs 547 or 613 ps, LLR outputs 396 or 472 ps, TX outputs 424 ps, encoder 377 ps, APB 40%) | met | met | met | met | met (58%, 45%, 42%, 40% of 833 ps) | met (rev 1's) | met (the derivative's) | met (the compact's) | sign-off slack, 42 of 42 items |
| worst output path at SS | >= 0 ps | +238.3 ps (`tx_data[77]`) | +169.7 ps (`llr_data[40]`) | +62.9 ps (`tx_data[61]`, through the new negation) | +158.0 ps (`tx_data[31]`) | +131.8 ps (`tx_data[7]`) | +181.6 ps (`tx_data[7]`) | +194.1 ps (`tx_data[7]`) | sign-off |
| registers on port paths, from their mean arrival | <= 30 ps | 14.1 ps | 14.1 ps | 13.8 ps | 16.1 ps | 10.4 ps | 9.2 ps | 10.6 ps | own script, SS |
| `clk` insertion delay at SS, mean over registers | <= 320 ps (compact) | | | | | 315.0 ps | 303.5 ps; every bank ahead of every register at SS, TT and FF | 307.3 ps | own script (`make compact-clock-targets`) |
| clock tree buffers of the `clk` tree builder | <= 560 (compact) | | | | | 618 | 523 | 523, and 17 ECO clock cells | own script |
| clock pin slew at TT | <= 60 ps | 29.8 ps | 29.8 ps | 29.8 ps | 30.7 ps | 25.9 ps | 29.6 ps | 42.6 ps | sign-off |
| clock arrival against the revision before, SS / FF | <= 5 ps | | +0.78 / +0.39 ps, 0 pins over | +1.58 / +0.89 ps, 0 pins over |  | |  | +6.98 / +4.36 ps, 272 / 0 over (missed at SS, `signoff/pending`) | own script |
| instances added plus moved | <= 2,500 (rev 2), none (rev 3) | | 0 (0 resized, 0 removed, 81 nets rerouted) | 0 (0 resized, 0 removed, 389 nets rerouted) |  | |  | 2,339 added, 0 moved (85 removed, 0 resized, 4,221 nets rerouted; limit 2,500) | sign-off frozen check, own script |
| base layers, cells and fill (rev 3) | unchanged | | | unchanged; shapes differ on M2 to M7 and V1 to V6 only |  | |  | | sign-off frozen check, own GDS layer script |
| macros moved, clock cells changed | none | | none | none |  | |  | none; 17 clock cells added, listed | sign-off frozen check, own script |
| TX bus on the west half of the south edge, in order | | west edge | south edge, x = 2.3 to 9.9 um | as rev 2 | west edge, as rev 1 | west edge, as rev 1 | west edge, in the derivative's order | as the compact | own floorplan check, sign-off frozen check (fast) |
| SLVT cells | <= 25% | 13.8% (6,176 of 44,861) | 13.8% | 13.8% | 5.8% (2,547 of 43,877) | 10.6% (4,606 of 43,403) | 8.3% (3,548 of 42,683) | 10.4% (4,661 of 44,937) | own script on the routed DEF |
| static IR drop per rail, each SRAM at 3 mW | <= 3% | 0.76% (5.34 mV) | 0.76% | 0.76% | 1.04% (7.3 mV) | 0.81% (5.64 mV) with each bank at 6 mW | 0.93% (6.53 mV), banks at 6 mW | 0.93% (6.53 mV), banks at 6 mW | sign-off |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | sign-off routing |
| outline | 1.6:1, <= 30,600 um2 | 221.184 x 138.24 um, 30,576 um2 | the same | the same | rev 1's, 30,576 um2 | rev 1's, 30,576 um2 | 214.272 x 133.92 um, 28,695.3 um2 (goal 28,695 to 28,696 um2) | the compact's | sign-off goal |
| starting utilization, spares counted | 47% | 47.8% final | 47.8% | 47.8% | 48.1% final | 46.2% final | 49.1% final | 50.1% final | sign-off |
| sample to LLR written, RTL and routed netlist | <= 10 cycles | 9 cycles | 9 cycles (routed netlist) | 9 cycles (routed netlist) | 10 cycles | 9 cycles | 9 cycles | 9 cycles | own latency test |
| throughput, each way | 1 symbol a lane a cycle, no stall | 1.0 RX, 1.0 TX (10 lanes) | the same netlist | 1.0 RX, 1.0 TX | 1.0 RX, 1.0 TX | 1.0 RX, 1.0 TX | 1.0 RX, 1.0 TX | 1.0 RX, 1.0 TX | bench workload |
| lane count | 6 to 10, nearest to 50,000 cells | 10 lanes, 44,861 placed cells | 44,861 | 44,861 | 10 lanes, 43,877 placed cells | 10 lanes, 43,403 placed cells | 10 lanes, 42,683 placed cells | 10 lanes, 44,937 placed cells | sign-off |
| router violations, DRC beyond stock, LVS | 0 | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | sign-off |
| coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% (changed RTL) | 100%, 100% (its RTL) | 100%, 100% (its RTL) | 100%, 100% (the derivative's RTL) | 100%, 100% (changed RTL) | sign-off |
| mutants, all / control | >= 85% / 70% | 93.3% / 100% | 93.3% / 100% | 93.3% / 100% (changed RTL) | 96.7% / 100% | 93.3% / 100% | 93.3% / 100% | 96.7% / 100% (changed RTL) | sign-off |
| scan chains | 16, chain 15 on pclk | 16 shift through | 16 shift through | 16 shift through | 16 shift through | 16 shift through | 16 shift through | 16 shift through | own scan simulation on the routed netlist |
| power on the workload at TT | | 82.5 mW, 60.3 mW of it SRAM | 82.5 mW | 82.6 mW | 94.5 mW, 67.9 mW of it SRAM | 81.5 mW, 60.1 mW of it SRAM at 6 mW a bank | 81.2 mW, 60.1 mW of it SRAM at 6 mW a bank | 81.4 mW, 60.1 mW of it SRAM | sign-off |
| ports, pin sites, pin order and outline of rev 1 | unchanged (fast) | | | | 0 changes of each | 0 changes of each | ports and pin order of the derivative, 0 changes of each; sites and outline its own | the compact's, 0 changes; LEF the same | sign-off frozen check against the rev 1 routed DEF |
| a spare cluster within reach of every unit's registers and every bank channel | 25 um | 26 items beyond | | | all 7 units and 39 channels | all 7 units and 11 channels | all 7 units and 11 channels | all 7 units and 11 channels, no spare used | own script |
| the flow's final timing against sign-off's, by path group | within 15 ps | | | | within 3.2 ps | within 10.3 ps | within 11.4 ps | within 13.0 ps | own script (`runs/port_reference.rst`) |
| macro area, ten `fakeram_256x64` and no other macro (deep) | 7,022 to 7,023 um2 | | | | | 7,022.4 um2 | 7,022.4 um2 | 7,022.4 um2 | sign-off goal |

Rev 1 is repaired against rev 2's budgets, since rev 2 keeps every rev 1
cell. The *Integration notes* give clock latency and skew per corner.

## Where the design differs from the requirements' wording

| requirements | design | reason | specification section |
|---|---|---|---|
| eight symbols a cycle each way | 10 symbols a cycle each way | the lane count is 10, the even value in the accepted range 6 to 10 nearest to 50,000 placed cells; throughput is one symbol a lane a cycle | Sizing parameter |
| samples 128 bits, TX symbols 64 bits | `rx_data` 160 bits, `tx_data` 80 bits | the port widths follow the lane count (16 and 8 bits a lane) | Sizing parameter |
| crossbar compacts 32 to 48 LLRs a cycle | 40 to 60 LLRs a cycle | 4 or 6 LLRs a lane at 10 lanes | Sizing parameter |
| a 96-LLR window | 64 LLRs at 6 and 8 lanes, 80 at 10 lanes | the window holds the residue of at most 14 LLRs and the largest vector; a 96-LLR circular window would lengthen the fill-level loop and widen the crossbar | Stream and compaction, Pipeline and latency |

## Open items

The *mdm_slice release history* gives each earlier item in full.

- Rev 3 keeps +10.1 ps of setup at SS. Its receive patch joins the
  demapper's capture path and loads the capture registers' Q sign outputs;
  the spare assignment was changed for it (`runs/pattern_adoption_repair.rst`).
- The plan's one XOR and one XNOR a cluster were too few for rev 3's 30
  XOR-type gates; rev 3 closed by taking XOR and XNOR for each other (DR-19,
  `runs/rev3_eco.rst`). A grid point beside a macro halo is dropped, so
  another floorplan may leave a channel between banks without spares (DR-20).
- The patch extraction chooses its cut nets by simulation signatures. It is
  proved only through sign-off's `equiv` and `rtl` checks of the result,
  which passed.
- `make rev3-paths` reads output paths lower than sign-off: the router times
  an output delay's reference pin as a capture clock
  (`runs/port_reference.rst`). The 1.06 GHz flow keeps that way.
- The bench bounds the cycle in which `tx_invert` takes effect rather than
  pinning it, and checks `rx_invert` at the first marker after the handshake
  (`tests/README.rst`).
- The base has 13.8% SLVT against 9.8% in release 1.1, much of it spare
  flops and their clock tree (`runs/slvt_rise.rst`).
- Two mutants survive and are listed, not mended. The demapper's (bit 0 of
  `level > 7`) survives in most draws; sign-off's proof ends at its CPU limit,
  and `make demap-mutant-proof` and `make fast-demap-mutant-proof` prove each
  mutant lane equal to its original. The transmit sequencer's (the restart
  term of its adopted copy's load) survives in every level's draw: the bench
  never has a one-cycle restart followed at once by a step, and the sequencer
  test's fault copy `sequencer_restart_load` catches it (`tests/README.rst`).
- The plan puts clock nets on M5 and M6; the trunks run there, the leaves on
  M2 to M4. The three SPEF files of a hand-off are the same (one RC corner).
- Scan chains are stitched by location across gated branches; their hold
  buffers switch in service (about 0.2 mW in release 1.1).
- From random register values the busy-half assertion fires at time 0,
  before reset; every bench run passes from reset.
- The faster grade keeps +7.0 ps of hold at FF and +25.7 ps of setup. It has
  no ECO stage.
- In the faster grade, an encoder pause with the fill half one beat short and
  the other half full can hold a beat one cycle (DR-25). No beat is lost.
- The faster grade's `slot_sequencer` look-ahead output is unconnected in
  rev 3's `tx_unpack`; a full lint reports it.
- Rev 1's layout leaves 26 items beyond 25 um of a spare cluster (DR-20).
- The derivative's SRAM power and IR drop count each bank at 6 mW, twice
  the Liberty's (`runs/deep_layout.rst`).
- The derivative keeps +7.3 ps of hold at FF and +38.2 ps of setup. One bank
  plan was built; other pair orders were not tried.
- The flow's register setup differs from sign-off's by 10.3 ps in the
  derivative, 11.4 ps in the compact and 13.0 ps in its revision 2, within the
  15 ps allowed, on different worst paths (`runs/port_reference.rst`).
- Releases 1.0 and 1.1 have hashes of their routed DEFs and GDS only since
  2026-12-22. The files of release 1.4's release run and of the compact's
  record build of release 1.5 were lost; their commits' rebuilds stand for
  them.
- One earlier CI run failed the base's bench build side by side with other
  steps; the cause was not found, and the step now runs alone first
  (`tests/README.rst`).
- The compact's revision 2 is not signed off against its own clock arrival
  target: it moves base registers' `clk` arrival by up to +6.98 ps at SS
  (272 of 6,675 clock pins over the 5 ps target; +4.36 ps at FF, none
  over), against +7.63 and +4.57 ps listed before the transmit repair. Its
  new wires cross base clock trunks, and four base branch nets are routed
  anew, partly on M4 and M7. Nine attempts did not meet it; the SS key
  stands in `signoff/pending` (`runs/compact_clock_repair.rst`).
- In the compact's tree the transmit banks' tap stays 7.0 ps late at its
  largest driver, before routing (`runs/compact_clock_repair.rst`).
- The floorplan check counts the core's top row: on rev 1's routed layout it
  reads 47.8% where sign-off gives 47.9%.

## Documents

The folder `doc/` holds the *mdm_slice specification* (function, pipeline,
floorplan and clocking), the *mdm_slice interface* (ports, registers and the
outcome wherever requests meet), the *Integration notes*, the *Design
review* table with the tests that cover each finding and the *mdm_slice
release history*. `runs/` holds the table
of flow runs and a record of each run that decided something, and `tools/`
the tools' versions and which one runs each step.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, bench, coverage and mutant checks on the levels' RTL (the
compact's revision 2's changed RTL included), each level's flow through
scan stitching with its floorplan, spare reach and scan checks, equivalence
and the early check, and the own tests with their bad cases
(`tests/README.rst`). Layouts, whole sign-offs and hand-off views run in
`make signoff`, which rebuilds every level (`make droute`, `rev2`, `rev3`,
`fast-droute`, `deep-droute`, `compact-droute`, `compact-rev2-eco-droute`).
A release run is `make signoff SIGNOFF_FLAGS=--release` in a fresh clone.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and KLayout (pictures and the GDS merge), Verilator, Python 3 with
NumPy (the patch extraction), `patch`, and the four tools named in
`tools/README.rst`. `build/` is a working folder and is never committed.
