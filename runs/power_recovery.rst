Power recovery of the logic
===========================

Release 1.0 takes 28.58 mW in its logic on the bench's workload at TT and
1.06 GHz (sign-off's ``power_mw`` less ``macro_power_mw``, the SRAMs aside).
The goal of release 1.1 is 25.7 mW. The basis is unchanged: the same workload
and window, TT, the signed-off period, the same ``[power]`` settings, and every
SRAM counted at no less than 3 mW for IR.

Every figure below comes from sign-off's power check (``--only power,goals``)
on a routed layout, and the breakdowns from ``scripts/power_breakdown.py`` on
that check's instance table and the layout's DEF. The breakdown places each
logic cell in the unit of the first register that its output reaches, and each
register and clock tree cell on the branch of the gate above it.

Where release 1.0 spends
------------------------

The release 1.0 layout (sign-off of commit 6d79ef7), by cell class:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - internal mW
     - switching mW
     - total mW
     - share of logic
   * - registers
     - 7,099
     - 10.43
     - 1.76
     - 12.19
     - 42.6%
   * - logic gates
     - 24,000
     - 3.63
     - 3.10
     - 6.76
     - 23.6%
   * - clock tree buffers
     - 545
     - 1.52
     - 2.85
     - 4.36
     - 15.3%
   * - other buffers and inverters
     - 8,245
     - 0.29
     - 1.86
     - 2.16
     - 7.5%
   * - repair buffers
     - 3,429
     - 0.23
     - 1.69
     - 1.92
     - 6.7%
   * - port buffers
     - 679
     - 0.13
     - 0.49
     - 0.62
     - 2.2%
   * - hold buffers
     - 1,903
     - 0.44
     - 0.12
     - 0.57
     - 2.0%
   * - clock gates
     - 4
     - 0.00
     - 0.00
     - 0.01
     - 0.0%

By unit, clock tree aside:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - registers mW
     - other cells mW
     - total mW
   * - demapper lanes (10)
     - 2,150
     - 4.23
     - 6.18
     - 10.40
   * - realign buffer
     - 1,496
     - 2.18
     - 1.69
     - 3.88
   * - window and compaction
     - 660
     - 1.67
     - 1.00
     - 2.67
   * - transmit unpack
     - 688
     - 1.50
     - 0.98
     - 2.48
   * - receive control
     - 550
     - 1.04
     - 0.30
     - 1.34
   * - transmit banks
     - 393
     - 0.61
     - 0.61
     - 1.22
   * - sample capture
     - 162
     - 0.37
     - 0.46
     - 0.83
   * - cells that reach only outputs
     - 0
     - 0.00
     - 0.80
     - 0.80
   * - configuration crossing
     - 448
     - 0.53
     - 0.00
     - 0.53
   * - APB registers
     - 548
     - 0.07
     - 0.00
     - 0.07

By clock branch:

.. list-table::
   :header-rows: 1

   * - branch
     - tree cells
     - tree mW
     - registers
     - registers mW
   * - ``clk``, ungated (and 16 SRAMs)
     - 295
     - 2.29
     - 3,275
     - 5.78
   * - transmit gate (and 4 SRAMs)
     - 81
     - 0.72
     - 1,081
     - 2.11
   * - three lane gates
     - 124
     - 1.32
     - 2,150
     - 4.23
   * - ``pclk``
     - 49
     - 0.04
     - 593
     - 0.07

The register groups that cost most are these.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - mW
     - uW each
   * - realign bank write data
     - 1,024
     - 1.38
     - 1.35
   * - window words
     - 320
     - 0.77
     - 2.40
   * - packed LLR pairs
     - 240
     - 0.70
     - 2.91
   * - transmit sequencer pattern
     - 256
     - 0.62
     - 2.41
   * - receive sequencer pattern
     - 256
     - 0.56
     - 2.20
   * - lane LLRs
     - 240
     - 0.54
     - 2.26
   * - LLR output
     - 256
     - 0.49
     - 1.90
   * - transmit queue
     - 256
     - 0.35
     - 1.37
   * - shadow pattern
     - 256
     - 0.33
     - 1.28

Causes
------

A register on the running clock costs 1.28 uW at TT even when it never
toggles, almost all of it internal power at its clock pin, and its share of the
clock tree comes on top. 3,275 registers sit on the ungated branch of ``clk``.
Of these, the realign banks' write data and addresses (1,136), the transmit
queue (256), the shadow configuration and its constants (360) and the receive
path's adopted weights and constants (104) load only in some cycles and hold in
the rest. Their load enables were feedback multiplexers in front of each flop.

The two sequencers rotate a 256-bit copy of the pattern by 10 bits at every
step, so half of their 512 flops toggle in each cycle (2.2 to 2.4 uW each),
while the pattern itself changes only at a restart or a wrap.

Each lane computes the 16QAM and the 64QAM trees for every symbol and selects
one at the end. On the workload's random pattern half of that tree logic works
for an LLR that is thrown away.

Repair, port and hold buffers take 3.1 mW together, and the clock tree 4.4 mW.

Fixes
-----

Each attempt was built from synthesis to a routed layout with the flow and
measured by sign-off's power check. The figures of each table compare the
attempt with the one before. The flow's timing figures are its own estimates
after global-route repair at SS (setup) and at the worse of SS and FF (hold).

Attempt 1: gates on the register groups that hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group that holds got a clock gate enabled exactly in its load cycles: a
write-data gate and an address gate for each of the 16 realign banks, an
address gate for each transmit bank and each transmit queue entry, and gates
for the shadow load, the shadow constants and the receive path's adopted
weights and constants. 44 gates, each with its test enable on ``scan_en``.
The feedback multiplexers went with them (39,663 to 37,097 synthesized cells).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - attempt 1
   * - logic power
     - 28.58 mW
     - 25.86 mW
   * - registers
     - 12.19 mW
     - 10.67 mW
   * - clock tree
     - 4.36 mW
     - 3.67 mW
   * - hold buffers
     - 1,903, 0.57 mW
     - 4,248, 0.84 mW
   * - placed cells
     - 45,904
     - 45,314

The realign SRAMs had lost their early clock. Their clock buffers are fed two
stages above the nearest register leaf, and the walk that finds that leaf
stopped at the new gates, so each SRAM was clocked from the net that feeds its
bank's gates, only about 11 ps ahead of its write data at FF against 21 ps
before. Hold repair put 2,169 buffers in front of the banks' data and address
pins.

Attempt 2: SRAM clock source across the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree script now walks through clock gates when it looks for the
register nearest to each SRAM, counts a gate as a stage when it climbs from
that register, and climbs three stages, never stopping below a gate (the
SRAMs must not stop with their registers). Hold buffers fell from 4,248 to
2,721. On the final layout 22 hold buffers stand in front of SRAM pins, and
each realign SRAM is clocked 13.9 ps at least (27.9 ps on average) ahead of its
address registers at FF. The logic power rose by 0.27 mW all the same, because synthesis and repair
of the same RTL gave 0.27 mW more in logic gates after the change of the tree.
This is the spread between two layouts of the same RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 1
     - attempt 2
   * - logic power
     - 25.86 mW
     - 26.13 mW
   * - hold buffers
     - 4,248, 0.84 mW
     - 2,721, 0.74 mW
   * - logic gates
     - 6.45 mW
     - 6.72 mW
   * - placed cells
     - 45,314
     - 43,849
   * - setup, hold after global route (flow)
     - +21.8, +9.3 ps
     - +24.6, +10.9 ps

A third flow change was tried on the same RTL and dropped: a power recovery
pass of the router's repair after setup repair at global route changed no cell
(0 resized, 0 removed), so it saves nothing on this netlist.

Attempt 3: sequencer pattern read through an index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sequencer keeps its pattern copy still and reads the next step's slots at
a 7-bit slot position, from two adjacent 8-slot words and then within them. The
copy loads only at reset, a restart or a due wrap, behind a gate of its own.
Offsets and format of every candidate step are still computed from registers
and selected late by the step, so the transmit read-pointer loop did not get
longer. A unit test compares the sequencer with the rotating one of release 1.0
in every cycle (``tests/run_sequencer.sh``).

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 2
     - attempt 3
   * - logic power
     - 26.13 mW
     - 24.12 mW
   * - transmit unpack
     - 2.50 mW
     - 1.71 mW
   * - receive control
     - 1.18 mW
     - 0.54 mW
   * - registers
     - 10.68 mW
     - 9.48 mW
   * - placed cells
     - 43,849
     - 43,116
   * - setup, hold after global route (flow)
     - +24.6, +10.9 ps
     - +23.1, +10.0 ps

Attempt 4: one format a lane from the magnitudes on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the magnitude stage on, each lane loads only its symbol's format, through
two gates a lane enabled by the format and its complement. The other format's
magnitudes hold, so its tree of subtractors, comparators and saturation does
not switch. The format register already selected the lane's LLR at the end,
so the output does not change.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 3
     - attempt 4
   * - logic power
     - 24.12 mW
     - 22.12 mW
   * - demapper lanes
     - 10.14 mW
     - 8.18 mW
   * - hold buffers
     - 2,626, 0.55 mW
     - 3,840, 0.75 mW
   * - placed cells
     - 43,116
     - 44,047
   * - setup, hold after global route (flow)
     - +23.1, +10.0 ps
     - +21.8, +10.9 ps

The new hold buffers sit on paths into the pattern copies (from the shadow
pattern, which is clocked earlier) and on scan paths between flops of
different gated branches. The first kind never switch in service. Those on
scan paths switch with the flop ahead of them, and cost about 0.2 mW.

Closing the layout
------------------

Attempt 4 went through a whole sign-off of both revisions, which found three
faults. None of them came from the power changes' function.

- The floorplan check traced chain 2 only to its 327th flop: repair had put a
  ``CKINVDCx20`` on the scan path, and the trace knew inverters only by the
  names ``INV`` and ``HB``. The check now follows ``CKINV`` cells too. The
  scan shift simulation had passed all 16 chains on the same netlist.
- Sign-off's electrical check found 15 scan enable pins of one realign bank at
  0.339 ns against 0.32 ns at SS. Both modes hold ``scan_en`` constant, and
  the router's timing then gives the constant nets a 17 ps slew, so repair
  never buffered that tree for its 340 ps. Design repair now lifts the case on
  ``scan_en`` and reads the constraints again after it. A 10% slew margin
  tried first passed one layout by chance and failed the next, because it
  never reached these nets; it was dropped.
- Rev 2 failed setup on 46 sample inputs, by 9.9 ps at worst (rx_data[72],
  613 ps budget). Release 1.0 had left +8.9 ps there, and the gated layout
  put its sample registers 20 ps ahead of the mean arrival. The rev 2 ECO
  keeps every rev 1 cell, so rev 1 must already meet rev 2's budgets: repair
  now times the rev 2 functional constraints, which differ from rev 1's in the
  sample and LLR budgets only. Sign-off of rev 1 keeps rev 1's constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 4
     - with the slew margin
     - final
   * - logic power
     - 22.12 mW
     - 21.78 mW
     - 21.78 mW
   * - setup at SS, rev 1
     - +21.6 ps
     - +32.3 ps
     - +27.4 ps (``enc_valid``)
   * - sample inputs at SS, rev 1 / rev 2
     - not read
     - +58.3 / -9.9 ps
     - +96.2 / +30.7 ps
   * - hold at FF
     - +11.5 ps
     - +6.8 ps
     - +7.1 ps
   * - scan enable slew at SS (limit 0.32 ns)
     - 0.339 ns
     - within
     - within
   * - placed cells
     - 44,047
     - 43,200
     - 44,153

Result
------

Figures of the whole sign-off of each release (release 1.0 from its release
run at 6d79ef7, release 1.1 from the run recorded in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - logic power (goal at most 25.7 mW)
     - 28.58 mW
     - 21.78 mW
   * - total power, SRAMs included (estimate)
     - 88.90 mW
     - 82.09 mW
   * - registers / clock tree / logic gates
     - 12.19 / 4.36 / 6.76 mW
     - 8.70 / 3.35 / 5.26 mW
   * - repair / other / port / hold buffers
     - 1.92 / 2.16 / 0.62 / 0.57 mW
     - 1.24 / 1.88 / 0.60 / 0.67 mW
   * - clock gates
     - 4
     - 70
   * - placed cells
     - 45,904
     - 44,153

The SRAMs take 59.9 mW in both on the typical-only model. That figure is an
estimate and is no part of the goal.

Not done
--------

The window, the packed pairs, the lane LLRs, the LLR output and the sample
registers toggle with the data in most cycles, so a gate saves little there.
The first product stage of a lane still forms both formats, because the
format of the symbol is known only one cycle later. Scan stitching by location
ignores the gated branches, which costs the hold buffers above.
