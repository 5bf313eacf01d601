Run record11: SRAM power counted once
=====================================

The locked SRAM power entries of release 1.0 gave the specification's full figures (2.5 and 4 mW), and the sign-off power check adds an entry to each SRAM's own Liberty power (3.0 mW per macro at 941 ps). The six SRAMs were therefore counted twice, 18.0 mW from Liberty and 21.0 mW on top, and the block read 50.2 mW. The locked limits now add 1.0 mW to each 256x128 SRAM, which makes it the specification's 4 mW, and nothing to each 256x64 SRAM, which stays at its Liberty's 3.0 mW (the check takes only additions above zero). The six SRAMs count 22.0 mW against the specification's 21.0 mW, so power and IR drop are conservative by 1.0 mW.

``signoff run signoff/jewelry_cfm.toml --record`` ran on the unchanged release 1.0 databases of run ``full7`` (``6_final.odb`` SHA-256 ``615b82529883cacb``), in the working tree of ``a2bd26d`` with the new limits copied. Its lines:

.. code-block:: text

   PASS  power        3 of 3 items passed, 401 s
   PASS  ir           2 of 2 items passed, 579 s
   SIGNOFF PASS jewelry_cfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full7``
     - ``record11``
   * - six SRAMs
     - 39.04 mW
     - 22.04 mW
   * - standard cells (clock 2.75, flip-flops 2.91, logic 5.50, leakage included)
     - 11.16 mW
     - 11.16 mW
   * - total at TT on the workload
     - 50.21 mW
     - 33.21 mW
   * - IR drop, VDD
     - 1.11% (7.77 mV)
     - 0.88% (6.13 mV)
   * - IR drop, VSS
     - 0.89% (6.22 mV)
     - 0.82% (5.71 mV)

Every other figure is that of ``full7`` (setup +5.2 ps at SS, hold +1.9 ps at FF, mutants 29 of 30). The record changed only ``power_mw`` in ``runs/signoff.csv``. Nothing was rebuilt, and the own checks, the bench monitor and the view check were not run again, since the layout is the same.
