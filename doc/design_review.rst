Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who worked concrete cases through it. A second set of cases was found later by
reading the plan against the requirements. Each row below gives the failing
case, its severity, the change made to the specification and the test or run
that shows it fixed. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A hybrid pattern leaves an open word (count 40 leaves 8 LLRs), which is
       written only when the next beat completes it, so an idle beat after it
       gives 11 cycles against the 10-cycle budget.
     - high
     - The open word is written padded in every cycle in which no beat reaches
       the window, and rewritten when it completes. Trees, select and saturation
       share one stage, so the pipeline is 8 edges plus at most one cycle of
       wait.
     - latency test (every count 32 to 48, idle beats after residue beats),
       bench run ``test=residue``
   * - DR-2
     - At 10 lanes a beat of 60 LLRs on a residue of 15 flushes four words, and
       the flush was three wide.
     - high
     - Flush and write steering are four words wide, and each of the 16 banks
       has its own write register.
     - RTL assertion that no bank is written twice in a cycle, all-64QAM
       traffic at 10 lanes in bench runs ``test=residue`` and ``test=workload``
   * - DR-3
     - Clock gates block the synchronous reset, so gated TX flops stay unknown
       after reset while ``tx_enable`` is 0.
     - high
     - Each gate's enable is its functional enable OR the synchronized reset.
     - four-state test with both enables at 0 through reset
   * - DR-4
     - A reset of one domain alone corrupts the configuration crossing (a
       toggle that looks like an apply, zero weights loaded).
     - high
     - A four-phase request and acknowledge. The synchronized APB reset
       freezes the core's request detector, and the core reloads after
       ``rst_n``.
     - bench runs ``test=core_reset`` and ``test=apb_reset``
   * - DR-5
     - Frame closes go wrong at both ends: an aligned frame closes an empty
       half, and a slip drains stale words.
     - medium
     - Superseded by DR-8: markers no longer close halves. The receive disable
       close drains every word at or past the closing count as erasures, and a
       drain starts only after the half's last write.
     - bench run ``test=close`` (a close at each *s* mod 4)
   * - DR-6
     - The TX unpack pointer is a second one-cycle loop with a fan-out of about
       128 selects a bit.
     - low
     - The pointer is computed a cycle ahead and its selects are replicated.
     - placed timing at SS
   * - DR-7
     - The die was sized from area before scan, leaving no margin.
     - low
     - The core is sized from cells after scan, taps and macros at 47%, and
       the die adds its margin.
     - floorplan check on the placed DEF
   * - DR-8
     - With half the slots on 16QAM a frame holds 2.5 halves, so a marker that
       closes the fill half cuts the FEC framing in every frame, while the far
       transmitter neither pads nor restarts.
     - high
     - Only the first marker after reset or a receive enable aligns the
       halves. Later markers restart the pattern and leave the fill position
       alone.
     - bench run ``test=frames``
   * - DR-9
     - Releasing ``presetn`` alone lets the register file's reset enables (0)
       reach the core through the enable synchronizers, which stops both paths.
     - high
     - The enables are part of the applied configuration and reach the core
       only through a load.
     - bench run ``test=apb_reset``
   * - DR-10
     - A TX disable stops the gated clock on the edge that would have cleared
       ``enc_ready`` and ``tx_valid``, so both stay high.
     - high
     - The TX gate stays enabled while ``tx_valid`` or ``enc_ready`` is high.
     - bench run ``test=transmit``
   * - DR-11
     - A core reset during staging reloads half-written registers that were
       never applied.
     - high
     - An applied copy in the APB domain, changed only by an apply, serves
       every load.
     - bench run ``test=core_reset``
   * - DR-12
     - A weight update in traffic lets products formed with the old weight meet
       breakpoints of the new one (outer point taken for inner).
     - medium
     - Weights and constants are adopted at the marker with the pattern and
       travel down the pipeline with the beat.
     - bench run ``test=apply``

The power changes of release 1.1 were reviewed in two parts, each by a reader
who had no part in it and who had the requirements, the specification and the
change: the clock gates on register groups that hold (DR-13 to DR-16), and the
indexed sequencer with the demapper's format gates (DR-17). The readers ran
side-by-side simulations of the old and the new RTL, comparing every port and
every converted register in every cycle, in two and four states and with
planted faults, and read the gate enables' timing from sign-off. These
comparisons are not kept in the repository; the rows below name what is.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - The clocking table gave the derived and the adopted constants 90 bits,
       where the RTL holds 88.
     - low
     - The table says 88 bits.
     - the specification
   * - DR-14
     - The gates on the holding groups, taken alone, left the transmit unpack's
       new test enable unread, and the clocking table already listed the
       sequencers' gates and pattern copies that do not rotate.
     - low
     - Both changes were built and signed off together; no layout was made
       from the first alone except to measure its power.
     - lint of the design with no new warning, the sequencer test
   * - DR-15
     - The search for the register nearest to each SRAM stopped at the new
       gates, so each realign SRAM took its clock from the net that feeds its
       bank's gates. At FF it was clocked 10.1 ps ahead of its address
       registers on average and 6.1 ps at least, against 24.2 and 19.6 ps in
       release 1.0, and hold repair put 2,169 buffers in front of the SRAM
       inputs.
     - medium
     - The clock tree script walks through gates, counts a gate as a stage and
       takes the SRAM clock three stages above the nearest register, never
       below a gate.
     - SRAM clock lead on the signed-off layout (``runs/power_recovery.rst``),
       sign-off's hold at FF
   * - DR-16
     - The gates on the holding groups alone give 25.86 mW of logic power
       against the goal of 25.7 mW.
     - medium
     - The indexed sequencer and the demapper's format gates were added.
     - sign-off's ``logic_power_mw`` goal
   * - DR-17
     - The clocking table said that a lane's 16QAM and 64QAM magnitude gates
       open when the lane's beat is of that format. They follow the lane's
       format bit in every cycle in which the lane group clock runs, beat or
       no beat (in bench run ``test=residue``, 2,263 loads of lane 0's
       magnitudes with no beat). No output changes.
     - low
     - The specification states the enable as it is. Gating it with the beat
       would save power only in idle cycles, which traffic seldom has.
     - the specification, bench runs ``test=workload`` and ``test=residue``

The spare plan and the specification of spectral inversion were read before
revision 3 was built, by a reader who had no part in them and who had the
requirements, those sections and the interface description, and ran nothing
(DR-18 to DR-23).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - ``tx_invert`` as first written inverted bits 3 to 1 of the Q nibble, so
       the zero that stands on ``tx_data`` while ``tx_valid`` is low would read
       1110 (-2) in every idle lane with the bit set.
     - high
     - The specification qualifies the inversion by bit 0 of the level, which
       is 1 for every odd level and 0 for the idle zero. The RTL follows it.
     - bench runs ``test=tx_invert`` and ``test=invert_apply``
   * - DR-19
     - Negating the Q level after the ``tx_data`` registers needs 30 XOR-type
       gates beside those registers and their port buffers, and a cluster
       holds one XOR and one XNOR. The patch must spread over clusters up to
       60 um away on port paths of 424 ps.
     - high
     - Not changed in the RTL. Rev 3 takes XNOR and XOR spares for each other
       where an input's complement is a base net, clones the patch register
       near each group of lanes and buffers long patch nets with spares. The
       transmit outputs keep +29.7 ps at SS in rev 3.
     - sign-off timing of rev 3 (``runs/rev3_eco.rst``)
   * - DR-20
     - A grid point is dropped where its cluster meets a macro halo, so a
       14 um channel between banks can hold no cluster at some grid
       alignments.
     - medium
     - Not changed. In the layout of release 1.2, four clusters sit among the
       realign registers (``scripts/spare_regions.py``). A later floorplan that
       moves the banks must check it again. Listed as open.
     - ``runs/spares.rst``
   * - DR-21
     - The plan did not define layout revision 3, its base database, budgets
       and limits.
     - medium
     - The specification has a section for revision 3 (the revision 2
       database, its budgets and pins, metal only).
     - sign-off configuration ``mdm_slice_rev3``
   * - DR-22
     - The spare flops were called open outputs, though each drives the next
       flop's scan input, and a register built from one needs an inverter for
       a true output and a gate for its reset. The spare area was left out of
       the utilization.
     - low
     - The specification says so, and the floorplan counts the spares at one
       cluster a grid point (46.0% at the floorplan).
     - ``build/floorplan/sizes.rst`` of the flow
   * - DR-23
     - The first symbol that each bit affects is given from the shadow load,
       which lies a synchronizer delay after the ``APPLY`` write, and the
       north strip of the core lies up to 17 um from a cluster.
     - low
     - Not changed. The bench sees only the ports, so it bounds the first
       negated transmit step (no earlier than four cycles after the
       ``APPLY`` write, a whole step, once, before the handshake ends) and
       checks ``rx_invert`` at the first marker after the handshake. The APB
       registers lie within reach of the four clusters with ``pclk`` flops.
     - bench run ``test=invert_apply``

Not changed: choosing ``LANES`` from the throughput rather than the cell count.
The requirements set it after trial synthesis within 6 to 10, and throughput is
held per lane.

The faster grade was reviewed in two steps. The plan's section on it was read
against the requirements and the locked limits (DR-24). Before its layout, the
RTL that the grade changes was read against the specification by a reader who
had no part in the changes, with the requirements, the specification, the
interface description and the difference against the revision 3 RTL
(``make fast-diff``). The reader also compared the new lane and the new top
with those of revision 3 in throwaway simulations (3.5 million lane beats and
about one million cycles of the top at 6, 8 and 10 lanes, with applies,
disables and core resets in traffic, all equal and one cycle later) and ran
the latency, sequencer, four-state and bench runs on the grade. Those
comparisons stay outside the repository. No functional fault was found
(DR-25 to DR-27).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-24
     - The plan gave the faster grade the function of revision 3 and the pins
       and budget shares of revision 1, and said that it drops into the place
       of either grade. Revision 3 lives on the revision 2 database, in the
       top's floorplan revision 2, where the sample input gets 65% of the
       period. At 833 ps that leaves 292 ps inside, and the revision 2 layout
       of release 1.2 needs 291.1 ps (28 ps uncertainty, 45.9 ps of reference
       to capture skew and OCV, 19.8 ps setup, 197.4 ps of input and hold
       buffers).
     - high
     - The grade serves floorplan revision 1 alone, with the pins and shares
       of revision 1 (58% in, 42% out), which its limits state. The
       specification says so and drops the claim for revision 2.
     - sign-off of ``mdm_slice_fast`` with its limits, its frozen comparison
       of outline, pins and pin order with the rev 1 routed layout, and the
       floorplan check
   * - DR-25
     - With the encoder inputs registered, ``enc_ready`` assumes a beat on
       its way while it is high. With the fill half lacking only its last
       beat, the other half full and its reads stalled, an encoder pause of
       eight cycles sees ``enc_ready`` 1, 0, 1, 0, 1, 0, 1, 0 (revision 3: 1
       throughout). The specification said that it is low for one cycle after
       the pause. No beat is lost, but a beat offered at the end of the pause
       can wait one cycle.
     - medium
     - The specification (*Encoder input*, *Encoder writes*) and the
       interface description state the behaviour as it is. Holding
       ``enc_ready`` low until the other half frees would stall longer, and
       avoiding it would put logic between the pin and its register.
     - bench runs ``test=transmit`` and ``test=workload`` on the faster grade
       (no loss, throughput 1.0)
   * - DR-26
     - The ``enc_valid`` register of the faster grade also has no reset, and
       the specification named only ``rx_valid`` and ``rx_frame``, against its
       rule that only data registers go without reset.
     - low
     - The specification names all three and why a captured value is never
       taken: the registered copy of ``enc_ready`` qualifies each encoder
       beat and is cleared by reset and by a transmit disable.
     - four-state test ``make fast-own-checks`` (``fast-xprop``)
   * - DR-27
     - In both grades ``llr_valid``, ``tx_valid`` and ``enc_ready`` fall at
       the first ``clk`` edge after ``rst_n`` is asserted, not at the
       assertion, as the interface description said. With ``enc_valid`` high,
       the beat taken at that edge is discarded (``rst_n`` forced low 0.1 ns
       after a falling edge in traffic).
     - low
     - The specification and the interface description state the edge and
       the discarded beat. Registered outputs are kept.
     - bench run ``test=core_reset``

The lane's first stage was changed after that review to form one product per
dimension, with the weight of the beat's own format (commit 773521e). A
second reader with no part in the change read it against the specification
and the previous RTL, proved by k-induction (a formal property check of the
receive control with its sequencer, every input free) that the format it
takes at capture is the sequencer's format of every accepted beat a cycle
later, and compared the new RTL with the previous one over 14.3 million
accepted beats from random start states and 3 million four-state cycles,
with every unaccepted beat's weight forced unknown. No functional fault was
found (DR-28). The proofs and comparisons stay outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-28
     - The specification said that the magnitude gates follow the format the
       product was formed for. For a cycle with no accepted beat (an ignored
       ``rx_frame`` with ``rx_valid`` low, about 25,600 of 200,000 cycles in
       one run) the product takes the first step's weight and the other
       format's magnitudes may load it. Nothing placed changes. The choice
       also holds only because the receive sequencer never adopts at a wrap.
     - low
     - The specification states both. The RTL comment in the lane, which
       says only that format's magnitudes load from the product, is left as
       built.
     - bench on the faster grade; four-state runs with unaccepted weights
       forced unknown

The derivative with 256-word banks was reviewed in two steps. The plan's
section on it was worked through the bank accesses, the floorplan and the
budgets (DB-1, DB-2). Before its layout, the three modules that the derivative
changes and its SRAM model were read against the requirements, the
specification, the interface description, the kit's views of the bank and
the difference against the revision 3 RTL (``make deep-diff``) by a reader who
had no part in the changes. The reader ran the bench on the derivative, the
latency test on a copy set for 8-bit addresses (9 cycles), the bench with a
stand-in model that drives random data on ``rd_out`` after every write and
idle cycle (every run passes, so the design never relies on the model's hold),
the bench with the kit's own behavioural view (fails, because its write ORs
the new data into the stored word), and copies without the alignment's wait
for a free half and with ``enc_ready`` held high, on which the buffers'
assertions fire. Those runs stay outside the repository. No functional fault
was found (DR-29 to DR-34).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DB-1
     - The plan put the derivative's starting utilization at about 45.5%,
       taking off only the 201 um2 of macro area. The realign buffer also
       loses the write registers of eight banks (576 flops) and half of its
       gather, so it starts at about 44.4%, 0.4 points above the floor of the
       floorplan check (47% with 3 points of tolerance).
     - low
     - The specification derives 44.4% and says that the outline is the
       chip's, so the die is not shrunk.
     - floorplan step and floorplan check on the derivative's first layout
       (44.4% at the floorplan, 46.1% routed)
   * - DB-2
     - After a count close of half 0 and a receive disable about 100 cycles
       into its drain, the disable closes half 1 and the fill half becomes
       half 0 while it still drains. Every drain cycle reads all four banks of
       the drain half, so a write there would meet a read in one bank. None
       does, only because alignment waits for the fill half to be free.
     - low
     - The specification gives both reasons: after a count close a refill
       takes at least 273 cycles against a 256-cycle drain, and after a close
       by disable alignment waits for the fill half, which the realign
       buffer's assertion that no write lands in a busy half checks.
     - ``make deep-own-checks`` (``deep-busy-half``): the bench's ``close``
       run on the derivative with the assertions on, 4 disable closes during
       a drain and 25 markers held back, passes, and fails on that assertion
       when the wait is removed
   * - DR-29
     - The specification described only the 20-bank organisation: bank map,
       4:1 gather, gate table, SRAM model, IR basis and floorplan all differ
       in the derivative, and its reason why a half is drained before the
       stream returns covered only the count close.
     - medium
     - The specification has a section *Derivative with 256-word banks*, and
       *Realign buffer and FEC framing* gives both reasons.
     - bench run ``test=close`` and ``deep-busy-half`` on the derivative
   * - DR-30
     - The interface description said nothing of the derivative. It has rev 3's
       function on rev 1's pins, so software for rev 1 that writes ``0xF`` to
       ``CONTROL`` gets inverted Q on the derivative.
     - medium
     - The interface description states the derivative's ports, budgets and
       function, and that ``CONTROL`` bits 2 and 3 must stay zero for rev 1's
       behaviour.
     - bench runs ``test=registers``, ``test=rx_invert``, ``test=tx_invert``
       and ``test=invert_apply`` on the derivative
   * - DR-31
     - The project's latency and four-state tests could not run on the
       derivative (four banks a group and 7-bit addresses in the latency
       testbench, only the 128-word model), and the derivative's planted
       latency fault patched release 1.0's RTL.
     - medium
     - The tests take the macro, its model and the address width from the
       design. The derivative's fault puts two stages into its own realign
       buffer.
     - ``make deep-own-checks`` (latency 9 cycles, the fault reads 11) and
       sign-off's ``faults`` on ``mdm_slice_deep``; the latency test on the
       derivative's routed netlist (9 cycles)
   * - DR-32
     - The model's header said that it was written from the Liberty, which
       states no hold of ``rd_out``, and the header broke the project's style.
     - low
     - The header is removed. The specification states the model's hold, that
       the design never relies on it, and why the kit's behavioural view is
       not used.
     - the reader's run with a stand-in model that drives random read data
   * - DR-33
     - Two new comments in the buffers restated routine assignments.
     - low
     - Replaced by labels.
     - none
   * - DR-34
     - The plan counted 8 x 73 = 584 realign flops removed. With the 8-bit
       address a derivative bank register holds 74 flops, so the realign
       buffer loses 576, and the transmit buffer also loses 16.
     - low
     - The specification states 576 and 16.
     - floorplan step on the derivative (6,520 flops at synthesis)

The plan of the compact outline (*mdm_slice specification*, *Compact outline
of the derivative*) was read against the requirements, the rest of the plan
and the kit's views of the 256-word bank before its layout was built, with
its outline, bank rows, pin sites, port budgets, spare plan and checks worked
through (CO-1 to CO-3). CO-4 comes from the run record of the compact's first
release.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CO-1
     - The first outline, 203.904 x 127.44 um, breaks the requirements'
       starting utilization of 47%: the derivative's 12,900 um2 of cells,
       taps, spares and banks in its 24,573 um2 core start at 52.5%, though
       the crossbar is wire-bound, which is why the requirements fix 47%.
     - high
     - The outline is sized by the 47% rule: 62 steps of the 2.16 um grid
       high, 214.272 x 133.92 um, a core of 209.952 x 129.6 um, 47.3% at the
       floorplan, 6.2% less area than rev 1's. The sign-off goal holds the die
       area at 28,695.3 um2.
     - the floorplan step and the floorplan check on the compact's placed
       layout (``make compact-ci-flow``); the die area goal in its sign-off
   * - CO-2
     - The spare plan named only the clusters in bank channels and edge
       strips. Those alone leave lane registers about 42 um from the core's
       west and north edges more than 25 um from any cluster, over about
       2,400 um2 west of the north row.
     - low
     - No fault in the design: the derivative's plan also has the cluster
       grid over the standard-cell rows, 18 um apart, and the specification
       names it. The grid is centred in the compact's core height (offset
       10.8 um), which puts a column beside the north row's west halo.
     - the spare reach check on the compact's stitched and routed layouts,
       in CI (``make compact-ci-flow``) and in ``make compact-layout-checks``
   * - CO-3
     - The plan gave a row step of 47.52 um and a band of 34.8 um between the
       rows, which do not add up in the core (2 x 47.52 + 34.8 = 129.84 um,
       against 123.12 um in the first outline). The step is the least distance
       of two stacked rows, and the band was measured another way.
     - low
     - The specification states the row rule (the south row 1.08 um above the
       grid at the core's foot, the north row on the grid as high as its halo
       allows) and derives the band for the new core: 41.32 um between the
       halos, the north banks at y = 88.56 um.
     - the floorplan check's rows and M4 tracks on the compact's banks
       (``make compact-floorplan-bad`` also shows it failing a bank in a
       third row)
   * - CO-4
     - In release 1.5 the compact's ``clk`` insertion delay was 362.8 ps at SS,
       52 ps more than the derivative's in a smaller die: the tree builder
       gave it 705 buffers against 531, with 380 of its 484 register leaves
       ``BUFx4`` and two more branch levels above them. A chip of 32 slices
       pays that delay in its own tree and the buffers in clock power.
     - medium
     - The compact's tree branches are ``BUFx8`` and ``BUFx12`` only, its
       leaves sized by load from ``BUFx4`` up, up to 32 sinks a leaf
       (``flow/settings_compact.tcl``), released again as 1.6.
     - ``make compact-clock-tree`` and ``make compact-clock-tree-clocked``
       (levels, leaves and arrivals of the tree), the seven trials
       ``make compact-trial-NAME-groute``, and the compact's whole sign-off
       in the release run of release 1.6 (``runs/compact_layout.rst``);
       ``make compact-clock-targets`` on every build
   * - CO-5
     - With the transmit repair's netlist two bank buffers tap the transmit
       gate's branch, on drivers sized for a few fF, and the balancing round
       run with the banks on the tree retards the whole register tree to that
       branch: 343.8 ps at SS against the 320 ps target, and a bank clocked
       2.7 ps after the earliest register at FF.
     - medium
     - The register tree is balanced before the bank buffers join it, and
       each tapped net's driver is sized up until its other loads are back
       within 2 ps (*Compact outline of the derivative*, *Power grid and
       clock tree*): 303.5 ps at SS, every bank ahead of every register at
       each corner.
     - ``make compact-clock-targets`` (fails on the earlier layout's
       tables, ``runs/compact_clock_repair.rst``) and ``make
       clock-tree-targets-bad`` in CI
   * - CR2-1
     - The plan of per-polarization weights joined each new ``clk`` flop to
       the nearest leaf of its gate's tree with fewer than 32 sinks. The 88
       Y constants of the receive control then fill two ``BUFx4`` leaves
       that hold 8 and 7 sinks, which moves their base registers by +16.9 to
       +18.7 ps at SS, and 148 base registers in all move by more than 5 ps
       at SS. The fallback hung a new leaf on the receive weight gate's
       ``ICGx1`` output, which moves the 16 base weight registers by +40.8 ps.
     - high
     - The Y registers are placed beside their X siblings. Each group of new
       flops gets a leaf buffer of its own with the master of the nearest
       leaf, driven from the branch net under its gate and never from a gate
       output. Every gate of new flops gets a twin on the same enable and
       test enable, clocked from a small buffer beside the base gate's own,
       so no base leaf or gate output takes a new load (*Per-polarization
       weights (compact layout revision 2)*, *Floorplan and clocks*), and
       the ECO's global routes leave the clock layers a tenth of their
       tracks. On the compact's layout every bank stays within 2.4 ps and
       every register within 4.4 ps at FF, but 272 base registers move by 5
       to 7.0 ps at SS, where the revision's new wires cross base clock
       trunks and the branches that feed the twins' buffers are routed anew;
       this stays open (``signoff/pending``).
     - ``make compact-rev2-clock-arrival`` (every base register and bank
       within 5 ps of the compact at SS and FF) and the revision's
       ``[frozen]`` clock tree check in ``signoff/mdm_slice_compact_rev2.toml``
   * - CR2-2
     - The constant paths that start at the receive control's constant
       registers (``beat_k64_6[5]`` to ``g_lane[3].llr[12]``, +39.4 ps in
       release 1.6) lose 24.9 ps to the loaded leaves of CR2-1, so setup at
       SS falls below the revision's +25 ps target.
     - high
     - The clock arrangement of CR2-1, and the odd lanes' sources as copies
       of the X sources' multiplexers, buffers and adders with the base's
       sizes. Setup at SS is +37.7 ps.
     - the revision's whole sign-off (setup at SS) and its ECO rounds in
       ``runs/compact_rev2_eco.rst``
   * - CR2-3
     - Software of release 1.6 that writes all ones to ``CONTROL`` and
       ``WEIGHTS`` reads back 0x1f and 0xffffffff on the revision against 0xf
       and 0xffff, and a 1 left in ``CONTROL`` bit 4 turns the split on at its
       next ``APPLY``.
     - medium
     - The interface states that software of release 1.6 must write 0 to
       ``CONTROL`` bit 4 and that bits 31:16 of ``WEIGHTS`` and bit 4 of
       ``CONTROL`` read back as written. The revision's register test expects
       the new readback.
     - bench runs ``test=registers`` and ``test=split_registers`` on the
       revision's RTL
   * - CR2-4
     - The reference model held one weight pair and every bench run kept
       ``split_weights`` at 0, so a patch that left an odd lane on the X
       weights or swapped the two sets passed every test.
     - medium
     - The model gives odd lanes the Y set when ``split_weights`` is 1, and
       the bench adds runs of both formats and a mixed pattern at 1, changes
       between markers, applies during the reload and while pending, and the
       readback.
     - bench runs ``test=split_ignored``, ``test=split_weights``,
       ``test=split_marker``, ``test=split_apply`` and
       ``test=split_registers``, and the mutants on the changed RTL
   * - CR2-5
     - The arrival limit named only ``clk``. The 34 new ``pclk`` flops move
       base ``pclk`` registers by up to 3.1 ps at SS, within 5 ps but
       unchecked.
     - low
     - The new ``pclk`` flops get leaf buffers of their own as the ``clk``
       ones, and the arrival check covers every register and bank clock pin
       of both clocks.
     - ``make compact-rev2-clock-arrival``
   * - CR2-6
     - The interface's register table, the gate table and the crossing list
       of the revision's configuration lacked the new fields.
     - low
     - The interface and the specification list the new fields and
       registers, and the revision's configuration lists the applied
       ``split_weights``, ``w16_y`` and ``w64_y`` as qualified crossings.
     - sign-off's crossing check of the revision
   * - CR2-7
     - The new flops lengthen the chains (chain 15 from 603 to 637 flops) but
       the scan shift test compares with the base stitch's record of chain
       lengths, and the ECO wrote none.
     - low
     - The ECO's scan stage writes its own record of every chain, and the
       shift test of the routed netlist reads it.
     - ``make compact-rev2-checks`` (scan shift through the 16 chains of the
       routed netlist)
   * - CR2-8
     - The plan quoted release 1.5's measured 21.355 mW as the logic power
       limit, while the locked limit is 25.7 mW, and its own power target had
       no pass mark.
     - low
     - The specification quotes the 25.7 mW limit and sets the revision's own
       target at 21.6 mW of logic power with ``split_weights`` at 0 and at 1.
     - the revision's whole sign-off (power goal) and the power run with
       ``split_weights`` 1 in ``runs/compact_rev2_eco.rst``
   * - CR2-9
     - The patch counted a scan input on an X source tree as a load of its
       lane, so a buffer that fed the next flop of a chain and odd lanes moved
       onto the Y tree with the chain. On the compact's mended layout this
       broke chains 2 and 5 (663 scan flops on no chain).
     - high
     - A scan input counts as a load of the even side: such a cell is copied
       and the chain keeps its base net (*Per-polarization weights (compact
       layout revision 2)*, *Registers*).
     - the floorplan check's chain check and the scan shift test in ``make
       compact-rev2-checks`` (``runs/compact_clock_repair.rst``)
