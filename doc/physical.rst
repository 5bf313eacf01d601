Jewelry-CFM physical design
===========================

Jewelry-CFM is hardened as one flat ASAP7 block with six kit SRAMs. The two compound banks (fakeram_256x64, 16.72 x 42 um) and the four lag banks (fakeram_256x128, 16.72 x 84 um) stand in one row on the south edge of the core. Both streams enter and leave on the north edge, and the clock, reset and scan pins sit on the south edge. Signals route on M2 to M7, and M8 and M9 carry only the supplies. The flow is a set of Tcl scripts in ``flow/``, run by make, and every figure below is computed by those scripts from the synthesized netlist.

Core and die
------------

The outline was sized from the synthesized area of the netlist frozen with the RTL (commit ``6ff3c31``), at a starting utilization of 52% (standard cells and SRAMs over the core), as a rectangle 1.8 times as wide as it is tall, long side north. The standard-cell area was taken after the synthesis buffers were removed and every flop was replaced by its scan twin, so the 52% holds for the cells that are placed. The height was rounded to whole rows (0.27 um) and the width to whole sites (0.054 um). A margin of 2.16 um separates the core from the die on every side. It is a common multiple of the row height, the site width and the M4 and M5 track pitches (0.048 um), so the core origin lies on all of these grids.

Since the freeze the die and core are fixed. ``scripts/outline.tcl`` holds them, and ``flow/floorplan.tcl`` and the outline check both read that file, so a later netlist, an ECO's included, never moves the outline. The floorplan stage still reports the starting utilization of the netlist that it reads, and the floorplan check holds it to 52% within one point.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard-cell area, scan flops included
     - 6,091 um\ :sup:`2`
   * - SRAM area (LEF outlines)
     - 7,022 um\ :sup:`2`
   * - core area at 52%
     - 25,218 um\ :sup:`2`
   * - core
     - 213.246 x 118.260 um (3,949 sites by 438 rows)
   * - die
     - 217.566 x 122.580 um

The macro row and the pin rows are derived from the core, so they stand where the frozen outline puts them. With the outline taken from ``scripts/outline.tcl`` in place of the computed one, run ``full7`` built a floorplan database bit-identical to that of run ``full6`` (the same SHA-256), and so were the databases of every later stage.

Macro row
---------

Every SRAM has all of its signal pins on one edge, on horizontal M4, at x = 0 of its LEF outline. Only the orientations R0 (pins west) and MY (pins east) are used, so each macro stands upright and its pins face the logic that uses them. All macros sit on the south core edge, and their y positions are multiples of the M4 pitch from the core origin, so every SRAM pin lies on an M4 track.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Position
   * - ``u_compound_bank0``, ``u_compound_bank1``
     - MY
     - a column at the west core edge, bank 0 on the south edge and bank 1 directly above it
   * - ``u_lag_bank0_pixel0``
     - MY
     - west side of lane tile 0
   * - ``u_lag_bank1_pixel0``
     - R0
     - east side of lane tile 0
   * - ``u_lag_bank0_pixel1``
     - MY
     - west side of lane tile 1
   * - ``u_lag_bank1_pixel1``
     - R0
     - east side of lane tile 1, flush with the east core edge

The compound column and both lane tiles are 84 um tall, so the row leaves a north band of about 34 um across the full width. Each lane tile is a pair of lag banks of one pixel whose pins face each other across a channel of 30.24 um. The 256 data pins and 10 control pins of each macro therefore open into the channel, and no lag word crosses the die. The channel holds the register-file half of its pixel (10 entries of 128 bits, 1,280 scan flops and their read multiplexers, about 1,000 um\ :sup:`2`) and the hold buffers at the SRAM inputs. The fakeram inputs need 50 ps of hold at every corner, which takes up to about five buffers on each of the 276 inputs of a tile. With the halos taken off, the channel has about 2,180 um\ :sup:`2` of rows, so both fit at about half density.

The free width of the row is split 40% to the gap between the compound column and lane tile 0 (27.7 um) and 60% to the gap between the two lane tiles (41.4 um). The first gap faces the compound bank pins and holds the compound lanes. The second gap is the nearest free stretch of the south edge to the middle of the die, so it takes the clock, reset and scan pins and the reset registers. The north band holds the input stage under the ``in_`` pins in the north-west, the correlator lanes above the register-file halves, and the output packer under the ``out_`` pins.

Halos and taps
~~~~~~~~~~~~~~

Each macro has a halo of 2.16 um on its sides and 1.08 um above it. The halo is stored on the instance, a placement blockage covers the macro and its halo, and the rows are cut around it, so no cell is placed within it. The halo on the pin side leaves room for the M4 pin escapes.

Tap cells (``TAPCELL_ASAP7_75t_L``) are placed every 25 um in a checkerboard, and every row, including the short rows beside the macros, starts and ends with a tap cell. Every cell therefore lies within the kit's 30 um of a tap along both wells.

Pins
----

The pin-order file ``constraints/pin_order.txt`` lists every port with its edge, from west to east. It is generated by ``flow/pin_order.tcl``, and the pin placement reads it and stops if a port of the design is missing from it or a listed port does not exist. The north edge carries ``in_valid``, ``in_ready`` and ``in_data[0]`` to ``in_data[63]``, then ``out_valid``, ``out_ready`` and ``out_data[0]`` to ``out_data[143]``. The south edge carries ``scan_in[0]`` to ``scan_in[7]``, ``rst_n``, ``clk``, ``scan_en`` and ``scan_out[0]`` to ``scan_out[7]``.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Span
     - Pitch
   * - ``in_`` (66 pins)
     - north
     - 2% to 32% of the core width (6.4 to 70.4 um), over the input stage
     - about 0.98 um
   * - ``out_`` (146 pins)
     - north
     - 40% to 98% of the core width (87.5 to 211.2 um), over the packer
     - about 0.85 um
   * - clock, reset and scan (19 pins)
     - south
     - the gap between the lane tiles, as near the middle of the edge as the gap allows (113.9 to 139.8 um, ``clk`` at 126.8 um)
     - 1.44 um

All pins are on M5, 0.024 um wide and 0.24 um long, centred on M5 tracks. The order in the file follows the neighbouring ports bit for bit and is frozen with the RTL.

Power grid
----------

The supplies are VDD and VSS. Every cell and SRAM supply pin is joined to its net by a global connection, which is made again after each step that adds cells. The block's supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the core and over every SRAM, joined to the SRAM's M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - mesh
   * - M9
     - vertical
     - 1.6
     - 21.6
     - mesh and block supply pins

The two nets of a pair of straps are 0.072 um (M5), 0.096 um (M6), 0.512 um (M7) and 2.0 um (M8, M9) apart. The vias between M6 and M7 are set at a cut pitch of 0.078 um and those between M8 and M9 at 0.114 um, because the default via arrays there break the kit's cut spacing rules. The SRAMs obstruct M1 to M4 only, so the M5 to M9 straps run over them. The kit gives M8 and M9 no resistance, so drop analysis sets them to the extraction rules' values (8.4e-3 and 8.9e-3 in ``set_layer_rc``). Static drop must stay within the specification's 3% on each rail.

Clock tree
----------

``clk`` enters at the south pin, and the tree builder (``clock_tree_synthesis``) balances the flops and the 32 clock gates (``cfm_clock_gate``, ICGx1) below it. The root is a ``BUFx16f`` and the tree uses ``BUFx8`` and ``BUFx12f``, built in LVT like the flops. The clock-swap stage later gives the buffers above late flip-flops the SLVT flavour (see below). ``BUFx4`` is left out, because as a leaf driver with up to 26 clock pins it broke the sign-off clock slew limit of 60 ps at the typical corner. Clock wires are estimated with the M5 resistance (19 ohm/um) in place of the platform's 51 ohm/um, which would have made the tree deeper than the routed wires need. Sink clustering is off, because it widened the spread between the gated branches, and dummy loads are off, because the dummy inverter of the second corner stops the tree builder (CTS-0118). The tree builder places the root at the centroid of the ungated flops, so the trunk from the south pin runs to that point rather than to the centre of the core, and it is routed on M4 to M7 like the rest of the tree.

Each lag-file slot has its own clock gate, and the 128 bits of a slot are spread over the whole register file. The tree of a slot therefore ends in leaf nets with a few clock pins spread over up to 50 um, and the far pins of such a net broke the slew limit. After the tree is built, every leaf net with a clock pin slower than 55 ps on the placement estimate (about 40 ps routed) is split in two along its longer side. A copy of its buffer, on the same parent net and placed at the centre of the far half, drives that half, so the branch keeps its depth. The split is made once, since each copy adds a load to the parent net.

The tree builder balances the gated branches against the free ones only coarsely, and the leaf nets of one branch can arrive 30 ps apart. Two passes then bring the leaves toward the mean arrival of the flops. A leaf more than 20 ps behind the mean is driven from its parent buffer's input, one level higher up. A leaf more than 8 ps ahead of the mean gets a ``BUFx4`` ahead of its leaf buffer, and the arrivals are estimated again before the next one is added, for up to four rounds. The leaf buffer still drives the leaf, so its slew is kept. On the placement estimate the two passes took the skew from 67.2 ps to 44.5 ps and removed 255 hold buffers (run ``clock6`` in ``runs/clock.rst``). On the routed wires of run ``full3`` the skew was 57.6 ps; the clock trim of the post-route stage (below) took it to 37.7 ps in run ``full5``.

The six SRAM clock pins are disconnected before the tree is built, because the tree builder otherwise puts them on a macro tree of their own that arrives about 150 ps early. Afterwards each pin gets a ``BUFx12f`` of its own next to the macro. The buffer is fed from the net of the tree, above the clock gates, that brings the pin nearest the mean arrival of the lane flops (those that launch into the SRAM or capture from it). An SRAM clock pin takes 25 fF, so hung straight on a leaf net it slowed every flop there and arrived up to 63 ps late. Each SRAM clock pin must arrive within 40 ps of its lane flops at both corners.

After the tree the constraints are read again with ``clock_tree_built`` set to 1, so that the port budgets count from the mean clock arrival at the registers. Setup is then repaired at SS and hold at SS and FF together, with 5 ps of hold margin, before the cells are legalized again. The input ports get 10 ps of hold margin more than the rest (a minimum input delay of -10 ps in the flow alone), because the routed clock arrivals at their flops came out up to 15 ps later than the estimate.

Routing
-------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with capacity taken off M2 (50%), M3 (30%), M4 and M5 (20%) and M6 and M7 (10%). The lag-bank channels hold the register-file halves, the hold buffers and the SRAM pin escapes, so M2 and M3 there set the limit. Global routing must end with no overflow. Timing is then repaired against the global-route parasitics, hold with 10 ps of margin (input ports 20 ps), and the moved nets are routed again. If legalizing the hold buffers leaves a hold miss, hold is repaired once more and the moved nets are routed again, and the stage stops before detailed routing if more than 25 ps of setup or 5 ps of hold slack is missing. ASAP7's technology LEF has no antenna rules, so no antenna repair is made. Detailed routing uses M2 to M7, with M1 for pin access only. M8 and M9 carry only the supplies.

Repair on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock arrivals after routing differ from the global-route estimate by a few ps, enough to leave some short paths (scan hops, mostly) short of hold and some paths into port registers short of setup, and a few high-fanout nets from placement exceed the slew limit on their routed wires. The ``eco`` stage works in up to four rounds, each an OpenROAD session of its own. Round 1 reads the routed database with the SPEF of the routing stage; each later round reads the database and SPEF of the round before. A round repairs slew and capacitance with 5% of margin (with ``scan_en`` free, as in the routing stage), then setup at SS with 3 ps of margin, then hold at SS and FF with 5 ps, and legalizes the new and resized cells. Every net whose pins changed, or whose cells were resized or moved, loses its wires and is routed again. The other nets keep their wires and their guides, so that the detailed router can move them out of the way of the new cells. With their guides cleared, their wires were fixed and about 250 violations stayed. When the router rips up such a net at a pin that has no access point, it stops with DRT-1231 (run ``rev3``, round 1, at an SI pin of the register file). The round then takes up the wires of every net on that pin's cell and routes again, and lists the pins in a file beside its output. If the second attempt fails too, make runs the round once more in a new session, which takes those nets up before routing. The clock-fix and hold-fix stages route in the same way. The round then extracts its own wires and writes its SPEF. A round after the first whose input has no setup, hold, slew or capacitance miss passes its input on unchanged.

The first round trims the clock tree before it repairs. The leaf balancing of the tree stage works on placement estimates, which read the routed arrivals about 24 ps late on average with a spread of 2.6 ps, but miss the tails: long, loaded clock nets in the lag-bank channels and one early leaf. The trim measures each leaf's mean arrival over its flip-flops at SS on the extracted wires, without derates. The parent buffer of a leaf more than 20 ps behind the mean over all flip-flops gets a driver of its own, a copy of the buffer above it placed beside that buffer, which relieves the loaded net between them. Where the buffer above hangs on a clock gate, whose output keeps one load, the parent is taken out and its loads move to its input net. A leaf more than 16 ps ahead of the mean gets a ``BUFx4`` ahead of its leaf buffer. Every decision is taken on the tree as routed before any change, and the constraints are read again afterwards, so that the port budgets follow the trimmed tree. The clock nets that the trim changes are routed again with the rest.

Rounds are needed because the repair works on estimates for the nets that it touches: a net whose trial change is undone keeps a global-route estimate. In run ``full3`` (one round) a flop output that feeds an SRAM data input read 17 fF in place of the extracted 11 fF, so the repair passed a path that the routed wires left 3.5 ps short of hold. The parasitics are read from a SPEF rather than extracted in the same session before routing, because extraction rewrites the wires in the database and the router then reports violations all over the die. Neither the kit's Liberty nor the constraints set a fanout limit, so fanout is not counted (OpenSTA's fanout count crashes without a limit).

Clock fix
~~~~~~~~~

The trim of the first round keeps a gated branch's root buffer when taking it out would hang more than four loads on the clock gate, because the gate's ICGx1 then drives them too slowly (in run ``rev2`` lane 1's result branch went 200 ps late that way and broke hold). Such a branch can stay late as a whole, and a leaf net of copies that sit near their own loads can have slow far pins. A clock-fix stage after the rounds (``flow/clock_fix.tcl``) measures the arrivals and clock-pin slews at SS on the extracted wires, without derates, as the clock check takes them. Every decision is taken on the tree as routed, before any change. A gated branch more than 20 ps behind the mean takes its gate's clock from the input of the buffer that drives the gate, one level higher up, unless that buffer's delay is more than twice the lateness. A leaf more than 20 ps behind the mean, outside such a branch, is driven from its parent buffer's input under the same rule. A leaf net with a clock pin slower than 55 ps is split in two along its longer side, as in the clock-tree stage, and its buffer moves to the centre of the half that it keeps, since it can stand far from both halves (in run ``rev3`` a leaf buffer of lag slot 3 kept three flip-flops 45 um to its right and 40 um below it, which read 76 ps of clock-pin slew at TT in sign-off against the limit of 60 ps). The global router's incremental mode is opened before the first change, so that the new nets are routed. The stage then repairs setup and hold as a round does, routes the touched nets again and writes ``5_clock.odb``, which the hold-swap stage reads.

A hold miss that is left after the clock fix is mended without routing (``flow/hold_swap.tcl``): for each failing path, nearest the endpoint first, a cell takes the next slower threshold flavour (SLVT to LVT, LVT to RVT), which keeps its footprint and wires, and the swap is undone if it brings the worst setup slack below zero (or below its value before the swap, where that was negative already) or gains no hold. A swap that costs setup but leaves the worst setup slack at or above zero stays. Cells are slowed one at a time along each failing path, so a path can take several swaps. The stage writes ``5_swap.odb``. A miss that no swap can take (the cells on its path are RVT already) gets hold buffers from the resizer in a last stage (``flow/hold_fix.tcl``), which routes only the nets whose pins changed and writes ``5_hold.odb``; with no miss left it passes its input on.

The trim and the clock fix each decide once on the routed tree, so a raise that loads an upper net can leave other leaves late. The last stage before the final one (``flow/clock_swap.tcl``) measures the flip-flop arrivals at SS without derates and gives the clock buffers above every flip-flop more than 14 ps behind the mean (its leaf buffer and two levels up) the SLVT flavour, which keeps footprints and wires. A raise of the clock fix can also overshoot (in run ``rev3`` a split leaf of three fill-bank copies ended 26 ps ahead of the mean, for 41.8 ps of skew), so the stage then gives the leaf buffer of every flip-flop more than 20 ps ahead of the mean the RVT flavour. It writes ``5_clock_swap.odb``. The clock fix and the clock swap move arrivals after the last repair. The setup-swap stage (``flow/setup_swap.tcl``) mends the setup misses that they leave without routing. Along each failing path at SS a logic cell takes the next faster flavour (RVT to LVT, LVT to SLVT), the slowest stage first, and the swap is undone if it gains no setup on its path or brings the worst hold slack below zero (or below its value before the swap, where that was negative already). Flip-flops, clock gates and SRAMs keep their flavour. The stage writes ``5_setup_swap.odb`` for the final stage. In run ``rev3`` it sped up one buffer of the held write-back select, from -15.7 to +7.7 ps.

Fill and stream-out
-------------------

Every row is filled with ``FILLER`` and ``FILLERxp5`` cells, and the tap cells stay in place. Decap cells are not used after routing, because they can break the spacing to the wires. The supplies are connected again after fill. The fill starts from ``5_eco.odb``. The database, the DEF and the netlist are written before extraction, since extraction drops the router's patches.

The GDS is streamed by KLayout from the DEF, with the platform's layer map and a copy of its technology file whose LEF paths count from the DEF's folder. Streamed from another folder, the GDS loses its signal vias with only a warning. The standard cells stay instances of the kit's layouts. The SRAMs have no layout and are left as empty cells, which the sign-off checks take as black boxes. Pins are drawn on datatype 251 with their labels on datatype 2.

Timing at the end of the flow is taken from one extraction with the platform's rules (``rcx_patterns.rules``), read for each corner, with the functional constraints.

Scan
----

Every flop is mapped to a cell that has a scan twin (``DFFHQx4`` is not used), and the floorplan step replaces each ``DFFHQNx1`` to ``DFFHQNx3`` by ``SDFHx1`` to ``SDFHx3`` of the same flavour, with its shift enable on ``scan_en``. After global placement the scan flops are ordered along a serpentine over horizontal bands of eight rows (2.16 um), and the order is cut into 8 chains from ``scan_in[i]`` to ``scan_out[i]`` whose lengths differ by at most one flop (equal where the flop count is a multiple of 8). A chain never ends on a register that samples an input port directly. Each ``scan_out`` is the chain's last output ANDed with ``scan_en``. The tie cell that held ``scan_out`` low in the RTL is removed, or renamed where it also drives other constants, so that no net keeps a port's name. ``SDFH`` has only an inverted output, so every stage of a chain inverts. The SRAMs and clock gates are not scanned, and the SRAM chip enables are forced off while ``scan_en`` is high.

Revision 2 timing
-----------------

Revision 2 builds the one layout at 888 ps (``func_period`` in ``flow/settings.tcl``), and the same database is signed off at 888 and at 941 ps. Run ``grade888`` (``runs/grade888.rst``) timed the routed release 1.1 database at 888 ps and found 12 groups below zero at SS, from 941 ps sizing of cells that the ECO of release 1.1 kept, fan-out trees behind single select registers, clock-gate enables decoded in the cycle that they gate, and the reset's port path. The RTL side of the plan is in the Jewelry-CFM specification, Revision 2. The physical side:

* Vt mix: the flow keeps LVT for the flip-flops, builds the clock tree in LVT and gives SLVT only to the clock buffers that the clock-swap stage picks, and lets synthesis and repair choose among LVT, RVT and SLVT for the logic. Release 1.1 used 11.7% SLVT against the cap of 32%; the repair at 888 ps takes more, and the Vt check holds the share under the cap. No flavour is forced, because the share is spent where the repair finds slack missing.
* Lanes against the register file: the floorplan is kept. The register-file halves sit in the lag-bank channels beside their lanes, and no group of ``grade888`` is a long wire between them; the fill and read-data groups come from fan-out, which the copies take away.
* Clock tree: the flow is kept. A clock gate sits at the root of its gated branch, so its clock pin arrives 130 to 200 ps before the leaves, and an enable decoded in the cycle that it gates loses that time. The plan moves the slot decodes into registers rather than skewing the tree.
* Macro positions, the power grid, the pins and every other flow setting are kept. A change needs a reason from a report of a revision 2 run, recorded in its run record.

Constraints
-----------

The constraints are one file per mode and a common file, arranged by clock and interface. SDC units are ps and fF, as in the kit's standard-cell Liberty.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Period
     - ``scan_en``
   * - ``constraints/jewelry_cfm_func.sdc``
     - functional (sign-off)
     - ``func_period``: 888 ps in the flow and the 1.125 GHz sign-off configuration, 941 ps in the 1.0625 GHz one
     - held at 0
   * - ``constraints/jewelry_cfm_shift.sdc``
     - scan shift (sign-off)
     - 10 ns
     - held at 1
   * - ``constraints/jewelry_cfm.sdc``
     - common to both
     - from the mode file
     - from the mode file

The flow times and repairs the design in the functional mode, as it is signed off. Sign-off holds ``scan_en`` constant in both modes, so the path from ``scan_en`` to the SE pins is never timed, and the scan-in hold paths into the SI pins are timed in the functional mode as well as in shift. The flow frees ``scan_en`` only for port buffering and electrical repair, so that the resizer buffers its tree of about 6,500 loads and the scan outputs, which are constant while ``scan_en`` is 0, get their port buffers.

The clock has 28 ps of setup and 8 ps of hold uncertainty in every mode. Cell and net delays are derated by 5% early and late. The SRAMs have only a typical view, so their cell delays are derated by 10%.

Port budgets
~~~~~~~~~~~~

All budgets count from the mean clock arrival at the registers, through ``at_mean_arrival`` of the sign-off tool's SDC helper. Every minimum delay is 0, and every port keeps its hold check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (max)
     - Reason
   * - ``in_valid``, ``in_data`` (input), ``in_ready`` (output)
     - 376 ps
     - the specification's beamformer budget, in both directions of the stream
   * - ``out_ready`` (input), ``out_valid``, ``out_data`` (output)
     - 424 ps
     - the specification's estimator budget, in both directions of the stream
   * - ``rst_n`` (input)
     - 150 ps
     - see below
   * - ``scan_en``, ``scan_in`` (input), ``scan_out`` (output)
     - 25% of the period (222 ps functional at 888 ps, 235 ps at 941 ps, 2.5 ns shift)
     - see below

The stream budgets are the same in the shift mode, so that every port is constrained in both modes.

``rst_n`` comes from a register of the SoC reset logic in the abutting neighbour, close to the south pin. Its 150 ps covers that register's clock-to-output at the slow corner and the neighbour's port buffer, with margin. The budget matters because ``in_ready`` and ``out_valid`` are their flops ANDed with the raw ``rst_n``, so ``rst_n`` has a combinational path across the die to the north edge. That path has 888 - 28 - 150 - 424 = 286 ps to ``out_valid`` and 888 - 28 - 150 - 376 = 334 ps to ``in_ready`` at 888 ps (339 and 387 ps at 941 ps). The two reset pipeline registers near the south pin take ``rst_n`` with most of the cycle to spare.

The scan ports link the chains of neighbouring blocks through the SoC test network. A quarter of the period on each side leaves half of the shift cycle for the routing between blocks, and in the functional mode the same fraction keeps the ports constrained without shaping the logic.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_L``, which stands for the port buffer of an abutting ASAP7 neighbour (drive 4). Every output drives 3 fF, which is the input of such a buffer (0.53 fF) and about 10 um of wire on the neighbour's side at 0.19 fF/um, rounded up.

Flow
----

Each stage writes its database into ``build/jewelry_cfm/``. A stage runs again when the content of its inputs changes (scripts, settings, constraints, RTL, the upstream database). Make compares a stamp file that holds the SHA-256 of those inputs and is rewritten only when they differ, so a fresh checkout does not rebuild a stage whose inputs are unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``make synth``
     - ``flow/synth.tcl`` (Yosys)
     - ``1_synth.v``: flat, register names kept, flops without ``DFFHQx4``, LVT, RVT and SLVT at the slow corner, no adder cell map, ABC mapped for delay against ``func_period`` (888 ps), flip-flops of registers named ``*_copy*`` kept
   * - ``make floorplan``
     - ``flow/floorplan.tcl``, with ``macros.tcl``, ``pins.tcl``, ``scan_replace.tcl`` and ``pdn.tcl``
     - ``2_floorplan.odb``: core, macros, halos, pins, taps and grid
   * - ``make place``
     - ``flow/place.tcl``, with ``scan_stitch.tcl`` and ``report.tcl``
     - ``3_place.odb``: timing-driven global placement, scan chains, port buffers, electrical and setup repair at the slow corner, detailed placement, and reports of timing, area and threshold flavours
   * - ``make cts``
     - ``flow/cts.tcl``, with ``corners.tcl``
     - ``4_cts.odb``: clock tree, SRAM clock buffers, setup repair at SS and hold repair at SS and FF, detailed placement, and reports of timing, skew and SRAM clock arrivals
   * - ``make route``
     - ``flow/route.tcl``
     - ``5_route.odb`` and ``5_route.def``: global route, repair against its parasitics, detailed route, and timing on the extracted wires
   * - ``make eco``
     - ``flow/eco.tcl``
     - ``5_eco_1.odb`` to ``5_eco_4.odb``, each with its SPEF, and ``5_eco.odb``: slew, capacitance, setup and hold repaired on the routed wires in up to four rounds (the first also trims the clock tree), the touched nets routed again
   * - (with ``make finish``)
     - ``flow/clock_fix.tcl``
     - ``5_clock.odb`` and its SPEF: a late gated branch raised one level, slow leaf nets split, setup and hold repaired, the touched nets routed again
   * - (with ``make finish``)
     - ``flow/hold_swap.tcl``
     - ``5_swap.odb``: the last hold misses mended by a slower flavour of a cell on the path
   * - (with ``make finish``)
     - ``flow/hold_fix.tcl``
     - ``5_hold.odb``: hold buffers for the misses that no swap takes, their nets routed again
   * - (with ``make finish``)
     - ``flow/clock_swap.tcl``
     - ``5_clock_swap.odb``: the clock buffers above late flip-flops in SLVT and the leaf buffers of early ones in RVT, no routing
   * - (with ``make finish``)
     - ``flow/setup_swap.tcl``
     - ``5_setup_swap.odb``: the last setup misses mended by a faster flavour of a cell on the path, no routing
   * - ``make finish``
     - ``flow/final.tcl``, then KLayout
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef`` and ``6_final.gds``: fill, extraction and timing at SS and FF
   * - ``make views``
     - ``flow/views.tcl``
     - ``views/``: LEF abstract, Liberty at SS and FF (written at 888 ps), netlist, SPEF, GDS and the SDC of each mode, with the functional mode at 888 ps and at 941 ps
   * - ``make picture``
     - ``flow/picture.tcl``
     - ``reports/layout.png``, the final layout without the supply nets
   * - ``make ci-place``
     - ``flow/check_place.tcl``, ``flow/check_floorplan.tcl``
     - fails on a constraint warning, an unconstrained endpoint, an illegal macro, a loose supply pin or a missed floorplan target

``flow/check_place.tcl`` reads the placed database once for each sign-off mode. It fails on any warning while the SDC is read (an object that matches nothing), on any finding of ``check_setup``, on a macro that is not placed, not inside the core, overlapping another, off its M4 tracks or in an orientation other than R0 and MY, on ``check_placement``, on a supply pin that is not on its net, and on ``check_power_grid`` for either net. OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1, so the shift-mode check alone also holds the gates' SE pins at 0, which leaves the gated registers timed.

``flow/check_floorplan.tcl`` holds the settings in ``flow/settings.tcl`` and the databases to the specification's floorplan: a starting utilization of 52% within one point, a 1.8:1 core within 0.02, macro halos with their blockages and no rows under them, the orientations and positions of the macro row, the pin sides and the order of the pin-order file, and M8 and M9 free of signals. ``CHECK_SETTINGS``, ``CHECK_DB`` and ``CHECK_PART`` (``start`` for the floorplan database, ``placed`` for the placed one) point it at other inputs.

OpenROAD runs with 8 threads. Yosys runs with ``TMPDIR`` set to ``/tmp``, since ABC hangs where the path is long.
