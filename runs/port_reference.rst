Port budgets against sign-off's reference register
==================================================

The port budgets of ``mdm_slice`` count from the register nearest the mean
clock arrival (``at_mean_arrival``). Sign-off times one corner a session and
picks that register from the arrivals of that corner. The flow repairs with
SS and FF loaded together. In release 1.2 the rev 3 path report (the flow's
extraction, SS alone) read ``tx_data[62]`` at -8.8 ps, and sign-off read
+29.7 ps. The record *Rev 3: spectral inversion in metal only* (section
*Paths through the new logic*) put this down to a different reference
register. The runs below measure the difference on
release 1.2's routed databases and the fix that the setting ``port_reference``
now selects.

Cause
-----

The ``tx_data[62]`` path at SS was timed with one factor changed at a time:
the router with the path report's inputs, the router with sign-off's
parasitics and then with sign-off's reference register forced into the
constraints, and OpenROAD with sign-off's libraries, parasitics and session.
All use ``constraints/mdm_slice_rev2.func.sdc``.

.. list-table::
   :header-rows: 1

   * - timer
     - parasitics
     - reference register
     - required
     - arrival
     - slack
   * - router
     - flow
     - ``g_lane[1].u_lane.triple_i64[10]`` (its own pick)
     - 815.10 ps
     - 823.90 ps
     - -8.80 ps
   * - router
     - sign-off
     - ``u_realign.llr_data[130]`` (its own pick)
     - 819.05 ps
     - 825.78 ps
     - -6.72 ps
   * - router
     - sign-off
     - ``g_lane[1].u_lane.triple_q64[0]`` (sign-off's)
     - 815.16 ps
     - 825.78 ps
     - -10.62 ps
   * - OpenROAD
     - sign-off
     - ``g_lane[1].u_lane.triple_q64[0]``
     - 855.50 ps
     - 825.77 ps
     - +29.73 ps

With the same register and parasitics the two timers still differ by
40.3 ps, in the required time alone. The router times an output's reference
pin as a capture clock: its early arrival for setup, with the reconvergence
credit of the branch that the launch shares::

   0.57 1252.12 ^ g_lane[1].u_lane.triple_q64[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 -28.00 1224.12   clock uncertainty
  15.04 1239.16   clock reconvergence pessimism

OpenROAD, as sign-off runs it, takes the reference's arrival on the side of
the data, late for setup, with no credit::

   0.81 1307.50 ^ g_lane[1].u_lane.triple_q64[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 -28.00 1279.50   clock uncertainty
   0.00 1279.50   clock reconvergence pessimism

The gap is the early to late spread of the reference's branch of the tree
(364.50 - 309.12 - 15.04 ps). For hold the two sides swap, so the router read
output hold 16 to 20 ps low at FF as well. Inputs are timed alike by both:
with sign-off's register and parasitics, input setup at SS read 36.49 ps in
the router against 36.52 ps, and input hold 52.81 ps against 52.90 ps.

The other factors were measured as follows.

* Reference register. Sign-off's rule is exact only to a few hundredths of a
  picosecond, where the two timers already differ. On the flow's extraction,
  36 registers of rev 3 lie within 0.05 ps of the mean arrival at SS, and
  their late arrivals span 360.2 to 364.4 ps (1.5 ps at FF). The register that the flow picks is
  therefore never sign-off's, and the choice moves port slacks by up to 4 ps
  at SS.
* Corners loaded. With SS and FF in one session the router's pick changed to
  ``u_config_sync.cfg_pattern[104]`` and the worst output read -10.73 ps. The
  fast libraries' XNOR and XOR arcs that the router passes by in a two-corner
  session (STA-1122) changed no compared group at FF, and a path from ``psel``
  to ``pslverr`` by 0.13 ps.
* Parasitics. The flow's extraction holds 55.42 pF of net capacitance
  against 51.11 pF in sign-off's, and 1.8% less resistance. It costs 11.1 ps
  on rev 3's worst register path at SS (-2.08 against +9.05 ps; OpenROAD on the
  flow's extraction gave -1.84 ps) and 4.2 ps on rev 1's. OpenROAD on the
  flow's extraction read rev 3's output setup 4.4 ps and input setup 2.0 ps
  lower than on sign-off's. Setting sign-off's via resistances before the
  flow's extraction left its file unchanged.
* Sign-off's copies of the SEQ libraries (without the clock gates' ``when``
  conditions) and its second reading of the parasitics after the constraints
  changed no group at SS. Derates, the SRAM derate, the output load and clock
  propagation come from the same constraints on both sides. No port group's
  worst path passes an SRAM.

Fix
---

``flow/port_reference.tcl`` does nothing unless the settings set
``port_reference`` to ``signoff``. With it, every reading of the constraints
after the tree rewrites the port delays that name a reference pin. The late
budgets take the register nearest the mean at the slow corner, and the early
budgets the one at the fast corner (in a session of one corner, that
corner's). An input keeps a reference pin on each side. An output budget is
set against the ideal clock edge, less the late arrival of the slow corner's
register for setup and the early arrival of the fast corner's register for
hold, which is what sign-off computes at those corners. The choice is made
again after every ``estimate_parasitics`` and ``read_spef``, since an output
budget is a number that new parasitics would not move. Output setup at FF and
output hold at SS then read optimistic by the difference of the corners'
arrivals (about 160 and 130 ps). Neither binds: sign-off's rev 3 has output
setup at +259.6 ps at FF against +29.7 ps at SS, and output hold at +128.6 ps
at SS against +55.6 ps at FF.

The file belongs on the line after ``source flow/load.tcl`` in
``flow/clock_tree.tcl``, ``flow/global_route.tcl`` and
``scripts/eco_paths.tcl``, and in the ECO scripts of rev 2 and rev 3 if they
are run again. It must stay out of ``flow/mode_sdc.tcl`` and
``flow/timing_view.tcl``, whose hand-off SDC and timing models keep the
reference pins. ``flow/detail_route.tcl`` times nothing. The make rules
should count the file among the common inputs, so that the stages follow it.

Results
-------

``scripts/flow_timing.tcl`` loads SS and FF as the repair does, reads the
parasitics and then the functional constraints of the revision, and writes
the worst slack of each group: setup at SS and hold at FF, for register
endpoints (paths from inputs included) and for outputs. These are sign-off's
``setup``, ``hold``, ``output_setup`` and ``output_hold`` items.
``scripts/timing_compare.py`` sets the two side by side. Slacks in ps, on the
flow's own extraction:

.. list-table::
   :header-rows: 1

   * - revision, group, check
     - flow before
     - flow with ``port_reference = signoff``
     - sign-off
     - difference after
   * - rev 1, register, setup SS
     - +42.46
     - +42.46
     - +46.64
     - -4.18
   * - rev 1, register, hold FF
     - +9.89
     - +9.89
     - +9.30
     - +0.60
   * - rev 1, output, setup SS
     - +148.54
     - +183.76
     - +183.94
     - -0.18
   * - rev 1, output, hold FF
     - +32.63
     - +52.27
     - +52.27
     - 0.00
   * - rev 3, register, setup SS
     - -2.08
     - -2.08
     - +9.05
     - -11.13
   * - rev 3, register, hold FF
     - +9.90
     - +9.90
     - +9.32
     - +0.58
   * - rev 3, output, setup SS
     - -10.73
     - +25.49
     - +29.73
     - -4.24
   * - rev 3, output, hold FF
     - +39.19
     - +57.92
     - +55.57
     - +2.35

On sign-off's extraction the register groups agree within 0.3 ps, and the
output groups within 1.6 ps for rev 1 (+1.57 setup, +0.12 hold) and 3.4 ps
for rev 3 (-3.43 setup, +0.92 hold), the spread of the reference register's
arrival given above. The worst paths from inputs, within the register group,
compare with sign-off's slack list as follows.

.. list-table::
   :header-rows: 1

   * - revision, check
     - flow before
     - flow after
     - after, sign-off's extraction
     - sign-off
   * - rev 1, input setup SS
     - +60.13
     - +60.00
     - +63.90
     - +65.81
   * - rev 1, input hold FF
     - +13.75
     - +13.10
     - +14.10
     - +14.12
   * - rev 3, input setup SS
     - +36.33
     - +34.48
     - +40.00
     - +36.52
   * - rev 3, input hold FF
     - +15.27
     - +15.24
     - +18.59
     - +19.38

With a 5 ps limit, the comparison passes rev 1 on the flow's extraction and
fails rev 3 on the register setup group alone, by the 11.1 ps of the
extraction::

   FLOW FAIL: 1 of 4 checks differ from sign-off by more than 5 ps: register setup at SS -11.13 ps

The rev 3 path report with the setting reads ``tx_data[62]`` at +25.49 ps,
against -8.80 ps before. Its hold report at FF changes only at ``prdata[2]``
and ``prdata[3]``, by +10.2 ps.

The clock tree and global route stages were run from release 1.2's placed and
clocked databases, as in the flow, with the file sourced. Without the setting
both wrote databases identical to those of the unchanged scripts. With it
they ran through:

.. list-table::
   :header-rows: 1

   * - stage
     - hold buffers, before
     - hold buffers, with the setting
     - worst setup and hold at the end, before
     - with the setting
   * - clock tree
     - 1,576
     - 1,533
     - +27.46 / +8.00 ps
     - +26.22 / +8.00 ps
   * - global route
     - 1,681
     - 1,688
     - +34.68 / +9.86 ps
     - +35.96 / +9.89 ps

The comparison fails once on ``tests/cases/timing_compare_flow_far.tsv``, the
rev 3 flow timing before the fix against ``tests/cases/timing_compare_signoff.json``
(sign-off's rev 3 slack items), and stops with exit 2 on
``tests/cases/timing_compare_flow_no_output.tsv``, which lacks the output group.
The good case is the rev 3 timing with the setting on sign-off's extraction.

Commands, from the repository's root, with ``REL`` the release 1.2 build
folder, ``OUT`` a scratch folder and ``ROUTER`` the place-and-route command
that ``tools/`` names::

   FLOW_TIMING_REFERENCE=signoff FLOW_TIMING_DB=$REL/rev3/routed.odb \
     FLOW_TIMING_SPEF=$REL/rev3/handoff/mdm_slice.spef \
     FLOW_TIMING_SDC=constraints/mdm_slice_rev2.func.sdc FLOW_TIMING_OUT=$OUT/rev3.tsv \
     $ROUTER scripts/flow_timing.tcl
   python3 scripts/timing_compare.py --flow $OUT/rev3.tsv \
     --signoff $REL/signoff-rev3/report.json --limit 5
   python3 scripts/timing_compare.py --flow tests/cases/timing_compare_flow_far.tsv \
     --signoff tests/cases/timing_compare_signoff.json --limit 5

Rev 1 takes ``$REL/routed.odb``, ``$REL/handoff/mdm_slice.spef``,
``constraints/mdm_slice.func.sdc`` and ``$REL/signoff/report.json``.
``FLOW_TIMING_REFERENCE=none`` gives the figures before, and sign-off's
``parasitics/SS.spef`` those on its extraction.

Not checked
-----------

The TT corner and the shift mode were not compared. No whole flow was run
with the setting, only the two stages above from release 1.2's inputs, and
no sign-off ran on their results. The flow's extraction was not brought to
sign-off's, so the rev 3 register group stays 11 ps pessimistic. Output setup
at FF and output hold at SS are not timed as sign-off times them while the
setting is on. Whether the router's own options can time a reference pin as
sign-off does was not tried, since the flow keeps to OpenROAD's commands.

The faster grade
----------------

The faster grade's flow runs with ``port_reference`` set to ``signoff``.
After its whole sign-off (commit a0cd8d2), ``make fast-timing-compare`` timed
the routed database with the flow's own extraction, both corners loaded as in
repair, and compared each group with sign-off's report:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - flow
     - sign-off
     - difference
     - worst path
   * - registers
     - setup, SS
     - +17.75 ps
     - +21.55 ps
     - -3.80 ps
     - ``rx_data[77]`` to ``capture_data[77]``
   * - registers
     - hold, FF
     - +3.63 ps
     - +4.64 ps
     - -1.01 ps
     - a spare flop's scan output to ``g_lane[9]`` ``product_i[25]``
   * - outputs
     - setup, SS
     - +135.30 ps
     - +143.08 ps
     - -7.78 ps
     - ``tx_data[61]``
   * - outputs
     - hold, FF
     - +43.54 ps
     - +43.34 ps
     - +0.20 ps
     - ``tx_data[24]``

Every group picks the same worst path on both sides. The flow reads setup
3.8 to 7.8 ps lower than sign-off, which matches the larger net capacitance
of the flow's extraction measured above. The check allows 15 ps
(``TIMING_COMPARE_LIMIT``).

The derivative and the compact outline
--------------------------------------

The same comparison (``make deep-timing-compare``, ``make
compact-timing-compare``), the flow's final timing on its own extraction
against sign-off's slack check, by path group. The derivative's routed
layout is the build of release 1.4's commit on this machine, byte for byte
that of its record sign-off, against ``signoff run
signoff/mdm_slice_deep.toml --only slack``; the compact's is its signed-off
build against its whole sign-off (``runs/compact_layout.rst``).

.. list-table::
   :header-rows: 1

   * - group
     - check
     - derivative: flow, sign-off, difference
     - compact: flow, sign-off, difference
   * - registers
     - setup, SS
     - +20.52, +33.20, -12.68 ps
     - +29.43, +36.28, -6.85 ps
   * - registers
     - hold, FF
     - +7.67, +7.87, -0.20 ps
     - +8.03, +7.41, +0.62 ps
   * - outputs
     - setup, SS
     - +165.93, +166.78, -0.85 ps
     - +153.34, +161.71, -8.37 ps
   * - outputs
     - hold, FF
     - +46.16, +45.33, +0.83 ps
     - +52.61, +52.21, +0.40 ps

Both pass within 15 ps. In the derivative three groups pick the same worst
path on both sides; its register setup does not: the flow's worst is a
receive control register (``u_rx_control.beat_k64_6[14]``) into a lane's
``llr``, sign-off's a lane's ``low_q64`` to ``triple_q64``, and its 12.7 ps
difference is the largest of any level, near the 15 ps allowed. In the
compact the output setup path is the same on both sides and the other groups
pick neighbouring paths of the same kind (another lane, the next bit of the
same shift register or bus).

Those are the compact of release 1.5. Release 1.6's compact, with its new
clock tree (the build of db30937's settings against its whole sign-off,
``runs/compact_layout.rst``, *The clock tree of release 1.6*): register setup
+21.04 against +34.72 ps (-13.68 ps), register hold +8.10 against +7.66 ps,
output setup +183.12 against +184.48 ps, output hold +48.76 against +48.60
ps. All four pass within 15 ps; the register setup difference is now the
largest of any level, with the flow's worst path a lane's ``magnitude_q64``
into ``llr`` and sign-off's a lane's ``low_q64`` to ``triple_q64``, as in the
derivative.
