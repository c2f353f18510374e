SRAM clock pins
===============

The tree builder would put the 20 SRAM clock pins on a macro tree of their
own, so the clock tree step takes them off the clock nets while it builds
the register tree. Each SRAM then gets a clock buffer of its own beside its
clock pin, fed from a net of the register tree. The net is found by walking
up from the leaf net of the registers nearest the pin, a set number of
levels. The tree was built with a 25 ps skew limit, leaf clusters of 24
sinks within 30 um, and LVT buffers.

Four ways of hanging the SRAMs were compared on the same placement, with
setup and hold repaired at SS and FF after the tree. Arrivals are the
midpoint of early and late at the clock pin, from placement estimates. Hold
buffers are those that hold repair put in front of SRAM inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - leaf parent, no buffer
     - 2 levels, BUFx4
     - 3 levels, BUFx8
     - 2 levels, BUFx12
   * - SRAM clock at FF, against the write register
     - 27 ps later, at SS
     - 9 ps later
     - 27 to 44 ps earlier
     - 15 to 26 ps earlier
   * - SRAM input hold slack at FF
     - not measured
     - +7.5 ps
     - +27.2 ps
     - +14.1 ps
   * - hold buffers before SRAM inputs
     - not counted
     - 6
     - 0
     - 15
   * - hold buffers in all
     - 1,357
     - 930
     - 226
     - 724
   * - port registers off the mean, SS
     - not measured
     - 24.0 ps
     - 39.3 ps
     - 10.7 ps
   * - port registers off the mean, FF
     - not measured
     - 9.2 ps
     - 19.3 ps
     - 6.2 ps

Hung straight on the net above the leaf buffer, an SRAM loaded a BUFx4 of
the tree with its pin and wire, and was clocked 27 ps after its write
register at SS (``clkbuf_4_13__f_clk`` took 119 ps). A buffer of its own
keeps that load off the tree. Three levels up gave the most hold margin,
but the SRAM buffers' input wires on the upper nets slowed the east
branches, and the ``llr_data`` registers came 39 ps after the mean at SS,
over the 30 ps that the port budgets allow. Rebalancing the standing tree
(``repair_clock_tree``) changed no clock cell there. Two levels up with a BUFx12 keeps the port registers
within 11 ps of the mean and clocks each SRAM 15 to 26 ps ahead of its
write registers at FF, which meets its 50 ps hold with 15 buffers in front
of 1,460 SRAM inputs. That is the setting of the flow
(``macro_clock_levels`` 2, ``macro_clock_buffer`` BUFx12).

The SRAM figures rest on its typical-only Liberty and are estimates. The
comparison was made on placement estimates only.
