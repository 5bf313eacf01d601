Jewelry-CFM integration notes
=============================

Jewelry-CFM is delivered as one hard macro for each beamformer cluster. Its two wide streams meet the beamformer and the Doppler estimator on the north edge, and the clock, reset and scan pins enter on the south edge. Both neighbors abut the macro, so the streams run pin to pin without repeaters outside it.

Release 2.0 is one database, signed off at two speed grades: 1.125 GHz (888 ps) and 1.0625 GHz (941 ps). It keeps the outline, pins, pin order, SRAMs and power grid of releases 1.0 and 1.1, and it is built afresh from the revision 2 RTL, so its clock tree, cells and wires are its own. Figures below that name release 1.0 (run ``full7``) or release 1.1 (run ``bypass4``) describe those databases; the README gives the 2.0 figures and the run that made them. The hand-off views hold the functional constraints of each grade (``jewelry_cfm_func.sdc`` at 888 ps, ``jewelry_cfm_func_941.sdc`` at 941 ps); the Liberty views are written at 888 ps.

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

The chip's clock tree must balance the macro's ``clk`` pin against its own registers with the following insertion delays, from ``clk`` to the clock pins inside the macro. They are measured on the routed tree with extracted parasitics, without derates, by the project's clock check on run ``full7``.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (0.63 V, 100 C)
     - FF (0.77 V, 0 C)
   * - 6,492 flip-flops, minimum to maximum
     - 245.9 to 283.6 ps
     - 148.1 to 184.3 ps
   * - flip-flops, mean
     - 260.7 ps
     - 162.5 ps
   * - port registers, mean (the reference of the port budgets)
     - 251.2 ps
     - 157.2 ps
   * - ``u_compound_bank0`` SRAM clock pin
     - 274.6 ps
     - 170.2 ps
   * - ``u_compound_bank1`` SRAM clock pin
     - 270.7 ps
     - 167.5 ps
   * - ``u_lag_bank0_pixel0`` SRAM clock pin
     - 269.0 ps
     - 165.5 ps
   * - ``u_lag_bank0_pixel1`` SRAM clock pin
     - 253.1 ps
     - 159.4 ps
   * - ``u_lag_bank1_pixel0`` SRAM clock pin
     - 267.9 ps
     - 164.0 ps
   * - ``u_lag_bank1_pixel1`` SRAM clock pin
     - 260.3 ps
     - 163.3 ps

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

The block's power figure is 33.2 mW on the workload at TT (sign-off run ``record11`` on the release 1.0 layout, with the locked SRAM figures of release 1.1). The sign-off power analysis takes each SRAM's power from its Liberty view (internal power of the clock pin and leakage, 3.0 mW for every macro) and adds the per-instance figure of the locked limits to it: 1.0 mW for each 256x128 SRAM, which brings it to the specification's 4 mW, and nothing for each 256x64 SRAM. The analysis accepts only additions above zero, so each 256x64 SRAM stays at its Liberty view's 3.0 mW, 0.5 mW above the specification's 2.5 mW. The six SRAMs therefore count 22.0 mW against the specification's 21.0 mW, and the block's figure and its IR drop are conservative by that 1.0 mW. Release 1.0 was signed off (run ``full7``) with the specification's figures added on top of the Liberty power, which counted the SRAMs twice (50.2 mW).

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT on the workload (run ``record11``)
   * - clock network
     - 2.75 mW
   * - flip-flops
     - 2.91 mW
   * - combinational logic
     - 5.50 mW
   * - six SRAMs (Liberty views, 256x128 raised to the specification's 4 mW)
     - 22.04 mW
   * - total as signed off
     - 33.21 mW

The static IR drop of the block is 0.88% of the supply on ``VDD`` (6.13 mV, at the SRAM clock buffer near (21.7, 44.0) um) and 0.82% on ``VSS`` (5.71 mV), fed at the macro's M9 pins as ideal sources (run ``record11``). It is taken at the 33.2 mW above, so it is conservative by the SRAMs' extra 1.0 mW. The block takes at most 30% of the specification's 3% per rail, and leaves at least 2.12% (14.9 mV at 0.7 V) on ``VDD`` and 2.18% on ``VSS`` for the chip grid down to the macro's M9 pins.

View check
----------

``make check-views`` reads the views back after ``make views``, and ``make signoff`` runs it after the sign-off command. It holds the LEF to the frozen die, to the pin-order file (edge, order and M5 for every signal pin) and to M9 for the supply pins, and requires that the obstructions on M1 to M7 cover the bounding box of the block's wires and vias on each layer. It requires one cell with every port of the netlist and ``clk`` as its clock in each Liberty view, the netlist of the views to equal the one that sign-off read, a ``D_NET`` in the SPEF for every net with two or more connections, and the SPEF to equal, below its header, the parasitics that sign-off read at SS and at FF. The 22 nets with one connection (10 unused inputs, 4 clock nets and 8 SRAM output bits without a load) have none.

It then times the Liberty cell alone in OpenSTA with the functional constraints, one corner a session, and compares the worst setup and hold slack of each port group with flat timing of the routed netlist and the sign-off SPEF at the same corner. The Liberty slacks are moved by the mean clock arrival at the block's registers, which the port budgets count from. Both sides are taken without derates, and a difference of up to 20 ps passes. On run ``full7`` the views agree with flat timing within 12.3 ps:

.. list-table::
   :header-rows: 1

   * - Port group
     - SS setup, Liberty / flat (ps)
     - SS hold, Liberty / flat (ps)
     - FF setup, Liberty / flat (ps)
     - FF hold, Liberty / flat (ps)
   * - ``in_valid``, ``in_data``
     - 260.6 / 252.2
     - 85.4 / 75.9
     - 397.7 / 388.2
     - 35.2 / 31.7
   * - ``out_ready``
     - 115.6 / 104.2
     - 119.8 / 107.8
     - 292.8 / 282.5
     - 49.5 / 45.6
   * - ``rst_n``
     - 180.9 / 169.5
     - 129.8 / 118.0
     - 452.7 / 442.5
     - 62.3 / 58.6
   * - ``scan_en``, ``scan_in``
     - 502.6 / 491.2
     - 41.8 / 31.7
     - 573.1 / 563.2
     - 31.0 / 27.1
   * - ``in_ready``
     - 333.0 / 336.0
     - 193.9 / 184.0
     - 422.1 / 429.4
     - 102.1 / 94.8
   * - ``out_valid``, ``out_data``
     - 289.0 / 294.5
     - 91.3 / 79.0
     - 395.7 / 403.2
     - 43.5 / 36.3
   * - input to output (``rst_n`` to ``in_ready`` and ``out_valid``)
     - 60.3 / 55.8
     - 259.4 / 248.9
     - 190.9 / 188.6
     - 133.8 / 128.3

The differences have three causes. Flat timing counts each budget from the reference register's late arrival for setup and its early arrival for hold, up to 10 ps from the mean that the views use. The timing model keeps only the late clock-to-output delay and uses it for hold too, so output hold reads 7 to 12 ps better than flat. The ports have ideal slews in the views, since they were written without driving cells, which leaves 3 to 5 ps. ``scan_out`` is untimed in the functional mode.

The views leave the derates out of their input check arcs. With the 5% derates of sign-off applied on both sides, input slacks from the views are 20 to 49 ps better than flat sign-off, and the input hold of ``scan_in[6]`` reads 39.5 ps from the SS view against the 3.0 ps of sign-off. A chip that is timed with the views must therefore keep at least 50 ps of hold margin at the macro's inputs, or be timed flat with the routed netlist and SPEF. Output setup from the views is 15 to 17 ps worse than flat with derates, which is safe.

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
