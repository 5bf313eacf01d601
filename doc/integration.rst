Jewelry-CFM integration notes
=============================

Jewelry-CFM is delivered as one hard macro for each beamformer cluster. Its two wide streams meet the beamformer and the Doppler estimator on the north edge, and the clock, reset and scan pins enter on the south edge. Both neighbors abut the macro, so the streams run pin to pin without repeaters outside it.

Release 2.1 is one database, signed off at two speed grades: 1.125 GHz (888 ps) and 1.0625 GHz (941 ps). It keeps the outline, pins, pin order, SRAMs and power grid of the earlier releases and is built afresh from its own RTL, so its clock tree, cells and wires are its own. Every figure below is of the release 2.1 database (run ``rev3``) unless it names an earlier release. The hand-off views hold the functional constraints of each grade (``jewelry_cfm_func.sdc`` at 888 ps, ``jewelry_cfm_func_941.sdc`` at 941 ps); the Liberty views are written at 888 ps.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (LEF ``SIZE``)
     - 217.566 x 122.580 um, origin at the lower left corner
   * - core
     - 2.160 to 215.406 um in x, 2.160 to 120.420 um in y
   * - signal pins
     - M5, 0.024 x 0.240 um, on M5 tracks, at the north and south die edges
   * - supply pins
     - ``VDD`` and ``VSS``, 1.6 um vertical straps on M9 from y = 2.151 to 120.429 um
   * - routing inside the macro
     - signals on M2 to M7, the supply mesh on M1, M2 and M5 to M9

The outline is frozen with the RTL and does not move with later netlists. The LEF abstract has obstructions on M1 to M9 from x = 2.16 to 215.406 um over the full height, so the chip routes no signal over the macro and meets it only at its pins.

Pin order
---------

The pin-order file ``constraints/pin_order.txt`` gives every pin with its edge, west to east along each edge. The north edge carries ``in_valid``, ``in_ready`` and ``in_data[0]`` to ``in_data[63]`` over the west third, then ``out_valid``, ``out_ready`` and ``out_data[0]`` to ``out_data[143]`` over the middle and east. The beamformer and the estimator place their ports in the same order, bit for bit. The order is frozen with the RTL and does not move afterward. Pin positions along the edge follow the logic that each stream feeds, and they are fixed with the outline.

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
     - 376 ps at either grade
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

Clock insertion delay
---------------------

The chip's clock tree must balance the macro's ``clk`` pin against its own registers with the following insertion delays, from ``clk`` to the clock pins inside the macro. They are measured on the routed tree with extracted parasitics, without derates, by the project's clock check on run ``rev3``.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (0.63 V, 100 C)
     - FF (0.77 V, 0 C)
   * - 6,810 flip-flops, minimum to maximum
     - 243.2 to 277.5 ps
     - 148.3 to 187.8 ps
   * - flip-flops, mean
     - 262.0 ps
     - 163.5 ps
   * - port registers, mean (the reference of the port budgets)
     - 252.6 ps
     - 158.3 ps
   * - ``u_compound_bank0`` SRAM clock pin
     - 265.2 ps
     - 163.7 ps
   * - ``u_compound_bank1`` SRAM clock pin
     - 252.2 ps
     - 157.7 ps
   * - ``u_lag_bank0_pixel0`` SRAM clock pin
     - 265.9 ps
     - 162.3 ps
   * - ``u_lag_bank0_pixel1`` SRAM clock pin
     - 265.2 ps
     - 169.2 ps
   * - ``u_lag_bank1_pixel0`` SRAM clock pin
     - 266.5 ps
     - 163.7 ps
   * - ``u_lag_bank1_pixel1`` SRAM clock pin
     - 267.4 ps
     - 171.3 ps

The port-register mean comes from the sign-off timing of the same run. The Liberty views carry this latency inside their arcs, so a chip timed with them needs no separate latency for the macro.

Reset and test
--------------

``rst_n`` is synchronous and must be held low for at least 4 clock edges. The first beat can be accepted at the third edge after ``rst_n`` is first sampled high. ``scan_en`` is held low in functional operation. The 8 scan chains run from ``scan_in`` to ``scan_out`` on the south edge, and ``scan_out`` is low while ``scan_en`` is low. After a shift, ``rst_n`` must be low for at least four edges at which ``scan_en`` is low.

Power
-----

The chip grid meets the macro's supply straps from above. The M9 straps are the macro's pins, and the M8 straps lie under them inside the macro.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - ``VDD`` centres
     - ``VSS`` centres
   * - M9
     - vertical
     - 1.6 um
     - x = 10.76 um and every 21.6 um to 205.16 um (10 straps)
     - x = 7.16 um and every 21.6 um to 201.56 um (10 straps)
   * - M8
     - horizontal
     - 1.6 um
     - y = 10.76 um and every 21.6 um to 118.76 um (6 straps)
     - y = 7.16 um and every 21.6 um to 115.16 um (6 straps)

The specification gives 2.5 mW for each 256x64 SRAM and 4 mW for each 256x128 SRAM at full rate at 1.0625 GHz, 21.0 mW for the two compound banks and four lag banks together. At 1.125 GHz the same figures scaled with the clock are 2.65 mW and 4.24 mW, 22.3 mW together, as the locked limits of that grade state. These are the figures to use for the macro's SRAMs in chip-level power and IR analysis, at the grade that the chip runs.

The block's power on the workload at TT is 36.2 mW at 1.125 GHz and 34.0 mW at 1.0625 GHz (sign-off runs of run ``rev3`` in the two configurations, estimates). The sign-off power analysis takes each SRAM's power from its Liberty view (internal power of the clock pin and leakage, 3.0 mW for every macro at 1.0625 GHz and 3.18 mW at 1.125 GHz) and adds the per-instance figure of the locked limits of the grade to it: at 1.0625 GHz 1.0 mW for each 256x128 SRAM, which brings it to the specification's 4 mW, and at 1.125 GHz 1.1 mW, which brings it to 4.28 mW against the 4.24 mW above. It adds nothing to a 256x64 SRAM, since the analysis accepts only additions above zero, so each stays at its Liberty view's figure, 0.5 mW above the specification's 2.5 mW at 1.0625 GHz and 0.53 mW above 2.65 mW at 1.125 GHz. The six SRAMs therefore count 22.0 mW against 21.0 mW at 1.0625 GHz and 23.5 mW against 22.3 mW at 1.125 GHz, and the block's figures and its IR drop are conservative by that difference. Releases before 1.1 counted the SRAMs twice (50.2 mW in run ``full7``).

.. list-table::
   :header-rows: 1

   * - Part
     - 1.125 GHz (888 ps)
     - 1.0625 GHz (941 ps)
   * - clock network
     - 3.33 mW
     - 3.14 mW
   * - flip-flops
     - 3.33 mW
     - 3.14 mW
   * - combinational logic
     - 6.04 mW
     - 5.71 mW
   * - six SRAMs (Liberty views, 256x128 raised by the locked addition)
     - 23.48 mW
     - 22.05 mW
   * - total as signed off, at TT on the workload
     - 36.17 mW
     - 34.03 mW

The static IR drop of the block, fed at the macro's M9 pins as ideal sources, is 0.91% of the supply on ``VDD`` (6.40 mV, at ``sram_clock_buffer_0`` near (21.7, 44.0) um) and 0.80% on ``VSS`` (5.63 mV) at 1.125 GHz, and 0.86% on ``VDD`` (6.04 mV) and 0.76% on ``VSS`` (5.32 mV) at 1.0625 GHz (run ``rev3``, estimates, at the power above). Of the specification's 3% per rail the block takes at most 0.91%, and leaves the chip grid down to the macro's M9 pins at most 2.09% (14.6 mV at 0.7 V) on ``VDD`` and 2.20% on ``VSS`` at 1.125 GHz, and 2.14% and 2.24% at 1.0625 GHz.

View check
----------

``make check-views`` reads the views back after ``make views``, and ``make signoff`` runs it after the sign-off command. It holds the LEF to the frozen die, to the pin-order file (edge, order and M5 for every signal pin) and to M9 for the supply pins, and requires that the obstructions on M1 to M7 cover the bounding box of the block's wires and vias on each layer. It requires one cell with every port of the netlist and ``clk`` as its clock in each Liberty view, the netlist of the views to equal the one that sign-off read, a ``D_NET`` in the SPEF for every net with two or more connections, and the SPEF to equal, below its header, the parasitics that sign-off read at SS and at FF. The 22 nets with one connection (10 unused inputs, 4 clock nets and 8 SRAM output bits without a load) have none.

It then times the Liberty cell alone in OpenSTA with the functional constraints, one corner a session, and compares the worst setup and hold slack of each port group with flat timing of the routed netlist and the sign-off SPEF at the same corner. The Liberty slacks are moved by the mean clock arrival at the block's registers, which the port budgets count from. Both sides are taken without derates, and a difference of up to 20 ps passes. On the release 2.1 database (run ``rev3``) the views agree with flat timing within 14.0 ps:

.. list-table::
   :header-rows: 1

   * - Port group
     - SS setup, Liberty / flat (ps)
     - SS hold, Liberty / flat (ps)
     - FF setup, Liberty / flat (ps)
     - FF hold, Liberty / flat (ps)
   * - ``in_valid``, ``in_data``
     - 120.2 / 110.4
     - 88.9 / 78.4
     - 306.4 / 298.2
     - 39.2 / 37.4
   * - ``out_ready``
     - 99.8 / 87.8
     - 104.5 / 90.6
     - 256.0 / 247.8
     - 43.0 / 40.5
   * - ``rst_n``
     - 151.8 / 142.0
     - 131.5 / 117.8
     - 414.3 / 405.9
     - 66.5 / 64.2
   * - ``scan_en``, ``scan_in``
     - 382.5 / 372.0
     - 78.9 / 68.4
     - 519.5 / 510.9
     - 40.0 / 38.3
   * - ``in_ready``
     - 293.0 / 297.4
     - 181.6 / 177.8
     - 373.9 / 379.8
     - 95.9 / 88.8
   * - ``out_valid``, ``out_data``
     - 217.2 / 224.2
     - 111.4 / 100.9
     - 327.8 / 333.9
     - 53.1 / 44.5
   * - input to output (``rst_n`` to ``in_ready`` and ``out_valid``)
     - 42.9 / 39.1
     - 229.8 / 221.9
     - 146.4 / 144.6
     - 124.2 / 119.6

The differences have three causes. Flat timing counts each budget from the reference register's late arrival for setup and its early arrival for hold, up to 11 ps from the mean that the views use. The timing model keeps only the late clock-to-output delay and uses it for hold too, so output hold reads 4 to 10 ps better than flat. The ports have ideal slews in the views, since they were written without driving cells, which leaves 3 to 5 ps. ``scan_out`` is untimed in the functional mode.

The views leave the derates out of their input check arcs. With the 5% derates of sign-off applied on both sides, input slacks from the views are 19 to 59 ps better than flat sign-off (hold 19 to 43 ps). A chip that is timed with the views must therefore keep at least 60 ps of setup and hold margin at the macro's inputs, or be timed flat with the routed netlist and SPEF. Output setup from the views is 14 to 19 ps worse than flat with derates, which is safe.

The check has known limits. The obstruction test compares bounding boxes per layer, so obstructions with gaps would fail it falsely. Only the functional mode is compared, since no scan-shift Liberty view is written. ``make fault-views`` plants four faults: a LEF in which two pins trade places; a fast-corner Liberty view written in one session with the slow and the fast corner loaded, which takes the slow corner's delays (the views of this block are written one corner a session); a netlist in which one buffer has another drive strength, as if the views had been copied before a resize; and a SPEF in which the capacitances of one net are doubled, as if it came from another extraction. On the release 1.0 views and on those of the ECO the mixed view reads output hold 125 to 180 ps better than flat timing at FF, and the check fails on each of the four (run ``clean2``). A pin moved to M4 was shown to fail once by hand. A SPEF fault is found only by the comparison with sign-off's parasitics, so the check holds the views to the extraction that sign-off read and does not judge that extraction itself. The flat session reads the kit's sequential Liberty as the flow does, while sign-off reads copies with the clock gates' conditions removed. The two agree to 0.1 ps on the worst output setup and hold paths, but they could differ on a path through a clock gate.

Estimates
---------

The kit SRAMs have typical-only Liberty views, which the flow and sign-off use at every corner. The following rest on them and are estimates: the timing of every path into or out of an SRAM at SS and FF, the SRAM clock-pin arrivals above only as far as the SRAM's own pin load goes, the power figure and the IR drop.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - File in ``build/jewelry_cfm/views/``
     - Content
     - Make target
     - Corner and mode
   * - ``jewelry_cfm.gds``
     - layout, SRAMs as their LEF abstracts
     - ``make finish``, copied by ``make views``
     - none
   * - ``jewelry_cfm.lef``
     - abstract: size, pins, obstructions
     - ``make views``
     - none
   * - ``jewelry_cfm_ss.lib``
     - timing model
     - ``make views``
     - SS, functional mode
   * - ``jewelry_cfm_ff.lib``
     - timing model
     - ``make views``
     - FF, functional mode
   * - ``jewelry_cfm.v``
     - routed netlist
     - ``make finish``, copied by ``make views``
     - none
   * - ``jewelry_cfm.spef``
     - extracted parasitics of the routed netlist
     - ``make finish``, copied by ``make views``
     - one RC set, used at SS and FF
   * - ``jewelry_cfm_func.sdc``, ``jewelry_cfm_shift.sdc``
     - the block's constraints without driving cells
     - ``make views``
     - functional and scan-shift mode
   * - ``constraints/pin_order.txt``
     - pin order
     - committed
     - none

The Liberty models are written one corner per session, from constraints without a driving cell, so that the fast model keeps fast clock-to-output arcs and no arc includes the delay of a driver that the chip provides.
