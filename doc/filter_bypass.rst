Filter bypass ECO
=================

Release 1.1 adds configuration register 5, the filter mode, as a functional ECO on the routed and signed-off database of release 1.0. With bit 0 set the clutter filter is bypassed, so y[n] = x[n] in every frame, for tissue Doppler imaging. The register, its status bit and the arithmetic are defined in the Jewelry-CFM interface document (Configuration registers, Status beat, Arithmetic) and the Jewelry-CFM specification (Clutter filter and products, Accumulator bound).

The 1.0 design is frozen. Its RTL, testbench, constraints and flow scripts are not edited, so ``make`` still rebuilds every 1.0 database bit for bit. The change lives in ``eco/filter_bypass/``: a patch to the RTL and one to the model and testbench, which make applies to copies under ``build/filter_bypass/src``, and the scripts that edit, place, route and repair the 1.0 database.

RTL change
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``cfm_input``
     - register 5 (``filter_mode_q``, reset 0) with its range check (0 or 1), status bit 111 (the register after the beat), and the mode carried with each pair in ``edge1_bypass_q``, ``edge2_bypass_q`` and ``edge3_bypass_q``, the last driving ``filter_bypass``
   * - ``cfm_correlator_lane``
     - ``filter_bypass`` clears x[n-1] in front of the filter stage's subtractor
   * - ``cfm_lag_file``
     - the status word written through W0 is 112 bits wide
   * - ``cfm_output_packer``
     - a status beat takes bits 111:0 from its slot
   * - ``jewelry_cfm``
     - the new nets between the units

A pair reads the mode at issue (edge 1), like every other register, and the filter stage acts between edges 3 and 4. A mode write can be accepted at the edge right after the last sample beat of a tile, while that tile's last pairs are still in the lanes, so the mode travels with the pair through the three pair-control flip-flops and reaches the lanes from the third. The write updates ``filter_mode_q`` at the edge at which it issues, so a sample beat that issues one cycle later already reads the new mode.

Where the bypass sits
---------------------

The filter stage computes y = x - x[n-1] from the operand register, and its worst setup slack in release 1.0 is 275 ps at the slow corner (lane 0, into the Booth code registers). The operand register's own input, which carries the register-file read and the W2/W3 forward, has 120 ps, and the block's worst path (Booth code to product rows, +5.2 ps) lies one stage later. Clearing the subtrahend at the output of the operand register therefore adds one gate to a path with 275 ps of slack and nothing to the register-file-to-operand path or to the product stage. Clearing x[n-1] in place of selecting x also leaves frame 0 unchanged: its initial state x[-1] = x[0] is cleared like any other, and y[-1] = 0 comes from the initial state as before.

Netlist edit
------------

No tool computes a functional patch, and a new synthesis of the patched RTL restructures every cone (46,201 cells against 46,319). The patched RTL is synthesized with the 1.0 settings all the same, because its netlist is the reference of the equivalence check. The database is edited by ``eco/filter_bypass/edit.tcl``, which adds gates on nets that the 1.0 netlist already has, so no arithmetic cone is rebuilt.

.. list-table::
   :header-rows: 1

   * - Function
     - 1.0 nets reused
     - Gates added
   * - write to register 5
     - D inputs of status bits 106 to 109 (register number, zero unless a configuration write)
     - NOR2, AND3
   * - value at most 1, and value bit 0
     - inverted outputs of both input buffer entries, bits 31:0, and the buffered branch of the read pointer that serves the slow side of the status and weight logic
     - 12 AND5, 2 AND4, 2 AND3, 2 AND2, INV, 2 AO22
   * - acceptance, next mode, register 5 and status bit 111
     - D input of status bit 110 (tile open), the status clock gate's enable, the internal reset
     - AND3, 2 AO22, 4 INV, NOR2, 2 scan flip-flops
   * - status bits 100 (out of range) and 102 (unknown register)
     - the 1.0 D inputs of those bits
     - AO21, AND2, 2 INV
   * - mode carried with the pair
     - none
     - 3 INV, 3 scan flip-flops
   * - x[n-1] cleared
     - inverted outputs of operand register bits 29:0 in each lane, whose subtractor loads move behind the new gate while the scan path keeps the flop output
     - 60 OR2, 2 INV
   * - status word bit 111 into W0
     - the fill data of bit 111 (bank read ANDed with the inverted status write), which feeds all ten slots
     - NOR2, OR2
   * - status beat bit 111
     - the stored status select and bit 111 of the head slot, both present as the select and data of bit 49
     - AO21

That is 108 cells, five of them flip-flops. The edit removes no 1.0 gate, and a check in the script removes any gate that it leaves without a load (none). The names of the new flip-flops are those that the patched synthesis gives (``u_input.filter_mode_q$_SDFFE_PN0P_``, ``u_input.edge1_bypass_q$_DFF_P_``, ``u_input.edge2_bypass_q$_DFF_P_``, ``filter_bypass$_DFF_P_``, ``status_word[111]$_DFF_P_``), so the equivalence check pairs them with the reference.

Each new flip-flop is the kit's scan flip-flop. ``filter_mode_q`` and the three pair-control flip-flops are clocked from a leaf of the free clock, as registers 0 to 4 are, and status bit 111 from a leaf of the status clock gate. Each takes the nearest leaf whose flip-flops all arrive at least 5 ps before the latest 1.0 flip-flop, because a new sink and the new wire of its leaf make that leaf a few ps later, and on the latest leaf that set the block's skew to 40.0 ps against a limit below 40. Each goes into the scan chain of its nearest 1.0 flip-flop, just ahead of it, and takes that flip-flop's scan enable. The chain lengths for the scan shift check are the 1.0 lengths plus the flip-flops added to each chain.

Layout steps
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Output
   * - patched copy and synthesis with the 1.0 settings
     - ``flow/synth.tcl`` on the copy
     - ``1_synth.v``
   * - netlist edit
     - ``edit.tcl``
     - ``7_edit.odb``
   * - fill removed, new cells placed near the cells that they connect to and legalized with every 1.0 cell locked, clocks and scan chains joined
     - ``place.tcl``
     - ``7_place.odb``
   * - repair of slew, capacitance, setup and hold with the 1.0 cells held (dont_touch, and locked around legalization), then the changed nets routed again
     - ``route.tcl``, in rounds on the extracted wires
     - ``7_route_N.odb``
   * - fill, netlist, extraction, GDS, views and picture
     - the 1.0 ``flow/final.tcl``, stream-out, ``flow/views.tcl`` and ``flow/picture.tcl``
     - ``6_final.odb`` and the hand-off views

The repair uses the 1.0 uncertainty, derates and margins, leaves the clock tree as it is (no new trim), and lists every cell that it resizes. The 1.0 cells are dont_touch for the electrical and setup repair. Hold repair must put delay buffers ahead of 1.0 flip-flops, which a dont_touch load refuses, so it runs with them released; it inserts buffers only, and the list of each round shows no 1.0 cell resized. Every net of a new cell, and every net whose pins changed, loses its wires and is routed again. Incremental global routing takes only nets made or changed while it is open, so the nets that the edit made in its own session are made again, under their names, inside that window, and the round fails if any signal net is left without wires.

Sign-off configuration
----------------------

``signoff/filter_bypass.toml`` includes the same locked limits. Its ``files.synth`` is the patched RTL's netlist and its design description lists the patched RTL and testbench. Its ``[frozen]`` table starts from the 1.0 ``6_final.odb`` and keeps ports, pins, pin order, outline, placement and clock tree, and the M8 and M9 supply wires. The exceptions are these:

.. list-table::
   :header-rows: 1

   * - Excepted
     - Reason
   * - fill cells (``FILLER_*``)
     - fill is removed before the new cells are placed and put back in the gaps that remain, so the cells under the new ones are gone
   * - the five new flip-flops
     - they are new sinks of the 1.0 clock tree, whose buffers, places and other sinks are kept

Its goals are set from the edit before the ECO is routed: the cells added (108 from the edit, with an allowance for the buffers of the repair), no cells removed and none resized, and the nets routed again (the nets of the new cells and of the moved pins, with an allowance for neighbouring nets that the router moves).

Verification
------------

The patched model and testbench state register 5 and test it in directed runs. The equivalence check of the ECO configuration compares the edited layout with the synthesized patched RTL register by register. The own checks (four-state reset, scan shift through every chain, Vt share, clock arrivals and the outline), the bench monitor and the view check run on the ECO layout as on release 1.0.
