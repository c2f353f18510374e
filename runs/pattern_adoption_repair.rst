Transmit pattern adoption and the underrun crossing, repaired on every level
============================================================================

Three faults of the RTL were found at the ports. The first two lose data in a
system built as the documents say, so the repair went into the RTL of every
level, and every level was laid out and signed off again.

The faults
----------

1. The transmit slot sequencer adopted the shadow pattern at every step that
   ran past slot 127, while the receiver adopts only at a marker, which marks a
   step that begins at slot 0. At 10 lanes a step covers 5 slots, so after a
   load the transmitter sent the new formats up to about 100 steps before a
   receiver could take them. The cause was the ``g_wrap`` branch of
   ``slot_sequencer``, whose ``wrap_due`` also held when the next step ran past
   slot 127, in both grades.
2. A step at slot 0 that waited for the first half or in an underrun kept the
   formats, offsets and adopted copy loaded when it became the next step, so a
   pattern applied during the wait was not used. The sequencer loaded them only
   at a restart and on the step before a step at slot 0.
3. ``rst_n`` cleared the Gray-coded underrun count in one ``clk`` edge, so a
   ``pclk`` sample taken within the crossing's 943 ps could hold some bits old
   and some cleared, and ``UNDERRUNS`` could read a count the core never held
   for one ``pclk`` cycle.

The repair
----------

The transmit sequencer adopts only when the next step begins at slot 0, and in
every cycle in which the presented step begins at slot 0 and is not taken it
reloads its formats, offsets and total, its adopted copy and, in the faster
grade, its look-ahead register from the shadow pattern. A step that runs past
slot 127 takes its slots from the pattern adopted before. The receive sequencer
is unchanged.

The underrun count's Gray word now holds while the core is in reset and clears
at the first edge after it, and a zero flag, set by the reset and cleared by the
first underrun, crosses beside it and forces ``UNDERRUNS`` to zero. The flag is
set at least two ``clk`` edges before the Gray word's several-bit change, so
every sample that can mix bits reads zero. The lag stays at three ``pclk``
cycles.

A first form of the crossing repair filtered on the ``pclk`` side, showing a
sample only when it equalled the next one or lay between its neighbours in
count order. Its crossing test (``tests/run_underrun_crossing.sh``) found no
count that was never held, but 590 of 141,457 ``pclk`` cycles showed a count
older than the lag, all within 10 ``pclk`` cycles after a core reset and up to
81 ns old, because the filter drops the last sample before a clear. It was
replaced by the zero flag before any layout was signed off.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - test
     - RTL before the repair
     - repaired RTL
   * - locked bench, base (``signoff run --only bench``)
     - 10 of 13 runs pass; ``apply``, ``transmit`` and ``apb_reset`` fail
     - 13 of 13, and every run of rev 3, the faster grade, the derivative and
       the compact's revision 2 (16 each)
   * - sequencer test (``make sequencer``), base and faster grade
     - 392,800 mismatches each
     - 0 mismatches at 6, 8 and 10 lanes; its three fault copies each fail
   * - underrun crossing test (``make underrun-crossing``)
     - 116 mismatches, 102 of them counts never held, read just after a clear
     - 0 mismatches; its three fault copies each fail with their own kind

The bench's first failing lines before the repair::

  fail run/test=apply: BENCH FAIL cycle 3204: TX step 1868 at bit 93302, slot 124: tx_data dd1f3111b7f11d11f199, expected 33bb3113951d9b11f3fd (matches the staged pattern)
  fail run/test=transmit: BENCH FAIL cycle 11947: TX step 6301 at bit 0, slot 0: tx_data bd3131b1d79bf3f131ff, expected bd31313f1d137f9d73ff
  fail run/test=apb_reset: BENCH FAIL cycle 6251: TX step 4121 at bit 208622, slot 125: tx_data 15713f113d31ddf1f3f5, expected ff1f53d5f17bbbdf97f5 (matches the staged pattern)

Layouts
-------

Every level was built again from its repaired RTL by its own make targets
(``make rev3 fast-gds deep-gds compact-gds`` and ``make
compact-rev2-eco-droute``), four threads a tool run. All seven layouts take
about 6 minutes. Rev 2 and rev 3 are their ECOs on the new rev 1 database, and
the compact's revision 2 its ECO on the new compact database.

Rev 1 first placed its pins anew, since its flow placed pins itself while the
faster grade and the derivative take rev 1's sites from ``flow/pins_rev1.tcl``.
519 pins moved, and the faster grade's frozen check against rev 1 failed. Rev
1 now takes its sites from the same plan, so every layout in rev 1's outline
keeps the block's released pins.

Rev 3's spares
~~~~~~~~~~~~~~

Rev 3 maps its patch onto the base's spares. The assignment took pairs of cell
and spare nearest first over all cells of a kind. On the base laid out with the
first form of the crossing repair, that left the XOR of ``tx_data[45]`` 42 um
from its output buffer, because the nearer XOR-class spares had gone to other
lanes, and the port path missed by 3.6 ps. The assignment now takes for the
cells of each kind the spares with the least worst distance, then the least
total (a bottleneck matching and the Hungarian method, in
``scripts/eco_patch.py``). Sign-off's slack check gave these figures at SS:

.. list-table::
   :header-rows: 1

   * - base
     - assignment
     - setup, SS
     - worst path
   * - first form of the repair
     - nearest first
     - -3.6 ps
     - spare flop of ``cfg_tx_invert`` to ``tx_data[45]``
   * - first form of the repair
     - least worst distance
     - +23.6 ps
     -
   * - repaired, rev 1's pins placed anew
     - least worst distance
     - -1.1 ps
     - ``capture_data[31]`` to ``g_lane[1]`` ``low_q64[11]``, whose Q sign
       net carries three spare gates and 5.6 fF of patch wire
   * - the same
     - the same, and a spare buffer beside the driver of each base net with
       more than one patch load, base nets first
     - -38.3 ps
     - spare flop of ``cfg_tx_invert`` to ``tx_data[61]``
   * - the same
     - the same, patch nets first
     - -8.7 ps
     - ``capture_data[79]`` to ``g_lane[4]`` ``low_q16[11]``
   * - repaired, rev 1 on its pin plan (final)
     - least worst distance
     - +10.1 ps
     -

The buffered variants took the nearest spare buffers from the nets that needed
them more, and were not kept. Rev 3's configuration names the spare flops that
each layout gives ``applied_rx_invert`` and ``applied_tx_invert``, since its
crossing entry must name them.

Sign-off
--------

Each level's whole sign-off ran once with ``--record``, one after another,
four threads a tool run, on the build of commit 03eb5eb, and its rows are in
``runs/signoff.csv``. Power and IR figures rest on the SRAMs' typical-only
model and are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - logic / total power (estimate), mW
     - setup at SS, ps
     - hold at SS / TT / FF, ps
     - placed cells
     - IR drop
     - mutants, all / control
   * - ``mdm_slice``
     - PASS, 29 checks
     - 22.164 / 82.472
     - +39.0
     - +21.7 / +15.9 / +10.0
     - 44,861
     - 0.76%
     - 93.3% / 100%
   * - ``mdm_slice_rev2``
     - PASS, 30 checks
     - 22.186 / 82.493
     - +27.8
     - +21.7 / +15.9 / +10.0
     - 44,861
     - 0.76%
     - 93.3% / 100%
   * - ``mdm_slice_rev3``
     - PASS, 30 checks
     - 22.257 / 82.564
     - +10.1
     - +21.4 / +15.9 / +10.0
     - 44,861
     - 0.76%
     - 93.3% / 100%
   * - ``mdm_slice_fast``
     - PASS, 30 checks
     - 26.652 / 94.508
     - +25.7
     - +23.5 / +12.5 / +7.0
     - 43,877
     - 1.04%
     - 96.7% / 100%
   * - ``mdm_slice_deep``
     - PASS, 30 checks
     - 21.402 / 81.486
     - +38.2
     - +22.0 / +12.1 / +7.3
     - 43,403
     - 0.81%
     - 93.3% / 100%
   * - ``mdm_slice_compact``
     - PASS, 30 checks
     - 21.063 / 81.146
     - +39.0
     - +23.9 / +13.4 / +7.7
     - 43,109
     - 0.81%
     - 93.3% / 100%
   * - ``mdm_slice_compact_rev2``
     - PASS, 30 checks
     - 21.240 / 81.323
     - +43.1
     - +24.6 / +14.0 / +8.8
     - 45,002
     - 0.81%
     - 96.7% / 100%

The verdicts, and each run's time::

  SIGNOFF PASS mdm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record (617 s)
  SIGNOFF PASS mdm_slice_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record (616 s)
  SIGNOFF PASS mdm_slice_rev3: 30 passed; not applicable: antenna, rebuilt, levels, record (610 s)
  SIGNOFF PASS mdm_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, record (629 s)
  SIGNOFF PASS mdm_slice_deep: 30 passed; not applicable: antenna, rebuilt, levels, record (635 s)
  SIGNOFF PASS mdm_slice_compact: 30 passed; not applicable: antenna, rebuilt, levels, record (693 s)
  SIGNOFF PASS mdm_slice_compact_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record (717 s)

Two earlier whole runs of this work failed and were not kept: rev 3 on the
base that placed its pins anew (setup -1.1 ps, and its crossing entry named
spare flops of another assignment) and the faster grade against that base
(frozen: 519 pins and the order of three top-edge pins).

Own checks
----------

All passed on these layouts: the floorplan, SLVT and port-register checks,
spare reach for the faster grade, the derivative, the compact and its revision
2, the latency test with its bad case and the scan shift of all 16 chains on
each routed netlist, the instance, clock arrival and layer checks of rev 2 and
rev 3, the instance check of the compact's revision 2 (1,978 added outside
fill, 85 removed, none moved or resized, 2,063 of 2,500) and the flow-against-
sign-off comparisons (``make compact-timing-compare`` and the others), and the
unit tests with their fault copies.

.. list-table::
   :header-rows: 1

   * - own figure
     - result
   * - SLVT
     - 13.8% in rev 1 to 3, 5.8% fast, 10.6% deep, 10.8% compact, 12.2%
       compact revision 2
   * - port registers from their mean arrival, SS
     - 14.1 ps (rev 1), 16.1 ps (fast), 10.4 ps (deep), 17.2 ps (compact),
       15.5 ps (compact revision 2)
   * - clock arrival against the revision before, SS / FF
     - rev 2 +0.78 / +0.39 ps, rev 3 +1.58 / +0.89 ps, none over 5 ps; the
       compact's revision 2 +9.52 / +5.41 ps, 3,041 / 79 of 6,675 pins over
   * - ``clk`` insertion delay at SS, mean over registers
     - 315.0 ps (deep), 343.8 ps (compact, target 320 ps, missed), 349.5 ps
       (compact revision 2)
   * - flow against sign-off, register setup at SS
     - within 3.2 ps (fast), 10.3 ps (deep), 13.0 ps (compact), 12.8 ps
       (compact revision 2), of 15 ps
   * - rev 1's spare reach (not a target of rev 1)
     - 26 items beyond 25 um

What is open
------------

- The compact's ``clk`` tree gives 343.8 ps of mean insertion delay at SS,
  over its own 320 ps target (295.2 ps in release 1.6), with 523 buffers of the
  560 allowed. Its level 2 is a BUFx4 that drives 177 um of wire. The compact's
  flow and settings are those of release 1.6, so the tree builder answered the
  changed netlist with another tree. No other arrangement was tried.
- The compact's revision 2 misses its own clock arrival target by more than
  before (release 1.6's base: +7.63 ps at SS, 457 pins over).
- The transmit sequencer's new mutant survivor, the restart term of the
  adopted copy's load, is caught by the sequencer test's fault copy but not by
  the bench, which never has a one-cycle restart followed at once by a step.
  That such a restart cannot occur in the slice was reasoned (a transmit
  enable discards the buffered halves, so the first step waits for a full
  half), not proved.
- The faster grade, the derivative and the compact were laid out again by
  their flows; their layouts are not byte for byte those of release 1.6, whose
  views are those built from db30937.
