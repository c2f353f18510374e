Second whole sign-off
=====================

The whole sign-off was run again through ``make signoff SIGNOFF_FLAGS=--record``
on the layout of commit 475f86d, which differs from the first run only by the
sign-off configuration: the ``[[allow]]`` entry for ``paddr[1:0]``, the
``[[crossing]]`` entries, the ``[[fault]]`` entry of the latency test and the
power window of the workload. The routed DEF was the same. It ended::

  SIGNOFF PASS mdm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own scripts passed in the same run: SLVT share 9.0%, port
registers within 10.9 ps of their mean at SS, the latency test (worst 9
cycles) and its planted fault, the four-state reset test, the model check and
the scan shift simulation on the routed netlist (16 of 16 chains), with its bad
case failing 4 chains as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - verdict
     - FAIL (structure, crossings)
     - PASS
   * - setup slack, SS
     - +32.7 ps
     - +32.7 ps
   * - hold slack, FF
     - +8.9 ps
     - +8.9 ps
   * - mutants caught, all / control
     - 96.7% / not recorded
     - 96.7% / 100%
   * - static IR drop
     - 1.51%
     - 1.51%
   * - power on the workload, TT
     - 142.1 mW
     - 148.5 mW

The only change in the power settings is the window: the second run took the
workload's steady phase (``steady_from_ns`` to ``steady_to_ns``), the first the
whole run with its start-up, which is the likely cause of the higher figure. The survivor among the mutants inverts bit 0 of a comparison with 7 in
``demap_lane``, which changes no output because 2k and 2k+1 lie on the same
side of 7.5. It is listed, not mended.

The same ``make signoff`` was then run in a fresh clone of commit 44c2551,
whose build folder held only the stages of a CI run. It rebuilt a
routed DEF and a GDS equal byte for byte to those above, all own scripts
passed, and the whole sign-off ended SIGNOFF PASS with the ``record`` check
holding every figure within 2% of ``runs/signoff.csv`` (30 passed, 15 min 53 s
for the whole target).
