Jewelry-CFM design review
=========================

The architecture was reviewed before design work by working concrete cases through it: ordinary operation, limits and mode changes, the timing budgets, and the hazards of the bank schedule and the register file. A second pass over the plan added the last two rows. Each row gives the failing case, its severity, the fix that is now in the Jewelry-CFM specification (or the reason for none), and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two lag write-backs needed the packer's read ports for two slots in one cycle. At the end of every final-angle pass (1,024-pixel tile, 8 angles, frames 1 to 14) pair 505 waited for bank 1 until the edge at which pair 506 found bank 0 free. With 8-pixel tiles and one angle it happened at every tile end. Serialising the two pushed a write-back to 8 cycles, or to 13 with the packer first.
     - serious
     - The write-back takes the lane result register, not a register-file read port. A write that waits goes through one write-back register per pixel. R2 and R3 serve only the packer.
     - Testbench runs ``workload`` and ``forwarding``, the RTL assertions on bank access (no read and write, or two writes, of one bank in a cycle), the bench monitor's ``monitor/lag`` item (every lag write-back within 8 cycles of its bank read, in all nine runs), and coverage of both write-back sources and of the double write at a pass end. No RTL assertion measures the write-back latency.
   * - 2
     - 14 entries were claimed to keep the full rate, but a slot released at its macro write is reused 7 issues later one cycle too early, so a final-angle pass issues 7 pairs in 8 cycles (0.982 pairs per cycle on the workload, below 0.99).
     - minor
     - 16 entries (8 slots) is the full-rate depth. The specification states the release rule and derives the smallest full-rate depth.
     - ``workload`` run prints ``pairs_per_cycle``, held to the goal of 0.99 by the sign-off goals.
   * - 3
     - With ``rst_n`` registered twice, ``in_ready`` and ``out_valid`` stayed high for up to three edges after ``rst_n`` was first sampled low, so beats were accepted into logic that was being cleared.
     - serious
     - Both ports are their flip-flops ANDed with ``rst_n`` itself. The ``rst_n`` budget covers the path from the south pin to both gates.
     - ``reset`` run (mid-traffic in every phase, minimum length, access in the first cycle after ``in_ready`` rises), the testbench's check that no transfer completes while ``rst_n`` is low, and the four-state simulation after reset.
   * - 4
     - The 22-bit accumulators can never saturate (at most 15 rounded terms of at most 64,993), so the clamp arm can't be covered and its mutants can't be caught.
     - minor
     - The clamp stays, the specification derives the bound, and the arm has a coverage exclusion with that reason.
     - Coverage report with the exclusion matched, and the mutant report.
   * - 5
     - The product stage as first drawn (two 16 x 16 products summed in carry-save, 32 rows, 8 adder levels) takes about 1,110 to 1,200 ps in LVT at the slow corner against 941 ps.
     - serious
     - The filter stage Booth-recodes y[n-1], the product stage reduces to four rows, and the round stage finishes the reduction, the carry-propagate add and the rounding. The lane keeps four stages.
     - Placed timing at the slow corner, with the worst path of each lane stage in the run record.
   * - 6
     - The 12 x 8 weight multiply with its rounding add, between the input buffer and the issue edge, takes about 1,070 ps in LVT at the slow corner.
     - serious
     - The weight product is registered in carry-save form at issue, and its rounding constant is folded into the 15-bit sum add, which stays bit-exact.
     - Placed timing at the slow corner, and the ``limits`` run at extreme samples and weights against the model.
   * - 7
     - The straight write-back from the saturating add into the SRAM (about 860 of 941 ps) fails by about 67 ps if the SRAM clock pins arrive 150 ps early on a separate macro tree, as the tree builder does by default.
     - serious
     - SRAM clock pins are detached before clock-tree synthesis and hung on the register tree afterwards, with a budget of 40 ps between each SRAM clock pin and its lane flip-flops. Row 10 removes the path itself.
     - Clock-tree run record with the arrival at each SRAM clock pin, and the project's skew and insertion script on the final layout.
   * - 8
     - The macro area was miscounted as 6,908 um2. The LEF outlines give 7,022 um2, so the planned core gave 53.0% utilization.
     - minor
     - The floorplan takes the macro area from the LEF and the cell area from the first synthesis.
     - The floorplan check of starting utilization (52%) and aspect ratio (1.8:1) in CI.
   * - 9
     - Status beats had no storage or flow control between issue and the packer. With the output stage full and five configuration writes between tiles, the status beats had nowhere to go. Holding each request in the input buffer until the packer takes it instead broke the compound loop: with the last pair of an ensemble accepted at edge 0, a status request at 1 and the next sample at 2, the sample's sum was written 9 cycles after acceptance against a limit of 6.
     - serious
     - Every status-returning beat takes a register-file slot at issue and writes its status word there through W0. The packer drains result and status slots in allocation order, and issue stalls only when the slot at the allocation pointer is busy.
     - ``config`` and ``backpressure`` runs (status requests under a full output stage and between results), and the compound bound of the bench monitor (``monitor/compound``) in all nine testbench runs, at most 5 cycles after acceptance with only the edges held by output backpressure and its drain left out (``make check-monitor`` on the working tree of commit ``a2bd26d`` with the monitor changes of release 1.1). Run ``full7`` gave at most 5 with every edge of low ``in_ready`` or ``out_ready`` left out.
   * - 10
     - The straight lag write-back at edge 7 did not close with the plan's own clock allowances. 860 ps of path, 28 ps of uncertainty and 40 ps of SRAM-to-lane skew leave 13 ps for on-chip variation on clock paths of up to 300 ps, and a 5% derate on the data path alone adds 43 ps. With an ideal clock the path showed 53 ps of slack, so the miss would appear only after clock-tree synthesis.
     - serious
     - The write-back always comes from a register: the lane result register at edge 8, or the lag file's write-back register at edge 9 when the bank is read at 8. Both meet the limit of 8 cycles after the bank read. A slot is released at its write-back edge.
     - Lag bound of the bench monitor (``monitor/lag``) in all nine testbench runs of run ``full7``, at most 8 cycles from the bank read to the write-back, and placed timing at the slow corner.

Filter bypass ECO plan
----------------------

The plan of the filter bypass ECO (release 1.1) was reviewed once before the ECO was built, from the requirements, the Jewelry-CFM specification, the interface document and the plan alone, by working concrete cases through it: a mode write at a tile boundary in both orders, reset in mid-tile in bypass, the frame-0 path at E = 4 and 16, the status beat for every kind of write, the accumulator bound, and the timing of each new gate. The cases that held are listed after the table. Each row gives the failing case, the fix or the reason for none, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - E1
     - A write of 1 to register 5 inside a tile would return a status beat with no error bit if the 1.0 logic set error bit 101 only for known registers, because the edit clears bit 102 for register 5. The interface document's sentence that a write to an unknown register "sets only the unknown-register error" also contradicted its own table, in which every write inside a tile gets bit 101.
     - None needed in the logic: bit 101 is a configuration write while a tile is open, for every register number, and the edit leaves it alone. The interface sentence now says that a write to an unknown register never sets the out-of-range error.
     - The equivalence check of the ECO layout against the patched RTL (bit 101 unchanged), and the testbench's mode write inside a tile.
   * - E2
     - The new gate on status beat bit 111 sits after the packer's forward select, so it also lengthens the forwarded result path (W3 into the output stage at edge 7), whose slack the plan did not quote.
     - None: a status word never forwards, but the forward select and the stored select share one 1.0 gate, so the new term joins after it. The path into ``out_data[111]`` had 135.6 ps of slack at SS in release 1.0, and the ECO figure is given in the run record.
     - ECO run record, slack into ``out_data[111]`` and ``second_q[111]`` before and after.
   * - E3
     - The new OR gate on fill bit 111 also lengthens the lag-bank read path into the ten slots (R0 bit 5 of pixel 0), whose slack the plan did not quote.
     - None needed: that path had 172.7 ps at SS in release 1.0 (an estimate, since the SRAM model is typical only). The ECO figure is in the run record.
     - ECO run record.
   * - E4
     - The other edited endpoints (status bits 100, 102 and 111, ``filter_mode_q`` behind the status clock gate's enable, and the input buffer outputs, which gain a load and feed the weight products) had no slack quoted.
     - The run record tabulates the 1.0 slack and the ECO slack of each endpoint group that changes.
     - ECO run record.
   * - E5
     - The five new flip-flops hang on existing leaves of the free clock and the status clock gate, so those leaf nets are routed again and their other sinks can arrive later, while the frozen table keeps the clock tree.
     - The frozen check compares the tree's buffers, places and sinks, and excepts only the five new sinks. The arrival of every flip-flop is checked by the clock check and by sign-off's skew and slack items on the ECO layout.
     - ``clock_tree`` item of the frozen check, the own clock check and the sign-off clock items on the ECO.
   * - E6
     - Nets routed again in the lanes can move neighbouring wires of the block's worst path (Booth code to product rows, +5.2 ps), and no 1.0 cell may be resized to recover.
     - Setup and hold must stay non-negative at every corner in both modes on the ECO layout. The repair may buffer new nets, and a later round repairs on the extracted wires.
     - Sign-off slack items on the ECO.
   * - E7
     - The cell goals would count the fill that is removed under the new cells and put back.
     - None needed: the frozen check's cell figures count no fill (108 cells added on the placed edit, with fill removed).
     - ``goals`` of the ECO configuration.
   * - E8
     - The tests that separate the three-flip-flop carry from a mode wired straight to the lanes were not listed, nor the interface row for a mode write right after a tile's last sample beat. Each added scan flip-flop also inverts its chain once more.
     - The interface document has the row, and the testbench has the directed cases. The scan shift check runs every chain of the ECO layout at its new length.
     - Testbench run ``bypass``, the mutants of the ECO configuration, and the scan shift check on the ECO layout.
   * - E9
     - The specification gave the bypass term range as -16,248 to 16,256, but the imaginary part reaches -532,554,240 (yI[n] = yQ[n] = yQ[n-1] = -16,320, yI[n-1] = 16,312), which rounds to -16,252.
     - The specification now gives -16,256 to 16,256. The bound on R1 (15 x 16,256) was already right.
     - Specification, Accumulator bound.

Cases that held: the three pairs before a boundary write keep the old mode and the next tile's first pair takes the new one, with no idle cycle for an odd P; the status bit for writes of 0, 1, 2, 0xFFFFFFFF, a register 6 write, a status request and a reserved beat, with bits 141:112 zero; reset in mid-tile clears the register and the carry, and the next tile is filtered; frame 0 in both modes at E = 4 and 16; hits, misses and the D = 4 forward all pass the clear, since it follows the operand register; the W0 status term is gated by the status write; the bound holds in both modes; the edit table adds up to 108 cells. The review did not read the netlist, the scripts or any slack beyond the three that the plan quotes.

Revision 2 plan
---------------

The plan of revision 2 (Jewelry-CFM specification, Revision 2) was reviewed once before the revision 2 RTL was settled, from the requirements, the specification and the physical side of the plan alone, by working concrete cases through it: the lag write-back with copied registers and early decodes, forwarding at D = 4 with 8-pixel tiles, the filter bypass at frame 0 and across a mode write at a tile boundary, reset in mid-tile, the timing budget of each changed stage at 888 ps with 28 ps of uncertainty and 5% derates, and the SRAM paths. The review did not read the RTL, the testbench, the scripts or the run records. Each row gives the failing case, the fix or the reason for none, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan called the packer's forward test "the OR of the one-hot result write with the one-hot head". Read literally, the test is true whenever any slot is written, so at P = 4 with one angle a result slot at the head would be taken at I+1 to I+5 with its stale data.
     - serious (wording)
     - The test is the OR over the slots of the head bit AND the result-write bit, one AND-OR level, as the RTL builds it (``|(result_slots & head_slots)``). The specification now says so.
     - Testbench runs ``forwarding`` and ``workload`` (the D = 4 forward into R2 and R3), bit-exact on the RTL and the netlists.
   * - 2
     - The plan did not say whether the four read-pointer copies of the input buffer are reset. Unreset, a copy left at 1 by a reset after an odd number of issues would select entry 1 for good, so the first configuration write after reset would load stale weights.
     - serious (wording)
     - The copies are cleared with the write pointer, as the original was, and each toggles on every issue. The specification's plan now names their reset.
     - Testbench run ``reset`` (reset in mid-traffic in every phase, configuration writes first after reset), the four-state reset simulation of the own checks.
   * - 3
     - The plan gave no load or reset rule for the one-hot slot-write registers. A clock-gated ``high_selects`` that kept a stale bit would give a later status word the lane's data, and a stale ``high_writes`` bit would hold a slot's clock gate open.
     - moderate
     - The three registers load at every edge, without a clock gate, from decodes qualified by the pipeline's valid bits, and they are reset. The specification now states it.
     - Testbench runs ``config`` (status requests after a tile) and ``reset``, and the four-state reset simulation.
   * - 4
     - Most copies load what their original loads, and flat synthesis merges equal flip-flops, so the fan-out trees could come back. The plan's count of 128 flip-flops did not match the copies it listed (about 285).
     - moderate
     - Every copy is named ``*_copy*`` and synthesis keeps the flip-flops of such registers (``flow/synth.tcl``). The first synthesis without it merged most of the lane copies (960 to 969 flip-flops in lane 0); with it the netlist holds 6,814 flip-flops against 6,497 (317 more) and 111 um\ :sup:`2` more cell area, and the starting utilization is 52.7%. The specification gives these figures.
     - Synthesis report of each run, the floorplan check's starting utilization.
   * - 5
     - The held write-back clock gate was left to the flow because its enable depends on the issue decision of the same edge. Only the choice of the SRAM write needs that decision: the held register could load at every non-final-frame result of its bank from a registered enable, with the decision kept on a write-pending flip-flop.
     - moderate
     - Not taken into revision 2: the flow met this enable after the clock tree in runs ``base888`` (+10.0 ps) and ``rev2`` (above the fifth-worst path, +16.0 ps), and the change alters the bank-write logic that the RTL assertions and the bench monitor's write-back bound check. It is the first change if the gate's slack is negative on a routed revision 2 database.
     - Sign-off timing of the revision 2 database (the enable is a gating check of ``u_lag_file.u_held_gate``).
   * - 6
     - The SRAM read paths were left unchanged without a figure. With the fill and partial-sum selects copied, the path launched at the SRAM clock becomes the worst at those registers, on typical-only views with 10% derates, which may understate the slow-corner access.
     - moderate
     - The structural reason is now written: a cycle added to the lag read breaks the lag bound, and one added to the compound read moves the write onto the next read of the same word at P = 4. The slacks of paths from the SRAM outputs are measured on the routed database and given in its run record as estimates; a figure below zero goes to ``tb/pending``.
     - Run record of the revision 2 build (SRAM-launched paths at SS).
   * - 7
     - The plan's table of ``grade888`` showed nine negative worst slacks and a filter-stage row at +39.8 ps, so it did not account for its 12 groups.
     - minor
     - The table now names all 12 groups (some rows hold two) and marks the filter stage as a group above zero, kept because its 275 ps of release 1.0 shrank to +39.8 ps through the bypass fan-out.
     - ``runs/grade888.rst`` lists every group with its count, worst slack and cause.
   * - 8
     - Several derived figures were still at 941 ps: the reset's budgets into ``in_ready`` and ``out_valid`` (387 and 339 ps, now 334 and 286 ps), the scan port budget (a quarter of the period, 222 ps at 888 ps) and the margin of a lag write straight from the saturating add (about 13 ps at 941 ps, about -40 ps at 888 ps).
     - minor
     - The specification and the physical design document give these figures at both periods.
     - Sign-off timing of both configurations (port budgets from the locked limits).

Cases that held: the lag write-back lands 7 or 8 cycles after its bank read, since no register was added between the read and the write-back; forwarding at D = 4 with 8-pixel tiles, with the one-hot result write loaded at I+1 for the write at I+2 and only one result write per edge; the filter mode copied with the operand at edge 3 from the edge-2 flip-flop keeps its pair through non-final angles, status beats and a mode write at a tile boundary with one angle, and frame 0 in bypass gives y[0] = x[0] with a zero R1 term; reset in mid-tile, where the data copies are qualified by reset valid bits and cannot write or select before the first beat issues; the slot clock-gate enables, which now start at a flip-flop and keep about 330 ps by the review's estimate; the SRAM writes from registers; the throughput, the compound bound and LAG_ENTRIES, since the issue rules are unchanged. The product stage with the copies and the packer's head-kind select were left open by the review, to be settled by placed and routed timing.
