Jewelry-CFM own checks
======================

Jewelry-CFM is a flat ASAP7 block with six SRAMs, one clock, a synchronous reset and eight scan chains. The sign-off run judges its function, timing and layout, but it does not simulate the netlist from an unknown state, shift the scan chains, count threshold flavours, hold the clock tree to the planning figures or compare the outline with the first floorplan. Five further checks cover these points. They are make targets, defined in the checks fragment of the top makefile, and each one reads the build of one flow run.

Running the checks
------------------

``make own-checks`` runs the five checks in turn and fails if any of them fails. Each check can also be run alone.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Default input
     - Typical time
   * - ``check-xprop``
     - four-state reset simulation
     - netlist written from ``6_final.odb``, else ``1_synth.v``
     - 10 s
   * - ``check-scan``
     - scan shift through all chains
     - newest of ``6_final.odb``, ``5_route.odb``, ``4_cts.odb`` and ``3_place.odb``, with ``reports/scan_chains.txt``
     - 20 s
   * - ``check-vt``
     - threshold flavour shares
     - ``6_final.odb``
     - 1 s
   * - ``check-clock``
     - clock insertion, skew and SRAM alignment, at SS and at FF
     - newest of ``6_final.odb``, ``5_route.odb``, ``4_cts.odb`` and ``3_place.odb``
     - 15 to 60 s a corner
   * - ``check-outline``
     - die, core and utilization
     - ``6_final.odb``
     - 1 s

The inputs are found in ``build/jewelry_cfm`` unless ``CHECK_FROM`` names another build folder. Each input can also be given alone.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``CHECK_FROM``
     - build folder of the flow run, ``build/jewelry_cfm`` by default
   * - ``XPROP_INPUT``
     - database (``.odb``) or netlist (``.v``) for the reset simulation
   * - ``SCAN_DB``, ``SCAN_CHAINS``
     - scan-stitched database and the chain report written at stitching
   * - ``VT_DB``, ``CLOCK_DB``, ``OUTLINE_DB``
     - database of the other checks
   * - ``CLOCK_CORNERS``
     - corners of the clock check, ``ss ff`` by default

A check prints one line for each item it judges, starting with ``pass`` or ``FAIL`` and the item's name, followed by its figures. Lines starting with ``note:`` carry information that is not judged. A check exits non-zero if any item fails, if an input is missing, if a tool stops with an error or if nothing is reported. The whole output of each tool is kept under ``build/checks``, and nothing is written into the repository. OpenROAD runs with four threads.

Four-state reset simulation
---------------------------

``check-xprop`` simulates the netlist in Icarus Verilog from the all-X state that Icarus gives every register at time zero. Cells are simulated with the platform's Verilog models, which the kit provides for its RVT cells only. LVT and SLVT cells have the same functions, so the netlist is simulated with each flavour renamed to its RVT twin. The SRAMs use the platform's fakeram models. Icarus cannot parse the edge-sensitive path in their specify blocks, so a copy without those blocks is made under ``build/checks`` for each run. The kit's files are otherwise read where they are installed. The cell models have no delay, so a flip-flop behind more clock buffers than its neighbour would see the neighbour's new output at the same edge once the clock tree is built. To avoid that race, each flip-flop is simulated inside a wrapper that adds 10 ps from clock to output.

The testbench holds ``rst_n`` low for four rising edges with ``in_valid`` low, ``out_ready`` high and ``scan_en`` low. It then reads the ports 0.1 ns ahead of each rising edge, from edge r (the first edge at which ``rst_n`` is sampled high) for 20 idle cycles, and sends one status request (``in_data[63:62]`` = 2) once those cycles have passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``xprop/in_ready``, ``xprop/out_valid``, ``xprop/scan_out``
     - the port is never X or Z from edge r to the end of the run
   * - ``xprop/status_accepted``
     - ``in_ready`` is high within 20 edges of the request
   * - ``xprop/status_beat``
     - ``out_valid`` rises within 20 edges of the acceptance
   * - ``xprop/status_known``
     - the status beat on ``out_data`` has no X or Z bit
   * - ``xprop/status_value``
     - the beat equals the status after reset given in the Jewelry-CFM interface document (Status beat, Configuration registers), which is ``40000000020000001041ffffffffffffffff``
   * - ``netlist/names``
     - no net of the database carries the name of a port that it is not connected to

The last item guards the netlist itself. ``write_verilog`` names each net by its own name, so a net named after a port it is not on, as a tie net can be after the scan outputs are reconnected, is merged with that port in the written netlist. The simulation would then show a conflict that the database does not have.

The check sees only what the cell models and the SRAM model resolve. Note that the SRAM model returns X for every read while its chip enable is low, and that a clock gate passes X to its registers while its enable is unknown. Timing is not simulated.

Scan shift
----------

``check-scan`` writes the netlist of the scan-stitched database and simulates it in Icarus with the same models, ``scan_en`` held high throughout. Every clock gate then has its test enable high and passes the clock. The chain lengths come from the chain report of the stitching step, and the check first confirms that the report lists 8 chains and as many flip-flops as the netlist has scan cells.

Each chain receives its own 48-bit pattern on its ``scan_in`` bit, followed by zeros. The pattern is a walking one at bit 4 plus the chain number, eight alternating pairs and the chain number and its complement, so that a chain that is one stage short or long, or fed from another chain, gives a different sequence. ASAP7's SDFH cells have only the inverted output QN, so a chain inverts once at each stage. The pattern is therefore expected on ``scan_out`` inverted when the chain length is odd, with its first bit after exactly as many edges as the chain has flip-flops. An item ``scan/chainN`` fails if any of the 48 bits differs or is unknown, and its line shows the bits that were seen.

The shift is simulated without timing. Capture is not simulated, since capture is not a signed-off mode.

Threshold flavours
------------------

``check-vt`` counts the standard cells of the database by the suffix of the master name (``_L``, ``_R`` and ``_SL``). Fill, tap and decap cells and the SRAMs are not counted. The item ``vt/slvt`` fails if SLVT cells are more than 32% of the count, and its line gives the shares of all three flavours. A cell with no known suffix fails ``vt/flavour``. The limit can be changed with ``VT_SLVT_MAX`` (percent).

Clock tree
----------

``check-clock`` loads one corner in each OpenROAD session, first SS and then FF, with the kit's Liberty for that corner and the SRAMs' own views. It reads the functional constraints with ``::clock_tree_built`` set, so that the clock is propagated, and then removes the on-chip derates. The arrivals are therefore the nominal ones, and a late and an early figure are not mixed.

The check first looks for a built tree. Before clock tree synthesis, the clock port or a clock gate feeds hundreds of register clock pins on one net, and the check fails ``clock/CORNER/tree`` with a line that names the net and says that the tree is missing. It passes when no net feeds more than 100 register clock pins.

Parasitics come from the SPEF that the flow wrote beside the database (``6_final.spef`` beside ``6_final.odb``) if there is one. Otherwise a routed database is extracted with ``extract_parasitics`` and the platform's rules (``rcx_patterns.rules``), and a database without routing, such as ``4_cts.odb``, is estimated from placement. A line starting with ``note:`` says which was used.

The arrival of the rising clock edge is read at the clock pin of each flip-flop and of each SRAM.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Variable
   * - ``clock/ss/insertion``
     - minimum, maximum and mean arrival at the flip-flops, the maximum against the limit
     - below 300 ps at SS
     - ``CLOCK_INSERTION_MAX``
   * - ``clock/ss/skew``
     - latest minus earliest arrival at the flip-flops
     - below 40 ps at SS
     - ``CLOCK_SKEW_MAX``
   * - ``clock/CORNER/INSTANCE``
     - arrival at the SRAM's clock pin minus the mean arrival at the flip-flops that launch into its inputs or capture from its outputs
     - within 40 ps at each corner
     - ``CLOCK_SRAM_MAX``

At FF, insertion and skew are printed as a note and are not judged. The skew figure is the spread over all flip-flops, which is stricter than the skew between registers that share a path. Setup and hold across the tree are judged by sign-off, not here.

Outline
-------

``check-outline`` compares the die and core of the database with the outline frozen in the outline file of the scripts folder, which gives both in micrometres. The current values are those of the trial floorplan with the 20-entry register file, which the Jewelry-CFM physical design document gives under Core and die (die 217.566 x 122.580 um, core from 2.160 to 215.406 um in x and from 2.160 to 120.420 um in y). They must be replaced by the first floorplan of the released flow when the outline is frozen.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``outline/die``, ``outline/core``
     - the box equals the frozen box to the database unit
   * - ``outline/utilization``
     - standard-cell and SRAM area, fill, taps and decaps left out, is below the core area. The line gives the utilization and both areas.

Fault runs
----------

Each check has a target that plants a fault in a copy of its input under ``build/checks/faults``, runs the check on the copy and passes only if the check fails with the expected line. ``make own-check-faults`` runs all five. The faults are made by the fault planting script of the scripts folder, which can also damage a database in place.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Expected line
   * - ``fault-xprop``
     - the driver of ``out_valid`` is disconnected, so the port floats
     - ``FAIL xprop/out_valid``
   * - ``fault-scan``
     - flip-flop 400 of chain 3 takes its scan input from flip-flop 398, so the chain is one stage short
     - ``FAIL scan/chain3``
   * - ``fault-vt``
     - every RVT cell with an SLVT twin is swapped to SLVT
     - ``FAIL vt/slvt``
   * - ``fault-clock``
     - a delay cell (HB4xp67) is put ahead of the clock pin of ``u_lag_bank0_pixel0.u_sram.u_macro``
     - ``FAIL clock/ss/u_lag_bank0_pixel0``
   * - ``fault-outline``
     - the die is widened by one placement site (54 nm)
     - ``FAIL outline/die``

A fault run is meaningful only where the check passes on the clean input. ``fault-clock`` needs a database after clock tree synthesis, since before it the check already fails on the missing tree.
