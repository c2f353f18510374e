Release sign-off of every revision
==================================

Release 1.6
-----------

Commit db30937 was cloned afresh beside the project's lock folder, with
``build/`` an empty folder, and built with ``make signoff
SIGNOFF_FLAGS=--release`` (four threads a tool run). The one run rebuilt rev
1, the rev 2 ECO, the rev 3 ECO, the faster grade and the derivative as in
release 1.5, then the compact outline with its new clock tree from the
derivative's RTL to GDS with its views and own checks, and ran the whole
sign-off of each configuration with the release bars, one after another. It
took 153 min 30 s on 2026-12-23, beside a whole ``--record`` sign-off of the
compact's same layout and rebuilds of the clock tree trials, with a load
average of up to 27 on 15 cores. The lock folder lay beside the clone, so
every configuration's lock check compared it.

::

  SIGNOFF PASS mdm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mdm_slice_rev2: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS mdm_slice_rev3: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS mdm_slice_fast: 31 passed; not applicable: antenna, rebuilt, levels
  timing compare: 4 checks within 15 ps of sign-off
  SIGNOFF PASS mdm_slice_deep: 31 passed; not applicable: antenna, rebuilt, levels
  timing compare: 4 checks within 15 ps of sign-off
  signoff 1.6d: mdm_slice_compact (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       2 of 2 items passed, 260 s
  PASS  slack        42 of 42 items passed, 261 s
  PASS  mutants      2 of 2 items passed, 365 s
  PASS  clocks       16 of 16 items passed, 770 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS mdm_slice_compact: 31 passed; not applicable: antenna, rebuilt, levels
  timing compare: 4 checks within 15 ps of sign-off

The six reports give ``"release": true``. From them:

.. list-table::
   :header-rows: 1

   * - level
     - logic / total power (estimate), mW
     - setup at SS, ps
     - hold at SS / TT / FF, ps
     - placed cells
     - die area, um2
     - mutants, all / control
   * - ``mdm_slice``
     - 22.203 / 82.511
     - +46.6
     - +25.8 / +16.7 / +9.3
     - 44,361
     - 30,576.5
     - 96.7% / 100%
   * - ``mdm_slice_rev2``
     - 22.243 / 82.550
     - +39.0
     - +25.8 / +16.7 / +9.3
     - 44,361
     - 30,576.5
     - 96.7% / 100%
   * - ``mdm_slice_rev3``
     - 22.331 / 82.639
     - +9.0
     - +25.8 / +16.7 / +9.3
     - 44,361
     - 30,576.5
     - 96.7% / 100%
   * - ``mdm_slice_fast``
     - 26.661 / 94.571
     - +21.6
     - +22.1 / +12.4 / +4.6
     - 43,790
     - 30,576.5
     - 96.7% / 100%
   * - ``mdm_slice_deep``
     - 21.259 / 81.342
     - +33.2
     - +22.7 / +12.8 / +7.9
     - 43,522
     - 30,576.5
     - 96.7% / 100%
   * - ``mdm_slice_compact``
     - 21.063 / 81.152
     - +34.7
     - +23.1 / +12.8 / +7.7
     - 43,039
     - 28,695.3
     - 96.7% / 100%

``make`` ended without an error, so every project script of the run passed:
55 own checks by ``scripts/own_check.sh`` (among them the demapper mutant's
proof on the base's, the rev 3 and the faster grade's RTL and their bad
cases) and the scripts that make calls directly (floorplan, SLVT, port skew
and their bad cases, the ECO checks, spare reach, the timing comparisons).
The hand-off views of all six were built, the compact's in
``build/compact/handoff``.

The routed DEFs and GDS of rev 1, rev 2, rev 3, the faster grade and the
derivative match ``runs/release14.sha256`` (``sha256sum -c`` from the build
folder: 10 of 10 OK). All twelve files are kept in ``runs/release16.sha256``;
the compact's routed DEF and GDS (93be27bc... and 9c65012d...) are byte for
byte those of the build whose clock tree figures and whole sign-off
``runs/compact_layout.rst`` gives (*The clock tree of release 1.6*), so the
figures there are the release's.

Releases 1.0 to 1.5 were rebuilt from fresh clones of their commits on
2026-12-23, one after another, four threads, beside the compact's trials and
its sign-offs:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - make targets
     - time
     - routed DEFs and GDS
   * - 1.5
     - 2b01769
     - ``gds rev2 rev3 fast-gds deep-gds compact-gds``
     - 991 s
     - 12 of 12 as ``runs/release15.sha256``
   * - 1.4
     - 6493a36
     - ``gds rev2 rev3 fast-gds deep-gds``
     - 830 s
     - 10 of 10 as ``runs/release14.sha256``
   * - 1.3
     - a0cd8d2
     - ``gds rev2 rev3 fast-gds``
     - 728 s
     - 8 of 8 as ``runs/release14.sha256``
   * - 1.2
     - 451e5e2
     - ``gds rev2 rev3``
     - 350 s
     - 6 of 6 as ``runs/release14.sha256``
   * - 1.1
     - 3cb8fce
     - ``gds rev2``
     - 230 s
     - 4 of 4 as ``runs/release10_11.sha256``
   * - 1.0
     - 6d79ef7
     - ``gds rev2``
     - 245 s
     - 4 of 4 as ``runs/release10_11.sha256``

Release 1.5
-----------

Commit 2b01769 was cloned afresh beside the project's lock folder, with
``build/`` an empty folder, and built with ``make signoff
SIGNOFF_FLAGS=--release`` (four threads a tool run). The one run rebuilt rev
1, the rev 2 ECO, the rev 3 ECO, the faster grade and the derivative as in
release 1.4, then the compact outline from the derivative's RTL to GDS with
its views and own checks, and ran the whole sign-off of each configuration
with the release bars, one after another. It took 137 min 52 s, beside the
rebuilds of releases 1.0 to 1.4, five rounds of the bench build repeat
(``tests/run_bench_build_race.sh``) and a rebuild of the compact at e064842
on the same machine, with a load average of up to 17 on 15 cores. The lock
folder lay beside the clone, so every configuration's lock check compared it.

::

  SIGNOFF PASS mdm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mdm_slice_rev2: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS mdm_slice_rev3: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS mdm_slice_fast: 31 passed; not applicable: antenna, rebuilt, levels
  timing compare: 4 checks within 15 ps of sign-off
  SIGNOFF PASS mdm_slice_deep: 31 passed; not applicable: antenna, rebuilt, levels
  timing compare: 4 checks within 15 ps of sign-off
  signoff 1.6d: mdm_slice_compact (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 251 s
  PASS  frozen       2 of 2 items passed, 257 s
  PASS  mutants      2 of 2 items passed, 764 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS mdm_slice_compact: 31 passed; not applicable: antenna, rebuilt, levels
  timing compare: 4 checks within 15 ps of sign-off

The six reports give ``"release": true``. From them:

.. list-table::
   :header-rows: 1

   * - level
     - logic / total power (estimate), mW
     - setup at SS, ps
     - hold at SS / TT / FF, ps
     - placed cells
     - die area, um2
     - mutants, all / control
   * - ``mdm_slice``
     - 22.203 / 82.511
     - +46.6
     - +25.8 / +16.7 / +9.3
     - 44,361
     - 30,576.5
     - 96.7% / 100%
   * - ``mdm_slice_rev2``
     - 22.243 / 82.550
     - +39.0
     - +25.8 / +16.7 / +9.3
     - 44,361
     - 30,576.5
     - 96.7% / 100%
   * - ``mdm_slice_rev3``
     - 22.331 / 82.639
     - +9.0
     - +25.8 / +16.7 / +9.3
     - 44,361
     - 30,576.5
     - 96.7% / 100%
   * - ``mdm_slice_fast``
     - 26.661 / 94.571
     - +21.6
     - +22.1 / +12.4 / +4.6
     - 43,790
     - 30,576.5
     - 96.7% / 100%
   * - ``mdm_slice_deep``
     - 21.260 / 81.342
     - +33.2
     - +22.7 / +12.8 / +7.9
     - 43,522
     - 30,576.5
     - 96.7% / 100%
   * - ``mdm_slice_compact``
     - 21.355 / 81.444
     - +36.3
     - +22.7 / +12.4 / +7.4
     - 43,835
     - 28,695.3
     - 96.7% / 100%

``make`` ended without an error, so every project script of the run passed:
53 own checks by ``scripts/own_check.sh`` (among them the demapper mutant's
proof on both RTLs and its bad case) and the scripts that make calls
directly (floorplan, SLVT, port skew and their bad cases, the ECO checks,
spare reach, the timing comparisons). The hand-off views of all six were
built, the compact's in ``build/compact/handoff``.

The routed DEFs and GDS of rev 1, rev 2, rev 3, the faster grade and the
derivative match ``runs/release14.sha256`` (``sha256sum -c`` from the build
folder: 10 of 10 OK). The compact's routed DEF and GDS (sha256 2309f4a6...
and ce82d2c2...) are byte for byte those of a fresh rebuild of e064842, the
commit of its recorded build, whose own files were not kept; that rebuild's
register arrival (362.8 ps mean at SS) and the release run's sign-off figures
above equal the record's.

Releases 1.0 to 1.4 were rebuilt from fresh clones of their commits in the
same day, one after another beside the release run:

.. list-table::
   :header-rows: 1

   * - release, commit
     - make
     - time
     - routed DEFs and GDS
   * - 1.4, 6493a36
     - ``gds rev2 rev3 fast-gds deep-gds``
     - 20 min 36 s
     - all 10 match ``runs/release14.sha256``
   * - 1.3, a0cd8d2
     - ``gds rev2 rev3 fast-gds``
     - 11 min 29 s
     - all 8 match the same levels' lines of ``runs/release14.sha256``
   * - 1.2, 451e5e2
     - ``gds rev2 rev3``
     - 8 min 25 s
     - all 6 match the same levels' lines of ``runs/release14.sha256``
   * - 1.1, 3cb8fce
     - ``gds rev2``
     - 3 min 57 s
     - built; hashes kept in ``runs/release10_11.sha256`` (none was kept before)
   * - 1.0, 6d79ef7
     - ``gds rev2``
     - 4 min 4 s
     - built; hashes kept in ``runs/release10_11.sha256``

Release 1.4
-----------

Commit 6493a36 was cloned afresh beside the project's lock folder, with
``build/`` an empty folder, and built with ``make signoff
SIGNOFF_FLAGS=--release``. The one run rebuilt rev 1, the rev 2 ECO, the rev 3
ECO and the faster grade as in release 1.3, then the derivative with 256-word
banks from its RTL (the rev 3 RTL with the modules of ``deep/rtl``) to GDS
with its views and own checks, and ran the whole sign-off of each
configuration with the release bars. It took 68 min 21 s, beside a CI run on
the same machine. The lock folder lay beside the clone, so every
configuration's lock check compared it.

::

  SIGNOFF PASS mdm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mdm_slice_rev2: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS mdm_slice_rev3: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS mdm_slice_fast: 31 passed; not applicable: antenna, rebuilt, levels
  timing compare: 4 checks within 15 ps of sign-off
  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 144 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS mdm_slice_deep: 31 passed; not applicable: antenna, rebuilt, levels

The five reports give ``"release": true``. ``logic_power_mw`` is 22.203,
22.243, 22.331, 26.661 and 21.259 mW (goals at most 25.7 mW, and 29.1 mW for
the faster grade). The rebuilt routed DEFs and GDS of rev 1, rev 2, rev 3 and
the faster grade are byte for byte those of release 1.3's release run, and
the derivative's routed DEF and GDS are those of its recorded sign-off (the
build of 0004429). All 44 own checks of the run passed, and the hand-off
views of all five were built in it, the derivative's in ``build/deep/handoff``.

.. list-table:: Own checks of the derivative in the release run
   :header-rows: 1

   * - check
     - result
   * - latency on the RTL, and its planted fault
     - 9 cycles over 196,390 LLRs; the fault gives 11 and fails
   * - sequencer and its fault, four-state reset test, model check
     - passed; the fault fails
   * - the close run with ``no_write_to_busy_half`` live, and without the
       alignment's wait
     - passed; the copy fails on the assertion
   * - floorplan, bank plan, gathers and scan targets on the routed DEF
     - passed (utilization 46.3%)
   * - SLVT share on the routed DEF
     - 10.5% (4,585 of 43,522 cells)
   * - spare reach
     - 7 units and 11 bank channels within 25 um
   * - port registers from their mean arrival, and the script's bad cases
     - passed; the bad cases fail
   * - latency on the routed netlist, and with one bank's writes cut
     - 9 cycles over 199,048 LLRs; the cut copy fails
   * - scan shift on the routed netlist
     - 16 chains pass

Releases 1.0 to 1.3 still build from their commits. Fresh clones ran:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - command
     - time
     - result
   * - 1.3
     - a0cd8d2
     - ``make gds rev2 rev3 fast-gds``
     - 5 min 58 s
     - routed DEFs and GDS of rev 1 to rev 3 and the faster grade byte for
       byte those of the 1.3 release run
   * - 1.2
     - 451e5e2
     - ``make gds rev2 rev3``
     - 3 min 41 s
     - routed DEFs and GDS of rev 1 to rev 3 byte for byte those of the 1.2
       release run
   * - 1.1
     - 3cb8fce
     - ``make gds rev2``
     - 2 min 37 s
     - rev 1 and rev 2 routed DEFs byte for byte those of the 1.1 release run
   * - 1.0
     - 6d79ef7
     - ``make gds rev2``
     - 2 min 32 s
     - rev 1 and rev 2 routed DEFs byte for byte those of an earlier rebuild
       of the same commit; the 1.0 release run's files were no longer kept

Release 1.3
-----------

Commit a0cd8d2 was cloned afresh, with ``build/`` an empty folder, and built
with ``make signoff SIGNOFF_FLAGS=--release``. The one run rebuilt rev 1, the
rev 2 ECO and the rev 3 ECO as in release 1.2, each with its views and own
checks, then the faster grade from its RTL (the rev 3 RTL with the modules
of ``fast/rtl``) to GDS with its views and own checks, and ran the whole
sign-off of each configuration with the release bars. It took 47 min 45 s.
No lock folder lay beside the clone, so the lock check was not applicable in
this run; in the working checkout ``signoff lock`` passes (5 of 5 files).

::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS mdm_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS mdm_slice_rev2: 30 passed; not applicable: lock, antenna, rebuilt, levels
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS mdm_slice_rev3: 30 passed; not applicable: lock, antenna, rebuilt, levels
  PASS  frozen       4 of 4 items passed, 126 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS mdm_slice_fast: 30 passed; not applicable: lock, antenna, rebuilt, levels
  timing compare: 4 checks within 15 ps of sign-off

The four reports give ``"release": true``. ``logic_power_mw`` is 22.203,
22.243, 22.331 and 26.661 mW (goals at most 25.7 mW, and 29.1 mW for the
faster grade). The rebuilt routed DEFs of rev 1, rev 2 and rev 3 and the
rev 1 and rev 3 GDS are byte for byte those of release 1.2's release run, and
the faster grade's routed DEF and GDS are those of its recorded sign-off
(the build of b8c2843). The hand-off views of all four were built in the
same run, the faster grade's in ``build/fast/handoff``.

Releases 1.0 to 1.2 still build from their commits. Fresh clones ran:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - command
     - time
     - result
   * - 1.2
     - 451e5e2
     - ``make gds rev2 rev3``
     - 3 min 34 s
     - routed DEFs of rev 1 to rev 3 and the rev 1 and rev 3 GDS byte for
       byte those of the 1.2 release run
   * - 1.1
     - 3cb8fce
     - ``make gds rev2``
     - 2 min 52 s
     - rev 1 and rev 2 routed DEFs byte for byte those of the 1.1 release run
   * - 1.0
     - 6d79ef7
     - ``make gds rev2``
     - 2 min 16 s
     - built; the 1.0 release run's files were no longer kept for a
       comparison

.. list-table:: Own checks of the faster grade in the release run
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets on the routed DEF
     - passed (utilization 48.2%)
   * - SLVT share on the routed DEF
     - 6.8%
   * - latency on the RTL; its planted fault (sign-off faults check)
     - 10 cycles; the fault gives 11 and fails
   * - sequencer against the rotating one, and its planted fault
     - 0 mismatches in 6 configurations; the fault fails
   * - four-state reset test, model check
     - passed
   * - latency on the routed netlist, and a bank never written
     - 10 cycles; the broken copy fails
   * - scan shift on the routed netlist
     - 16 of 16 chains
   * - port registers from their mean arrival, SS and FF
     - 13.2 and 7.3 ps
   * - spare reach
     - 7 units and 39 channels within 25 um
   * - the flow's timing against sign-off by path group
     - 4 groups within 15 ps (largest difference 7.8 ps)

Release 1.2
-----------

Commit 451e5e2 was cloned afresh, with ``build/`` an empty folder, and built
with ``make signoff SIGNOFF_FLAGS=--release``. The one run rebuilt the base
from the RTL of ``rtl/`` to the rev 1 GDS, its hand-off views and own checks,
then the rev 2 ECO, then the rev 3 ECO from the changed RTL (``rtl/`` with
``eco/rev3/rtl.patch``, in ``build/rev3/src``), each with its views and own
checks, and ran the whole sign-off of each configuration with the release
bars. It took 43 min 0 s.

::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS mdm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  frozen       10 of 10 items passed, 211 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS mdm_slice_rev2: 31 passed; not applicable: antenna, rebuilt, levels
  PASS  frozen       6 of 6 items passed, 178 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS mdm_slice_rev3: 31 passed; not applicable: antenna, rebuilt, levels

The three reports give ``"release": true`` and no check left unrun.
``logic_power_mw`` is 22.203, 22.243 and 22.331 mW (goal at most 25.7 mW).
The rebuilt routed DEFs of all three revisions and the rev 1 and rev 3 GDS are
byte for byte those of the recorded sign-offs (the base built from c75c35b,
rev 3 from 113b83a). The hand-off views of all three revisions were built in
the same run: ``build/handoff``, ``build/rev2/handoff`` and
``build/rev3/handoff``, the last two with their ECO scripts, and rev 3's with
its patches and connections.

Releases 1.0 and 1.1 still build from their commits: fresh clones of 6d79ef7
and 3cb8fce ran ``make gds rev2`` in 3 min 27 s and 4 min 16 s, and their rev 1
and rev 2 routed DEFs are byte for byte those of their release runs.

.. list-table::
   :header-rows: 1

   * - check
     - rev 1
     - rev 2
     - rev 3
   * - floorplan and scan targets on the routed DEF
     - 1,792 passed, 0 failed
     - 1,792 passed, TX bus on the south edge in order
     - 1,792 passed, as rev 2
   * - SLVT share
     - 14.0%
     - 14.0%
     - 14.0%
   * - latency on the RTL, and its planted fault
     - 9 cycles; the fault gives 11 and fails
     -
     -
   * - sequencer against the rotating one, and its planted fault
     - 0 mismatches in 6 configurations; the fault fails
     -
     -
   * - latency on the routed netlist, and a bank never written
     - 9 cycles; the broken copy fails
     - 9 cycles
     - 9 cycles
   * - four-state reset test, model check
     - passed
     -
     -
   * - scan shift on the routed netlist, and broken chains
     - 16 of 16 chains, 7,224 flops (102 of them spares); the broken copy fails
     - 16 of 16 chains
     - 16 of 16 chains
   * - instances added, moved, resized or removed against the revision before
     -
     - 0
     - 0
   * - clock arrival against the revision before, SS and FF
     -
     - 7,248 pins, largest +0.33 and +0.18 ps
     - 7,248 pins, largest +1.86 and +1.04 ps
   * - GDS layers that differ from rev 2, and cell placements
     -
     -
     - M2 to M7 and V1 to V6; 0 of 127,471 placements differ
   * - bad cases of the comparison, pin and layer checks
     - every case failed as it must
     -
     - every layer case failed as it must

Release 1.1
-----------

Commit 3cb8fce was cloned afresh, with ``build/`` an empty folder, and built
with ``make signoff SIGNOFF_FLAGS=--release``. The one run rebuilt rev 1 from
the RTL to GDS, its hand-off views and own checks, then the rev 2 ECO, its
views and own checks, and ran the whole sign-off of each configuration with
the release bars. It took 32 min 47 s.

::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS mdm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  frozen       10 of 10 items passed, 193 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS mdm_slice_rev2: 31 passed; not applicable: antenna, rebuilt, levels

Both reports give ``"release": true`` and no check left unrun, and
``logic_power_mw`` is 21.778 mW for rev 1 and 21.814 mW for rev 2 (goal at
most 25.7 mW). The rebuilt rev 1 DEF and GDS and the rev 2 DEF are byte for
byte those of the recorded sign-off at 2e55b60.

Release 1.0 still builds from its commit: a fresh clone of 6d79ef7 ran ``make
gds rev2`` in 3 min 41 s, and its rev 1 routed DEF is byte for byte that of
the release 1.0 run below.

.. list-table::
   :header-rows: 1

   * - check
     - rev 1
     - rev 2
   * - floorplan and scan targets on the routed DEF
     - 1,792 passed, 0 failed
     - 1,792 passed, 0 failed, TX bus on the south edge in order
   * - SLVT share
     - 9.8%
     - 9.8%
   * - port registers from their mean arrival, SS and FF (limit 30 ps)
     - 25.3 and 16.2 ps
     - 25.3 and 16.2 ps
   * - latency on the RTL, and its planted fault
     - 9 cycles; the fault gives 11 and fails
     -
   * - sequencer against the rotating one, and its planted fault
     - 0 mismatches in 6 configurations; the fault fails
     -
   * - latency on the routed netlist, and a bank never written
     - 9 cycles; the broken copy fails
     - 9 cycles
   * - four-state reset test, model check
     - passed
     -
   * - scan shift on the routed netlist, and broken chains
     - 16 of 16 chains, 7,122 flops; the broken copy fails
     - 16 of 16 chains
   * - instances added plus moved against rev 1
     -
     - 0, no macro or clock cell changed
   * - clock arrival against rev 1, SS and FF
     -
     - 7,146 pins, largest +0.41 ps (SS) and +0.21 ps (FF), none over 5 ps
   * - bad cases of the comparison checks and of the pin check
     - every case failed as it must
     -

Release 1.0
-----------

Commit 6d79ef7 was cloned afresh, with ``build/`` an empty folder, and built
with ``make signoff SIGNOFF_FLAGS=--release``. The one run rebuilt rev 1 from
the RTL to GDS, its hand-off views and own checks, then the rev 2 ECO, its
views and own checks, and ran the whole sign-off of each configuration with
the release bars. It took 29 min 42 s. The same run on commit 3f24726, which
differs in documents and in the names of two scripts' variables, had given
the same verdicts and figures in 32 min 13 s.

::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mdm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  frozen       10 of 10 items passed, 174 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS mdm_slice_rev2: 31 passed; not applicable: antenna, rebuilt, levels

Both reports give ``"release": true`` and no check left unrun. The rebuilt
rev 1 DEF and GDS are byte for byte those of the earlier sign-offs, and the
rev 2 DEF is that of the ECO record.

Own checks
----------

Every one passed in the same run.

.. list-table::
   :header-rows: 1

   * - check
     - rev 1
     - rev 2
   * - floorplan and scan targets on the routed DEF
     - 1,792 passed, 0 failed
     - 1,792 passed, 0 failed, TX bus on the south edge in order
   * - SLVT share
     - 9.0%
     - 9.0%
   * - port registers from their mean arrival, SS and FF (limit 30 ps)
     - 10.9 and 8.6 ps
     - 10.9 and 8.6 ps
   * - latency on the RTL, and its planted fault
     - 9 cycles; the fault gives 11 and fails
     -
   * - latency on the routed netlist, and a bank never written
     - 9 cycles; the broken copy fails
     - 9 cycles
   * - four-state reset test, model check
     - passed
     -
   * - scan shift on the routed netlist, and broken chains
     - 16 of 16 chains; the broken copy fails
     - 16 of 16 chains
   * - instances added plus moved against rev 1
     -
     - 0, no macro or clock cell changed
   * - clock arrival against rev 1, SS and FF
     -
     - 7,119 pins, largest +0.09 ps (SS) and +0.06 ps (FF), none over 5 ps
   * - bad cases of the comparison checks and of the pin check
     - every case failed as it must
     -

The hand-off views of both revisions were built in the same run
(``build/handoff`` and ``build/rev2/handoff``: GDS, LEF, netlist, routed
database, Liberty at SS, TT and FF, SPEF per corner, SDC per mode, and the
ECO scripts for rev 2).

CI
--

``.ci/run`` on a fresh clone of commit 684efba, with an empty HOME, ended
``ci: 13 passed, 0 failed`` in 5 min 45 s.
