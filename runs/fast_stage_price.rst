Faster grade: the price of the fourth lane stage
================================================

The faster grade meets 833 ps with a fourth lane stage, which takes the last
cycle of the decoder's 10-cycle budget. Before that change the rev 3 RTL was
closed at 833 ps in rev 1's outline (commit f7b4b6c), as *Faster grade: the
rev 3 RTL at 833 ps* records, but the power of that layout was never run. The
layout was rebuilt and measured here as the released grade was measured in
*Faster grade: logic power*, so that both RTLs are compared on the same
workload at the same period. The released grade is unchanged.

Runs
----

The layout was rebuilt in a clean tree of f7b4b6c with the recorded command::

    make fast-droute FAST_DESIGN=eco/rev3/design.json BUILD=<folder>

The rev 3 design file names its sources under ``build/rev3/src``, so the build
folder must be the tree's own ``build``. The synthesized netlist and the
routed DEF are identical, byte for byte, to those of the recorded run. No GDS
was written, since none of the checks below reads it.

Commit f7b4b6c has no sign-off configuration for the grade. A copy of the
released grade's configuration was used, not committed, with these
differences:

* ``design`` is ``eco/rev3/design.json``, the rev 3 RTL and testbench.
* The workload is ``test=workload +period_ns=0.833``. The rev 3 design file
  gives ``clk`` 0.943 ns, which the testbench otherwise runs, and the power
  check then fails (first run, below).
* ``[frozen]`` and the latency fault are left out, because neither check was
  run and the fault's patch is newer than f7b4b6c.

Sign-off 1.6d ran from the root of that tree. The breakdown and SLVT share
scripts are unchanged since f7b4b6c::

    signoff run <configuration> --only slack,electrical,power --out <folder>/signoff-power
    python3 scripts/power_breakdown.py <folder>/signoff-power/power/instances.tsv <folder>/fast/routed.def
    python3 scripts/slvt_share.py --def <folder>/fast/routed.def --limit 25

The setup endpoints below 60 ps were listed by ``scripts/signoff_paths.tcl``
on sign-off's own database and SS parasitics of each layout, with
``constraints/mdm_slice_fast.func.sdc``, and grouped by
``scripts/path_groups.py``. The router does not read the schema of sign-off's
database, so OpenROAD ran the script. The released grade's figures are those
of its whole sign-off at a0cd8d2 and of the same scripts on its routed build.

First run, with the rev 3 design file's period::

    FAIL  power        3 of 4 items passed, 392 s
            fail period/clk: the workload test=workload runs clk at 0.944 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload

Second run::

    PASS  electrical   13 of 13 items passed, 284 s
    PASS  slack        42 of 42 items passed, 284 s
    PASS  power        4 of 4 items passed, 374 s
            note: activity is counted from 1487.4 to 3489 ns of the run's 3639.16
            note: the power of fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=94.181 period_ns=0.833 setup_slack_ns=0.028665 hold_slack_ns=0.007768

The workload passed on the layout's netlist with ``clk`` at 0.834 ns, over the
same window and the same 4,363 cycles as the released grade's run.
``macro_power_mw`` was 67.866 mW, so the logic takes 26.31 mW::

    total	93.781 mW	logic (SRAMs aside)	26.315 mW
    SLVT 7009 of 46153 cells, 15.2% (LVT 11094, RVT 28050), limit 25%

The released grade's routed build reads::

    total	94.171 mW	logic (SRAMs aside)	26.661 mW
    SLVT 2956 of 43790 cells, 6.8% (LVT 7398, RVT 33436), limit 25%

The breakdown's totals leave out the 0.02 mW that the configuration adds to
each SRAM, so they lie 0.4 mW below sign-off's ``power_mw``.

Results
-------

Power is on the workload at TT. It rests on the SRAMs' typical-only model, so
every power figure is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - rev 3 RTL at 833 ps (f7b4b6c)
     - faster grade (a0cd8d2)
   * - lane stages, sample to bank write
     - three, at most 9 cycles
     - four, at most 10 cycles
   * - encoder beat to bank write
     - 2 edges
     - 3 edges
   * - setup at SS
     - +28.7 ps (lane products, ``low_q16``)
     - +21.6 ps (``rx_data`` to ``capture_data``)
   * - hold at FF
     - +7.8 ps
     - +4.6 ps
   * - logic power (estimate)
     - 26.31 mW
     - 26.66 mW
   * - registers, logic, clock tree
     - 9.93, 6.55, 4.22 mW
     - 11.03, 5.73, 4.46 mW
   * - repair buffers, other buffers and inverters, hold buffers
     - 1.74, 2.07, 0.79 mW
     - 1.37, 2.21, 0.88 mW
   * - lanes
     - 9.71 mW
     - 9.46 mW
   * - leakage of the logic
     - 0.084 mW
     - 0.042 mW
   * - cells at synthesis (registers)
     - 37,042 (7,134)
     - 34,883 (7,917)
   * - worst and total slack at synthesis
     - -179.3 ps, -14.71 ns
     - -77.1 ps, -2.47 ns
   * - SLVT at synthesis
     - 6,981
     - 4,167
   * - placed cells, routed
     - 46,153
     - 43,790
   * - SLVT, routed
     - 15.2% (7,009)
     - 6.8% (2,956)

The latencies are those of the specification's sections *Pipeline and
latency* and *Latency*. Both layouts lie below the grade's limit of 29.1 mW.

Where the setup margin lies
---------------------------

.. list-table:: Worst groups below 60 ps at SS, sign-off's extraction
   :header-rows: 1

   * - group (start unit to end register)
     - rev 3 RTL at 833 ps
     - faster grade
   * - sample inputs to ``capture_data``
     - +36.5 ps, 51 endpoints
     - +21.6 ps, 160 endpoints
   * - lane products (``u_rx_capture`` to ``low_*``, ``product_*``)
     - +28.7 ps
     - above +60 ps
   * - lane magnitudes (to ``magnitude_*``, ``triple_*``)
     - +32.3 ps (``triple_i64``)
     - +24.8 ps (``magnitude_q64``)
   * - lane trees (to ``tree_wide``, ``llr``)
     - +36.7 ps
     - +32.2 ps
   * - slot sequencers (``offset``, ``total``)
     - +33.8 ps
     - +33.1 ps
   * - endpoints below 60 ps
     - 269
     - 316

The released grade's worst path is at the sample pins, which no lane stage
touches. Its flow also differs from f7b4b6c in the pins and ports: rev 1's pin
sites come from a pin plan, the port budgets count from sign-off's reference
register and the port buffers are held through repair. Its lane paths keep
less slack than those of the rev 3 RTL (+24.8 against +28.7 ps), with fewer
cells and half the SLVT share. The slack that the stage freed shows as fewer
cells and higher thresholds rather than as margin.

What the stage buys
-------------------

On these two layouts the fourth lane stage buys neither power nor timing
margin at sign-off. The rev 3 RTL at 833 ps takes 0.35 mW less logic power,
which lies within the 0.4 mW spread between runs of the flow's repair
(*Faster grade: logic power*), and keeps 7.1 ps more setup and 3.1 ps more
hold slack. What the grade's RTL does buy is a synthesis that fails by 77 ps
instead of 179 ps, 2,363 fewer placed cells and 4,053 fewer SLVT cells. The
extra leakage of the rev 3 RTL is only 0.04 mW at TT.

The runs compare whole RTLs, so the stage is not separated from the changes
that came with it: the sequencers' look-ahead, the encoder inputs registered
at the pins, and the one product per dimension that the look-ahead allows.
Before that product change the four-stage RTL read 28.9 and 29.3 mW, 2.6 to
3.0 mW above the rev 3 RTL here.

The rev 3 RTL in the faster grade would give back one cycle of the 10-cycle
budget and one edge on the encoder path, at about the same logic power. It
would cost more than twice the SLVT share, a closure that rests on the
placement's repair alone, and a new layout and whole sign-off with the grade's
current flow settings, which this layout did not have. One layout of each RTL
was measured.

Not run
-------

Only slack, electrical and power were run on the rebuilt layout. Placement,
routing, IR drop, DRC, LVS, gate-level simulation, equivalence, the goals and
the rest of sign-off were not run, and no GDS was written. The latency test
was not run on this layout. Power was measured at TT alone, without glitches,
and leakage at SS or FF was not measured.
