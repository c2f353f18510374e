Runs
====

``runs.csv`` holds one line for each run of the flow that decided something.
Timing is at the SS corner (0.63 V, 100 C) with scan flops, clock gates, 5%
derates and 28 ps of setup uncertainty. At placement the clocks are ideal, so
hold slack is only indicative. Lines of the clock tree stage give the flow's
own estimates after repair at SS and FF, with hold at its worst corner.
Lines of routed layouts give sign-off's figures from its own extraction:
setup at SS and hold at the worst of SS, TT and FF. Their DRC count is the
router's, with the deck's markers beyond those of stock blocks where the deck
was run. Overflow is counted by a global route of the placement, and for a
routed layout it is what the flow's global route (or the ECO's incremental
route) left. Area is that of the standard cells without taps. Figures that
involve the SRAM rest on its typical-only model and are estimates.

The RTL changed between runs, so neighbouring lines differ by more than the
change that each record describes.

.. list-table::
   :header-rows: 1

   * - record
     - decision
   * - ``macro_column.rst``
     - The macro rows stand on a 2.16 um grid, flush with the core's top and
       bottom edges, so that the column no longer sets the core height.
   * - ``lane_count.rst``
     - Placed cell counts at 8 and 10 lanes, for the choice of ``LANES``.
   * - ``sram_clock.rst``
     - Each SRAM gets its own clock buffer, fed two levels above the leaf
       buffers of its nearest registers.
   * - ``port_hold.rst``
     - Input ports are repaired for hold against an arrival 15 ps ahead of
       their budget, for the reference register that sign-off picks.
   * - ``first_signoff.rst``
     - The first whole sign-off of the routed layout, with the items left
       open.
   * - ``second_signoff.rst``
     - The whole sign-off passes once the crossings and the unread address
       bits are listed.
   * - ``clock_tree.rst``
     - The depth of the core clock tree against its span and sinks, and two
       trials that did not shorten it. The tree stays as built.
   * - ``third_signoff.rst``
     - The whole sign-off passes with the locked outline and each SRAM at
       3 mW. The worst paths of the routed layout and what limits them.
   * - ``rev2_eco.rst``
     - The rev 2 budgets met on the rev 1 layout, then the pin move and the
       reroute of 81 nets, with no instance touched.
   * - ``release_signoff.rst``
     - Every revision from a fresh clone: the release runs.
   * - ``power_recovery.rst``
     - Release 1.1: the power breakdown of release 1.0, four attempts that
       take the logic from 28.6 to 21.8 mW, and the three faults that the
       whole sign-off found after them.
   * - ``spares.rst``
     - Release 1.2: spare-cell clusters in the base of both revisions, their
       count and mix by region, their power, and the base's whole sign-off.
       ``layout.png`` and ``layout_rev2.png`` show the base's revisions.
   * - ``rev3_eco.rst``
     - Rev 3: spectral inversion in metal only on the rev 2 database, eight
       attempts at the spare assignment, the spares used, the layers that
       changed and the paths through the new logic. ``layout_rev3.png``
       shows it.
   * - ``slvt_rise.rst``
     - Why the base of release 1.2 holds 14.0% SLVT against 9.8% in release
       1.1: the global route's setup repair, whose final area recovery is
       kept or dropped depending on where it starts. The plan for SLVT in the
       faster grade.
   * - ``port_reference.rst``
     - The flow's port slacks against sign-off's: the router timed an output
       delay's reference pin as a capture clock. The setting
       ``port_reference`` counts budgets as sign-off does.
   * - ``fast_timing.rst``
     - The faster grade: the rev 3 RTL placed, routed and signed off at
       833 ps before any RTL change, with the paths grouped by unit.
   * - ``fast_power.rst``
     - The faster grade's logic power: 29.3 mW on the first layouts, a
       threshold step that was dropped, and one product a dimension in the
       lanes' first stage, which brought it to 26.6 mW. ``layout_fast.png``
       shows the grade.
   * - ``fast_stage_price.rst``
     - The rev 3 RTL's layout at 833 ps rebuilt and its power run: 26.31 mW
       against the faster grade's 26.66 mW, so the fourth lane stage buys
       fewer cells and SLVT cells, not power or margin.
   * - ``deep_layout.rst``
     - The derivative with ten 256-word banks: two rows of facing pairs from
       the data flow, a cluster for each 36 um of a bank channel, and its
       layout against rev 1. ``layout_deep.png`` shows it.
   * - ``pattern_adoption_repair.rst``
     - The transmit pattern adoption and the underrun crossing repaired on
       every level: the faults, the tests before and after, rev 1 kept on its
       pin sites, rev 3's spare assignment by least worst distance, and the
       whole sign-off of all seven levels. The ``layout*.png`` pictures show
       these layouts, but for the compact's two.
   * - ``compact_clock_repair.rst``
     - The compact's ``clk`` tree balanced before the bank buffers join it,
       with the tapped drivers sized for their load; the revision 2 patch's
       scan inputs kept on their chains; nine attempts at the revision 2's
       clock arrival, one of them kept (its global routes off the clock
       layers), which stays open at SS; the whole sign-off of both.
       ``layout_compact.png`` and ``layout_compact_rev2.png`` show these
       layouts.
