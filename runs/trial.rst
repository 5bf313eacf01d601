Trial synthesis and placement
=============================

The first full-size runs took the RTL through synthesis, floorplan and placement at the slow corner to count cells and set the register-file depth. The flow scripts were still changing between these runs, so only the cell counts and the two diagnosed misses carry forward.

Cell count and depth
--------------------

.. list-table::
   :header-rows: 1

   * - LAG_ENTRIES
     - Cells after synthesis
     - Flip-flops
     - Clock gates
     - Standard cells placed
   * - 16
     - 43,180
     - 5,898
     - 30
     - 42,181
   * - 20
     - 46,319
     - 6,492
     - 34
     - 45,040

20 entries come nearest 50,000 placed cells, so LAG_ENTRIES was set to 20. The bench, coverage and mutants pass at both depths.

Reset crossing (trial16)
------------------------

The worst path ran from ``rst_n`` through the port gate to ``out_valid``::

    200.0  200.0 v input external delay
    248.6 v input4155/Y (BUFx2_ASAP7_75t_L)
    379.5 ^ _40195_/Y (INVx1_ASAP7_75t_R)
    529.8 v out_valid (out)
    -40.8   slack (VIOLATED)

The input inverter drove both port gates and the reset pipeline with a 180 ps slew. The place stage now runs setup repair after electrical repair, and the ``rst_n`` budget was set to 150 ps (the reset controller's flip-flop sits beside the south edge), which leaves 339 ps for the crossing from the south pin to the north gates.

Unbuffered scan enable (trial20)
--------------------------------

A 10.6 ns slew on an AOI21 in front of a compound SRAM chip enable gave -626.7 ps. ``scan_en`` was held at 0 by case analysis in the constraints that the flow read, so ``repair_design`` never buffered its 6,527 loads, and the estimated slew reached tens of nanoseconds. The flow now reads its own constraint file in which ``scan_en`` is free, while the functional and shift files still hold it at 0 and 1 for sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - ``trial20``
     - -626.7
     - -755.2
   * - ``place1``
     - +35.7
     - 0
