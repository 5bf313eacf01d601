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
     - Testbench runs ``workload`` and ``forward``, RTL assertions on bank access and write-back latency, and coverage of both write-back sources and of the double write at a pass end.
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
     - ``config`` and ``backpressure`` runs (status requests under a full output stage and between results), and the compound bound of the bench monitor (``monitor/compound``) in all nine testbench runs of run ``full7``, at most 5 cycles after acceptance with backpressure cycles excluded.
   * - 10
     - The straight lag write-back at edge 7 did not close with the plan's own clock allowances. 860 ps of path, 28 ps of uncertainty and 40 ps of SRAM-to-lane skew leave 13 ps for on-chip variation on clock paths of up to 300 ps, and a 5% derate on the data path alone adds 43 ps. With an ideal clock the path showed 53 ps of slack, so the miss would appear only after clock-tree synthesis.
     - serious
     - The write-back always comes from a register: the lane result register at edge 8, or the lag file's write-back register at edge 9 when the bank is read at 8. Both meet the limit of 8 cycles after the bank read. A slot is released at its write-back edge.
     - Lag bound of the bench monitor (``monitor/lag``) in all nine testbench runs of run ``full7``, at most 8 cycles from the bank read to the write-back, and placed timing at the slow corner.
