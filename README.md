# mdm_slice

mdm_slice is one slice of the constellation stage of a coherent transponder
DSP, in ASAP7 at 1.06 GHz. Its receive path demaps 10 dual-polarization
16QAM or 64QAM symbols a cycle into 4-bit max-log LLRs and hands them to the
FEC decoder in 256-bit beats through a double-buffered realign buffer of 16
SRAM banks. Its transmit path reads FEC encoder bits back interleaved from 4
SRAM banks and maps them to 4-bit I and Q levels. An APB3 register file holds
the 128-slot format pattern, the noise weights and the enables.

![layout](runs/layout.png)

The design is signed off: the whole sign-off (`make signoff`) ended
SIGNOFF PASS on the layout built from commit 475f86d, with every project
script passing. The RTL is frozen from that commit on. Figures below come from
that run (`build/signoff/report.json`, recorded in `runs/signoff.csv`) unless
the last column names another source. Figures that involve the SRAMs rest on
their typical-only model and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | >= 0 ps | +32.7 ps | sign-off, func and shift |
| hold, SS / TT / FF, 8 ps uncertainty | >= 0 ps | +26.2 / +16.8 / +8.9 ps | sign-off |
| registers on port paths, from their mean arrival | <= 30 ps | 10.2 ps | sign-off |
| clock pin slew at TT | <= 60 ps | 30.0 ps | sign-off |
| rev 2 budgets (613 ps in, 472 ps out), what-if at placement | >= 0 ps | +110.4 ps (rx), +170.3 ps (llr) | flow report, placement |
| SLVT cells | <= 25% | 9.0% (4,126 of 45,904) | own script on the routed DEF |
| static IR drop per rail, 3 mW added per SRAM | <= 3% | 1.51% (10.6 mV), estimate | sign-off |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| starting utilization | 47% | 47.2% at placement, 48.1% final | flow report, sign-off |
| outline | 1.6:1, long east-west | 221.184 x 138.24 um | sign-off |
| sample to LLR written | <= 10 cycles | 9 cycles, over 196,390 LLRs | own latency test |
| throughput, each way | 1 symbol a lane a cycle, no stall | 1.0 RX, 1.0 TX (10 lanes) | bench workload |
| lane count | 6 to 10, nearest to 50,000 cells | 10 lanes, 45,904 placed cells | sign-off |
| router violations, DRC beyond stock, LVS | 0 | 0, 0, clean | sign-off |
| coverage, lines and branches | >= 90% | 100%, 100% | sign-off |
| mutants, all / control | >= 85% / 70% | 96.7% / 100% | sign-off |
| scan chains | 16, chain 15 on pclk | 16 shift through, 433 to 591 flops | own scan simulation |
| power on the workload at TT | | 148.5 mW, 119.9 mW of it SRAM, estimate | sign-off |

What is not measured: the rev 2 ECO itself, which is not built yet, and the
rev 2 what-if on the routed layout (it was run at placement only). The design
is flat, so no flat timing across a hierarchy is needed.

## Documents

The folder `doc/` holds the *mdm_slice specification* (function, pipeline,
floorplan and clocking), the *mdm_slice interface* (ports, registers and the
outcome wherever requests meet), the *Integration notes* and the *Design
review* table with the tests that cover each finding. `runs/` holds the table
of flow runs and a record of each run that decided something, and `tools/`
the tools' versions and which one runs each step.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
global placement and scan stitching, the equivalence proof of that netlist
against the RTL, the early sign-off check on the stitched layout, the
floorplan and scan check (and its bad case), and the project's own tests:
latency (and its planted fault), the four-state reset test, the model check
and the scan shift simulation (and its bad case).

`make signoff` rebuilds every result from a clean checkout to GDS and runs the
whole sign-off with the project's own scripts. `make handoff` writes the
hand-off views.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and KLayout (pictures and the GDS merge), Verilator, Python 3, and
the four tools named in `tools/README.rst`. `build/` is a working folder and
is never committed.
