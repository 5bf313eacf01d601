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

Release 1.1 ran the same fault targets on its ECO build (``make faults-filter_bypass`` at its commit). Revision 2 has one database, so the targets above serve it.

Scan chains in CI
-----------------

The scan shift above runs with sign-off, on the final layout. CI holds the placed database to the chain plan earlier, in the placed part of the floorplan check (``make check-floorplan``, run by ``make ci-place``, and ``make check-floorplan-db`` on a database as it stands). That part already reads ``3_place.odb`` and holds it to the targets of the Jewelry-CFM physical design document, so the chains are one more group of its items. The check takes the number of chains (8) and the largest difference in length (one flop) from the physical design document (Scan), not from the flow settings, and it holds ``scan_chains`` in the settings to the same 8.

Each chain is followed from its ``scan_in`` port. A net is traced through buffers and inverters (``BUF``, ``HB``, ``INV`` and ``CKINV`` cells) to the cell inputs that it reaches, and among these exactly one must be an SI pin or the chain input of a scan-out gate. From an SI pin the chain goes on at the flop's output. A scan-out gate is an ``AND2`` cell that drives a ``scan_out`` port through buffers and an even number of inverters, and whose other input comes from ``scan_en`` in the same way. The chain ends at that gate, which must be the gate of its own ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``settings scan chains``
     - ``scan_chains`` in the flow settings is 8
   * - ``every flop a scan flop``
     - every sequential cell other than a clock gate or an SRAM has an SI pin
   * - ``scan chain N, LENGTH flops from scan_in[N] to scan_out[N]``
     - chain N reaches its own scan-out gate without a dead end, a fork or a flop met before. A failing line gives the number of flops followed and the net where the chain was lost.
   * - ``scan chains, COUNT of 8 from scan_in to scan_out``
     - all 8 chains are followed, and the block has 8 ``scan_in`` and 8 ``scan_out`` ports
   * - ``scan chain lengths SHORTEST to LONGEST flops``
     - the longest and the shortest chain differ by at most one flop
   * - ``scan flops on exactly one chain, COUNT of TOTAL``
     - every scan flop lies on a chain
   * - ``scan chains end off the input ports``
     - no chain ends on a flop whose D input comes from an input port through buffers
   * - ``scan enable of every scan flop on scan_en``
     - every SE pin comes from ``scan_en`` through buffers and an even number of inverters

On the placed database built from commit ``fc3643d`` the placed part took 3 s, and every chain was followed. The first and last flop and the length of each chain equal those in the chain report of the stitching step.

.. code-block:: text

   pass scan chain 0, 851 flops from scan_in[0] to scan_out[0]
   pass scan chain 3, 852 flops from scan_in[3] to scan_out[3]
   pass scan chain 7, 852 flops from scan_in[7] to scan_out[7]
   pass scan chains, 8 of 8 from scan_in to scan_out
   pass scan chain lengths 851 to 852 flops
   pass scan flops on exactly one chain, 6810 of 6810

``make fault-chains`` runs three fault targets in the manner of the fault runs above, with ``CHAINS_DB`` as the placed database (``3_place.odb`` of ``CHECK_FROM`` by default). Each copy is checked with ``make check-floorplan-db``, with the logs under ``build/checks/faults``.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Expected line
   * - ``fault-chains-seven``
     - chain 7 is appended to chain 6, and ``scan_out[7]`` is moved to a tie cell, as a flow with 7 chains would leave it
     - ``FAIL scan chain 7``
   * - ``fault-chains-stitch``
     - flip-flop 300 of chain 2 takes its scan input from flip-flop 299 of chain 5
     - ``FAIL scan chain 2``
   * - ``fault-chains-setting``
     - ``scan_chains`` is 7 in a copy of the flow settings
     - ``FAIL settings scan chains``

On the same database each target saw the check fail. The stitch fault leaves chain 2 at a dead end and chain 5 with a fork, which the check reports separately.

.. code-block:: text

   FAIL scan chain 7: stops after 0 flops, scan_in[7] reaches no scan input and no scan_out gate, scan_out[7] driven by TIELOx1_ASAP7_75t_L fault_scan_out_tie, not an AND2 with scan_en
   FAIL scan chain lengths 0 to 1703 flops: 851 851 851 852 851 851 1703 0
   FAIL scan chain 2: stops after 299 flops, u_lag_file.entry0\[1052\]$_DFF_P_ reaches no scan input and no scan_out gate
   FAIL scan chain 5: forks after 299 flops, u_lag_file.entry1\[1236\]$_DFF_P_ reaches u_lag_file.entry0\[5\]$_DFF_P_/SI, u_lag_file.entry1\[471\]$_DFF_P_/SI
   FAIL scan flops on exactly one chain, 5706 of 6810: 1104 on no chain: ...
   FAIL settings scan chains: 7

The check reads connectivity only. Cells are told apart by the names of their masters, the shift itself is not simulated, and the chain order is not compared with the placement. A chain through any cell other than a buffer or an inverter is reported as lost. Later stages add hold buffers to the chains, which only the scan shift of sign-off covers.

Bench monitor
-------------

The bench monitor measures the register-file forwarding and the two bank loops of the RTL while the project's own testbench runs. It is not one of the five checks above. It reads the sources named in a design description (``design.json`` by default) rather than a flow build, and it is run alone with ``make check-monitor``, defined in the monitor fragment of the scripts folder. The testbench and the RTL are used unchanged. A monitor module is bound into ``jewelry_cfm`` with ``bind`` and reads only signals of the design, because the sign-off bench may not reach inside the design.

The check builds the bench top (``cfm_tb``), the reference model and the RTL files of the design description with Verilator (``--binary --timing --assert``), so the schedule assertions of the RTL are live as well. It then runs every plusargs entry of the description's bench, with the clock period of the description (``+period_ns=0.941``) added last. Two models are supplied for the build. The kit's SRAM model ORs each write into the old word, so a copy with a plain write is made under ``build/monitor``. The kit's clock-gate cell has no model that Verilator can read, so a latch model of ``ICGx1_ASAP7_75t_L`` is used. The build takes 170 to 220 s on two cores, depending on the load of the machine, and the nine runs together about 1.5 s. The build is reused while the sources and the command are unchanged, so a repeated check takes a few seconds. ``make fault-monitor`` builds five faulty copies, so it takes about five times as long as the build.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``MONITOR_DESIGN``
     - design description with the RTL files, the bench and its plusargs, ``design.json`` by default
   * - ``MONITOR_RTL``
     - folder that replaces the one of the description's RTL files, none by default
   * - ``MONITOR_RUNS``
     - names of the runs to keep (``test=random,seed=1``), all runs by default
   * - ``MONITOR_BUILD``
     - build and log folder, ``build/monitor/bench`` by default
   * - ``MONITOR_LOG``
     - log of the check, ``check.log`` in the build folder by default
   * - ``MONITOR_COMPOUND_LIMIT``, ``MONITOR_LAG_LIMIT``
     - the two loop limits in cycles, 5 and 8 by default
   * - ``MONITOR_COMPOUND_CUT``, ``MONITOR_LAG_CUT``
     - the limits of the two fault targets that cut a bound, 4 and 7 by default
   * - ``MONITOR_SRC``
     - folder of RTL that the fault targets copy and plant their faults in, ``rtl`` by default
   * - ``MONITOR_DIR``
     - folder of the fault targets' copies and logs (under ``faults``), ``build/monitor`` by default

Loop bounds
~~~~~~~~~~~

A sample is accepted at an edge at which ``in_valid`` and ``in_ready`` are high. The monitor keeps the accepted beats in order, and every issue of the input unit takes the oldest one. A sample issued below the final angle must then be written into compound bank p mod 2 at word p div 2. The write is taken at the pins of the SRAM macro (``ce_in`` and ``we_in`` high), in order for each bank and with the word compared. Its raw latency is the number of edges from acceptance to the write. A sample at the final angle is not written back and is only counted.

The requirement's limit of 6 cycles holds without backpressure, and with 20 entries the specification derives a bound of 5 (Compound banks), which is the limit that the monitor holds. Both hold without backpressure, so the edges of output backpressure are left out of the judged latency, and every stall of the engine itself counts. Output backpressure is an edge at which ``out_valid`` is high and ``out_ready`` low, so a beat is refused. It reaches the input side only through the register file. While the output stage is full the packer takes no slot, result and status slots stay busy, and a beat that needs one waits at the head of the input buffer. After ``out_ready`` rises the output stage and the packer queue drain, and the beat waits for a few more edges, the drain. Without backpressure the packer takes every result or status slot within 6 edges of its allocation (Jewelry-CFM specification, Release timing and depth), so a slot that is older is held by backpressure.

An edge is left out of a sample's latency when it lies from the sample's acceptance up to its issue (the acceptance edge included, the issue edge not), and the beat at the head of the input buffer cannot issue at it only because the slot at the allocation pointer is a result or status slot allocated more than 6 edges before. It is a backpressure edge if a beat is refused at it, and a drain edge otherwise. An edge at which the head beat also meets the idle cycle of an odd pass counts as a stall of the engine. No edge after the issue is left out, because the path from issue to compound write does not depend on the output.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - raw
     - edges from acceptance to the compound write
   * - with drains
     - raw latency less the backpressure edges
   * - judged
     - raw latency less the backpressure and drain edges, held to the limit
   * - without backpressure
     - largest raw latency over the samples with neither kind of edge

Two counts keep the definition from hiding a stall. A result or status slot that the packer takes more than 6 edges after its allocation must follow a refused beat, or be taken at the edge after another such slot (``monitor/held``). A wait at the head of the input buffer for any other busy slot is a slot wait of the engine.

Every read at the pins of a lag macro for a pair below the final frame is matched to the next write of the same word into the same macro, and the latency is the number of edges between them. Nothing is subtracted, because the specification states that the limit of 8 cycles holds with or without backpressure. A final-frame pair has no write-back, and a pair of frame 0 or a hit writes back without a read, so neither is measured. The four lag macros are matched separately and the reads are counted once per pair. A reset discards the beats, samples and reads in flight, and these are counted as dropped.

Hazards ruled out by the depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two cases that the specification allows at smaller depths cannot occur with 20 entries, and the monitor counts them so that an occurrence fails the check. A slot wait is the ingredient of the 6-cycle case of Compound banks, and a fill or status word written into a slot at the edge of a stored operand read of that slot is the case of Release timing and depth. The monitor also prints how close each came. The slack of a write-back slot is the number of edges from its release to the next allocation of the slot, and the margin of a fill is the number of edges from the last stored operand read of the slot to the fill. The derivation gives a slack of at least 3 (release at the write-back edge I+7, next allocation at I+10) and a margin of at least 2 (read at I+9, fill at I+11).

Forwarding pairs
~~~~~~~~~~~~~~~~

The stored path of the register file connects entry 2s, written through W0 and W2, to R0 and R2, and entry 2s+1, written through W1 and W3, to R1 and R3. The forward paths are the operand select of the register file (W2 to R0 and W3 to R1 while ``operand_forward`` is high) and the forward select of the packer (W2 to R2 and W3 to R3 while the head slot is being written). A status word writes entry 2s+1 through W1 as well as entry 2s through W0.

An R0 and R1 read is an operand load of a pair above frame 0. An R2 read is every take of the packer, and an R3 read a take of a result beat, since the packer drops R3 for a status beat. A read is counted in the same-cycle case (``same``) when its slot is written through the forward path at the same edge. Otherwise it is counted against the port that last wrote the entry, in the next-cycle case (``next``) when that write was made at the edge before the read, and in the later case (``later``) when it was made two or more edges before. Each read is counted over every tile size, and again over 8-pixel tiles when both the read and the write that it reads belong to an 8-pixel tile. A read or write belongs to the tile of the beat whose issue made it, and a status word is taken with the tile size set at its issue. The specification (Hit and forwarding) gives the condition of each case and the reason for each case that never occurs. The requirement asks for same-cycle and next-cycle reads, so a reachable later case is counted and printed, not required.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``monitor/build``
     - Verilator builds the bench with the monitor
   * - ``monitor/run/RUN``
     - the run exits normally and its last line is ``BENCH PASS``, with no ``BENCH FAIL``, ``%Error`` or failed assertion
   * - ``monitor/compound/RUN``
     - at least one sample is measured, the largest judged latency is at most the compound limit (5), and no sample is left without its write or write without its sample
   * - ``monitor/lag/RUN``
     - at least one read is measured, the largest latency is at most 8, and no read is left without its write-back
   * - ``monitor/held/RUN``
     - every result or status slot taken more than 6 edges after its allocation follows a refused beat or is taken right behind another such slot
   * - ``monitor/ports/RUN``
     - issue follows acceptance, every read takes exactly one slot, a forward comes with a W2 and W3 write into that slot, and no stored read meets a W2 and W3 write into its slot
   * - ``monitor/never/slot-wait``
     - no slot wait of the engine in any run
   * - ``monitor/never/fill-meets-read``
     - no fill or status word at the edge of a stored operand read of its slot in any run
   * - ``monitor/cover/WN-RM/CASE``
     - a reachable same-cycle or next-cycle case has a nonzero count over 8-pixel tiles, summed over the runs, and a case that never occurs has a zero count over every tile size in every run

Each run also prints its counts as lines of the form ``count RUN WN-RM CASE COUNT tile8 COUNT8``, with CASE one of ``same``, ``next`` and ``later``, COUNT over every tile size and COUNT8 over 8-pixel tiles, and ``count RUN slot-wait COUNT`` and ``count RUN fill-meets-read COUNT`` for the two hazards. A reachable later case is reported on a line of the form ``note: monitor/cover/WN-RM/later``. Lines starting with ``note: largest compound figure`` give the largest judged, with-drains and raw compound figures, the run and, for the first two, the acceptance edge of the sample. The check fails if a count or a figure cannot be read from a run.

Results
~~~~~~~

The figures below are from ``make check-monitor`` on the RTL of commit ``fc3643d`` with the monitor of commit ``0d6c056``. The RTL and monitor have not changed since. Every same-cycle and next-cycle case that can occur has a nonzero count over 8-pixel tiles, summed over the ten runs, and every case that never occurs has a zero count over every tile size in every run. The 8-pixel counts come from the ``forwarding``, ``config`` and ``bypass`` runs for every next-cycle case of W2 and W3, and from those and the ``reset`` run for the same-cycle cases.

.. list-table::
   :header-rows: 1

   * - Write port
     - Read port
     - Same cycle, 8-pixel tiles
     - Next cycle, 8-pixel tiles
     - Later, 8-pixel tiles
     - Same, next and later, any tile size
   * - W2
     - R0
     - 1,149
     - 488
     - 363
     - 1,149, 488, 1,701
   * - W3
     - R1
     - 1,149
     - 488
     - 363
     - 1,149, 488, 1,701
   * - W2
     - R2
     - 678
     - 43
     - 3
     - 7,093, 225, 2,262
   * - W3
     - R3
     - 678
     - 43
     - 3
     - 7,093, 225, 2,262
   * - W0
     - R0
     - 0 (never)
     - 1,184
     - 0 (never)
     - 0, 82,679, 0
   * - W1
     - R1
     - 0 (never)
     - 1,184
     - 0 (never)
     - 0, 82,679, 0
   * - W0
     - R2
     - 0 (never)
     - 418
     - 258
     - 0, 2,059, 953
   * - W1
     - R3
     - 0 (never)
     - 0 (never)
     - 0 (never)
     - 0, 0, 0

The largest latencies of each run are given in cycles, with the compound figures as defined under Loop bounds.

.. list-table::
   :header-rows: 1

   * - Run
     - Samples
     - Judged
     - With drains
     - Raw
     - Without backpressure
     - Lag reads
     - Lag
   * - ``workload``
     - 172,032
     - 4
     - 4
     - 4
     - 4
     - 21,504
     - 7
   * - ``random,seed=1``
     - 16,237
     - 5
     - 5
     - 5
     - 5
     - 3,307
     - 8
   * - ``random,seed=2``
     - 15,408
     - 5
     - 5
     - 5
     - 5
     - 1,914
     - 8
   * - ``random,seed=3``
     - 15,265
     - 4
     - 5
     - 41
     - 4
     - 4,329
     - 8
   * - ``forwarding``
     - 216
     - 4
     - 4
     - 4
     - 4
     - 432
     - 8
   * - ``limits``
     - 72,772
     - 5
     - 5
     - 5
     - 5
     - 15,498
     - 7
   * - ``config``
     - 1,804
     - 5
     - 5
     - 5
     - 5
     - 1,659
     - 8
   * - ``reset``
     - 1,016
     - 4
     - 4
     - 4
     - 4
     - 367
     - 7
   * - ``backpressure``
     - 2,440
     - 5
     - 6
     - 50
     - 5
     - 1,246
     - 8
   * - ``bypass``
     - 181,182
     - 5
     - 5
     - 5
     - 5
     - 23,701
     - 8

No sample or read was left without its write. The ``reset`` and ``bypass`` runs each dropped 10 lag reads at their resets. The largest judged compound figure is 5, one below the limit, which is the largest that 20 entries allow (Jewelry-CFM specification, Compound banks). The largest figure with the drains included is 6, in the ``backpressure`` run. There a sample accepted at edge 6228 stood behind a status beat that waited 13 edges for its slot, 11 of them with a beat refused and 2 in the drain after ``out_ready`` rose. The status beat issued at edge 6241 and the sample at 6242, and the sum was written at 6245 from the bank's write register, 17 edges after acceptance (judged 4). Counting the edges with ``out_ready`` low after the acceptance edge instead gives 7 for this sample, because the wait at the acceptance edge itself is then counted against the engine.

No slot wait and no fill at the edge of a stored read of its slot occurred in any run. The smallest slack of a write-back slot was 3 edges and the smallest margin of a fill behind a stored operand read 2 edges, both as derived. Every result or status slot that the packer kept past 6 edges followed a refused beat or another such slot (597 in the ``backpressure`` run, none in ``workload``, ``limits`` and ``reset``).

Because only edges held by output backpressure are left out, the judged figure of a run without backpressure is its raw figure. On the ``workload`` run, a copy of the RTL with the compound write two or three cycles late (the patch of the compound fault with fewer registers, built by hand, not by a make target) reached 6, which passed the limit of 6 that the monitor then held and fails the limit of 5 that it holds now. Four cycles late give 8 (``fault-monitor-compound``).

Monitor fault runs
~~~~~~~~~~~~~~~~~~

``make fault-monitor`` runs the nine fault targets. Each passes only if the check fails with the expected line. The fault logs are kept under ``build/monitor/faults``.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Expected line
   * - ``fault-monitor-bound``
     - a copy of the RTL in which the lag write-back signals and the lane results are registered once more between the input unit and the register file, applied with the patch in the monitor folder
     - ``FAIL monitor/lag/``
   * - ``fault-monitor-compound``
     - a copy of the RTL in which the compound bank's write enable, word and sums pass four more registers, on the ``workload`` run alone
     - ``FAIL monitor/compound/``
   * - ``fault-monitor-cover``
     - the three random runs alone, without the forwarding run
     - ``FAIL monitor/cover/W2-R0/same``
   * - ``fault-monitor-next``
     - every run but ``forwarding``, ``config`` and ``bypass``, the only runs whose 8-pixel tiles make next-cycle reads (the ``reset`` run still makes same-cycle ones)
     - ``FAIL monitor/cover/W2-R0/next``
   * - ``fault-monitor-compound-limit``
     - the clean RTL and every run, with the compound limit taken as 4
     - ``FAIL monitor/compound/``
   * - ``fault-monitor-lag-limit``
     - the clean RTL and every run, with the lag limit taken as 7
     - ``FAIL monitor/lag/``
   * - ``fault-monitor-never``
     - a copy of the RTL with 16 entries (8 slots), where a slot comes round at I+8, after its release at I+7, so only the fill meets a read
     - ``FAIL monitor/never/fill-meets-read``
   * - ``fault-monitor-wait``
     - a copy of the RTL with 14 entries (7 slots), where a write-back slot comes round at its release edge I+7
     - ``FAIL monitor/never/slot-wait``
   * - ``fault-monitor-held``
     - a copy of the RTL whose packer takes a result only from its slot, one edge after the forward
     - ``FAIL monitor/held/``

With the late write-back every testbench run still ends with ``BENCH PASS``, and all nine fail the lag bound.

.. code-block:: text

   FAIL monitor/lag/test=workload max 9 limit 8 reads 21504 lost 0 final_frame 1536 dropped_by_reset 0
   FAIL monitor/lag/test=forwarding max 9 limit 8 reads 151 lost 0 final_frame 74 dropped_by_reset 0
   pass fault-monitor-bound the check failed with 'FAIL monitor/lag/'

With the compound write four cycles late the ``workload`` run still ends with ``BENCH PASS``, since a pixel's next angle is read hundreds of cycles later in its 1,024-pixel tiles, and the compound bound fails.

.. code-block:: text

   FAIL monitor/compound/test=workload max 8 limit 5 samples 172032 with_drains 8 raw 8 clean 172032 clean_max 8 lost 0 unexpected 0 final_angle 24576
   pass fault-monitor-compound the check failed with 'FAIL monitor/compound/'

Of the random runs only ``random,seed=1`` issues samples with 8-pixel tiles, and it never hits a write-back slot.

.. code-block:: text

   FAIL monitor/cover/W2-R0/same 0 over test=random,seed=1
   FAIL monitor/cover/W2-R0/stored 0 over test=random,seed=1
   FAIL monitor/cover/W3-R1/same 0 over test=random,seed=1
   FAIL monitor/cover/W3-R1/stored 0 over test=random,seed=1
   pass fault-monitor-cover the check failed with 'FAIL monitor/cover/W2-R0/same'

With the lag limit taken as 7, the six runs that reach 8 fail, among them the three random runs.

.. code-block:: text

   FAIL monitor/lag/test=random,seed=1 max 8 limit 7 reads 3740 lost 0 final_frame 590 dropped_by_reset 0
   FAIL monitor/lag/test=forwarding max 8 limit 7 reads 432 lost 0 final_frame 182 dropped_by_reset 0
   pass fault-monitor-lag-limit the check failed with 'FAIL monitor/lag/'

With the compound limit taken as 4, one below the bound of 5 that 20 entries allow and the runs reach, six runs fail. The requirement's 6 cut by one is the bound itself, so that cut cannot fail on the clean RTL.

.. code-block:: text

   FAIL monitor/compound/test=random,seed=1 max 5 limit 4 samples 14982 with_drains 5 raw 5 clean 14980 clean_max 5 lost 0 unexpected 0 final_angle 4920
   FAIL monitor/compound/test=backpressure max 5 limit 4 samples 2440 with_drains 6 raw 50 clean 2436 clean_max 5 lost 0 unexpected 0 final_angle 2174
   pass fault-monitor-compound-limit the check failed with 'FAIL monitor/compound/'

With 16 entries every testbench run still ends with ``BENCH PASS``. Slot waits occur in six runs, and the forwarding run has three fills at the edge of a stored read of their slot, the case that the specification derives for 8 slots. The largest judged compound figure stays at 5 in these runs, so the case of edge 6 is not reached with 16 entries either.

.. code-block:: text

   FAIL monitor/never/slot-wait 164 over every run, writeback_slack 1, never: ...
   FAIL monitor/never/fill-meets-read 3 over every run, fill_margin 0, never: ...
   pass fault-monitor-never the check failed with 'FAIL monitor/never/slot-wait'

With the late take the ``workload`` and ``config`` runs fail their exact latency checks, and the other seven fail ``monitor/held``, because results are kept past 6 edges without a refused beat.

.. code-block:: text

   FAIL monitor/held/test=limits unexcused 5 held 1566 refused 0 holds 0 drain 0
   FAIL monitor/held/test=forwarding unexcused 119 held 596 refused 66 holds 0 drain 0
   pass fault-monitor-held the check failed with 'FAIL monitor/held/'

Rate check
----------

The rate check measures pairs per cycle with fewer register-file entries than the default, where the specification lets a final-angle pass issue fewer pairs per cycle (Jewelry-CFM specification, Release timing and depth). The project's testbench cannot be used for this, because its watchdog allows about one edge per pair. ``make check-rate``, defined in the rate fragment of the scripts folder, builds a testbench of its own (``cfm_rate_tb``) with the RTL files of the design description and Verilator (``--binary --timing --assert``), once for each depth, with ``LAG_ENTRIES`` set by ``-G``. The models are those of the bench monitor, a copy of the kit's SRAM models with a plain write and the latch model of the clock gate. A build takes about 10 s on three cores and each run less than a second, so the check takes about 25 s, or 1 s when both builds are reused. CI runs it as the step ``ci-rate``.

The testbench resets the engine, writes registers 0 to 5 with the filter on, and sends whole tiles with ``in_valid`` and ``out_ready`` high in every cycle. The rate is the number of sample beats divided by the number of edges from the first to the last sample beat accepted, both included. An item fails unless every sample beat is accepted, one result beat leaves for each pair of the final frame of each tile, in pair order and with the last-pair flag set on pair P-1, six status beats leave without an error bit, and the last of them shows the intended angle count, ensemble length, tile size and filter mode. A missing tool, a failed build, a time-out of the testbench or of the run (120 s) and output that cannot be read fail the item. ``RATE_ITEMS`` keeps the named items only, and ``RATE_RTL`` names a folder that replaces the one of the RTL files.

.. list-table::
   :header-rows: 1

   * - Item
     - Entries
     - Stream
     - Least rate
     - Derived edges
     - Measured rate
   * - ``rate/14/workload``
     - 14
     - 3 tiles of 1,024 pixels, 8 angles and 16 frames
     - 0.982
     - 199,893
     - 0.98357
   * - ``rate/14/tile16``
     - 14
     - 3 tiles of 16 pixels, 1 angle and 16 frames
     - 0.875
     - 437
     - 0.87872
   * - ``rate/12/workload``
     - 12
     - as ``rate/14/workload``
     - 0.960
     - 204,512
     - 0.96135

The least rates are the specification's figures, 0.982 and 0.960 on the workload and 7 pairs in 8 cycles (0.875) for a stream in which every pass is at the final angle. The derived edge counts are printed beside the measured ones and are not judged. With 7 slots a write-back slot comes round at I+7, the edge of its release, and is allocated again at I+8, so a pass of 512 pairs at the final angle of frames 0 to 14 is issued in groups of 7 with one stall between groups, 73 stalls in all. The final frame takes result slots, which the packer frees at I+6, and its pass does not stall. A tile therefore takes 65,536 + 15 x 73 = 66,631 edges, and runs of 1 to 4 and 32 tiles take exactly 66,631 edges a tile, so 3 tiles give the rate of a long stream. The specification's 0.982 (56/57) charges every final-angle pass, the final frame's included, with one stall in 8 cycles and is a lower bound. With 6 slots each group of 6 is followed by two stalls in a write-back pass and one in the result pass, 15 x 170 + 85 = 2,635 stalls a tile, for 68,171 edges a tile and 68,171 T - 1 edges over T tiles. The last sample beat waits behind a stall one edge longer in the input buffer than the first one waits. In the 16-pixel stream every pass is at the final angle. A tile takes 146 edges (128 x 8/7 = 146.3 with one stall in every 8 cycles), and 3 tiles take 437 edges, again one edge short for the same reason.

``make fault-rate`` copies the RTL, applies the patch in the rate folder and passes only if the check then fails with ``FAIL rate/14/workload pairs_per_cycle``. The patch restores the earlier register file, which released a write-back slot whose result waited in the write-back register only when that register wrote the lag bank, one edge late. With 14 entries the final-angle passes of frames 1 to 14 then settle into 7 pairs every 9 cycles, 145 stalls in a pass of 512 pairs instead of 73, while frame 0 reads no lag bank and its write-backs never wait. The 16-pixel stream falls to 0.787. The 12-entry item is not affected, because with 6 slots no write-back waits on the workload.

.. code-block:: text

   FAIL rate/14/workload pairs_per_cycle 0.96891 least 0.982 samples 196608 cycles 202917 derived 199893 results 1536 entries 14 tiles 3 pixels 1024 angles 8 frames 16 seconds 0.4
   FAIL rate/14/tile16 pairs_per_cycle 0.78689 least 0.875 samples 384 cycles 488 derived 437 results 24 entries 14 tiles 3 pixels 16 angles 1 frames 16 seconds 0.0
   pass fault-rate the check failed with 'FAIL rate/14/workload pairs_per_cycle'

``make compare-release`` compares the ports of the RTL of commit fc3643d (the RTL files of the design description, unchanged since) with a copy restored to the late release by the patch in the rate folder. A testbench of its own (``cfm_compare_tb``) is built for both at 12, 14, 16, 18 and 20 entries and runs 13 streams with fixed seeds: 3 workload tiles, 8 random streams of 200 tiles (8 to 64 pixels, 1 to 8 angles, 4 to 16 frames, with status requests, reserved beats and rejected writes) of which 4 have gaps in ``in_valid`` and ``out_ready`` and 2 in ``in_valid`` only, a sweep of the even tile sizes from 8 to 64 pixels and 1,022 pixels with and without such requests and gaps, and tiles of 10 and 1,022 pixels. Every accepted and every taken beat is written to a trace with its edge, and every taken beat is checked against the reference model. A line ``compare/ENTRIES/STREAM`` passes only if both runs accept every beat, end with 0 mismatches and no beat left over and give the planned numbers of result and status beats, and if the traces are identical at 18 and 20 entries and the output data identical at 12 to 16 entries. A failed build, a time-out (120 s a run), a missing trace or an unreadable line fails it. In the final run all 65 lines passed in 119 s with 4 jobs, builds included, on 2,202,885 input and 72,392 output beats at each depth, and the output timing changed in 30 of the 39 runs at 12 to 16 entries. ``make fault-compare-release`` compares the RTL at 20 entries with a copy whose packer takes a result one edge late (the packer patch of the monitor) and passes only if the comparison fails with ``FAIL compare/20/workload traces differ``. All 13 streams failed, the workload at trace line 65,045, where the first result beat of the first tile leaves at edge 65,049 instead of 65,048.
