Jewelry-CFM integration notes
=============================

Jewelry-CFM is delivered as one hard macro for each beamformer cluster. Its two wide streams meet the beamformer and the Doppler estimator on the north edge, and the clock, reset and scan pins enter on the south edge. Both neighbors abut the macro, so the streams run pin to pin without repeaters outside it.

Pin order
---------

The pin-order file ``constraints/pin_order.txt`` gives every pin with its edge, west to east along each edge. The north edge carries ``in_valid``, ``in_ready`` and ``in_data[0]`` to ``in_data[63]`` over the west third, then ``out_valid``, ``out_ready`` and ``out_data[0]`` to ``out_data[143]`` over the middle and east. The beamformer and the estimator place their ports in the same order, bit for bit. The order is frozen with the RTL and does not move afterward. Pin positions along the edge follow the logic that each stream feeds and may move with the outline, but never out of this order.

.. literalinclude:: ../constraints/pin_order.txt

Timing at the boundary
----------------------

Budgets count from the mean clock arrival at the macro's registers. The macro's views carry the resulting arcs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the macro
     - Reason
   * - ``in_valid``, ``in_data``, ``in_ready``
     - 376 ps of the 941 ps period
     - the specification's beamformer budget
   * - ``out_valid``, ``out_data``, ``out_ready``
     - 424 ps
     - the specification's estimator budget
   * - ``rst_n``
     - 150 ps
     - the reset controller's flip-flop sits beside the south edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 25% of the period in either mode
     - scan is driven by the chip's test controller at 100 MHz

Every input is driven by a cell no stronger than ``BUFx4_ASAP7_75t_L``, and every output drives 3 fF. ``in_ready`` and ``out_valid`` depend combinationally on ``rst_n``, so the reset tree of the chip must deliver ``rst_n`` within its budget.

Reset and test
--------------

``rst_n`` is synchronous and must be held low for at least 4 clock edges. The first beat can be accepted at the third edge after ``rst_n`` is first sampled high. ``scan_en`` is held low in functional operation. The 8 scan chains run from ``scan_in`` to ``scan_out`` on the south edge, and ``scan_out`` is low while ``scan_en`` is low. The engine must be reset after a shift.

Power
-----

The supplies ``VDD`` and ``VSS`` are the macro's M9 straps, which the chip grid meets from above. Static IR-drop analysis uses 2.5 mW for each 256x64 SRAM and 4 mW for each 256x128 SRAM at full rate, 18.0 mW for the six macros together. These are the specification's figures, because the kit SRAMs have typical-only views without power tables that can be trusted, and any figure that rests on them is an estimate.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty models at the slow (SS) and fast (FF) corners, the routed netlist, the SPEF and the SDC of each mode into ``build/jewelry_cfm/views/``. The Liberty models are written one corner per session, from constraints without a driving cell, so that the fast model keeps fast clock-to-output arcs.
