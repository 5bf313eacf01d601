Jewelry-CFM specification
=========================

Jewelry-CFM is the color flow engine that sits between one beamformer cluster and its Doppler estimator in an ultrafast ultrasound scanner. It compounds the tilted plane-wave angles of each frame into one image per frame, removes stationary clutter with a first-difference filter along the ensemble, and accumulates the lag-one autocorrelation R1 and the power R0 of every pixel. The estimator turns R1 and R0 into velocity and power. The engine takes one pixel pair per cycle. Revision 2 (release 2.0) is the 1.125 GHz speed grade (888 ps) of the release 1.1 function, and the same layout is signed off at the specification's 1.0625 GHz (941 ps) as well; at 1.0625 GHz a pair per cycle gives about 500 color frames per second on a 32,768-pixel box at 8 angles and 16 frames. It is hardened as one flat ASAP7 macro with six SRAMs. The ports, beat formats and registers are defined in the Jewelry-CFM interface document, the floorplan, power grid and constraints in the Jewelry-CFM physical design document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Content
   * - input port and configuration decoder
     - ``cfm_input``
     - ``u_input``
     - two-entry input buffer, configuration registers, pair, angle and frame counters, issue control, bank scheduling and status words
   * - compound lanes
     - ``cfm_compound_lane``
     - ``u_compound_lane0``, ``u_compound_lane1``
     - weight product in carry-save form, rounding folded into the partial-sum add
   * - compound banks
     - ``cfm_compound_bank``
     - ``u_compound_bank0``, ``u_compound_bank1``
     - one fakeram_256x64 each, with its write register
   * - correlator lanes
     - ``cfm_correlator_lane``
     - ``u_correlator_lane0``, ``u_correlator_lane1``
     - operand register and four stages to the saturating accumulate
   * - lag-state register file
     - ``cfm_lag_file``
     - ``u_lag_file``
     - LAG_ENTRIES entries in pair slots, tags and hit logic, four write and four read ports, write-back registers
   * - lag banks
     - ``cfm_lag_bank``
     - ``u_lag_bank0_pixel0``, ``u_lag_bank0_pixel1``, ``u_lag_bank1_pixel0``, ``u_lag_bank1_pixel1``
     - one fakeram_256x128 each
   * - output packer
     - ``cfm_output_packer``
     - ``u_output_packer``
     - order queue of output slots, two-entry output stage
   * - wrappers
     - ``cfm_sram_256x64``, ``cfm_sram_256x128``, ``cfm_clock_gate``
     -
     - kit SRAM and clock-gate cells, with the SRAM chip enable forced off while ``scan_en`` is high

Lane 0 and every port named pixel 0 serve the even pixel of a pair, and lane 1 the odd pixel.

Arithmetic
----------

The definitions are given in the Jewelry-CFM interface document (Arithmetic). This section fixes the widths and shows that no intermediate value can overflow.

Weighting
~~~~~~~~~

A sample component s lies in -2,048 to 2,047 and a weight w in 0 to 255. The product s x w is exact in 20 signed bits. The weighted sample ws = floor((s x w + 128) / 256) lies in -2,040 to 2,039, because |s x w| is at most 2,048 x 255 = 522,240. The product is registered as two carry-save rows at the issue edge, and the next stage forms partial x 256 + row_a + row_b + 128 in one carry-propagate add and keeps the bits above bit 7. That equals partial + ws exactly, because partial x 256 is a multiple of 256.

Compounding
~~~~~~~~~~~

The partial image holds 15-bit signed I and Q for every pixel of the tile. Angle 0 starts from zero, and each later angle adds its weighted sample. After 8 angles a sum lies in -16,320 to 16,312, inside the 15-bit range of -16,384 to 16,383, so the sum needs no clamp. The sum after the final angle is the compound sample x[n] of frame n. It is passed to the correlator lane and is not written back.

Clutter filter and products
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter y[n] = x[n] - x[n-1] lies in -32,632 to 32,632 and is held in 16 signed bits. Frame 0 loads the initial state x[-1] = x[0] and y[-1] = 0, so y[0] = 0 and frame 0 adds nothing to R1 or R0.

With the filter mode (register 5) at 1, the filter is bypassed and y[n] = x[n] for every frame, y[0] = x[0] included, which lies in -16,320 to 16,312. The bypass clears the subtrahend x[n-1] in front of the filter stage's subtractor, so frame 0 needs no case of its own: its initial state still has y[-1] = 0, and its x[-1] is cleared like every other. The products, the rounding and the accumulation are the same logic in both modes. Each of the real part, the imaginary part and the power is a sum of two 16 x 16 products and is exact in 33 signed bits. It is rounded half up to 18 bits by adding 2^14 and shifting right arithmetically by 15.

Accumulator bound
~~~~~~~~~~~~~~~~~

The largest magnitude of a term before rounding is 2 x 32,632^2 = 2,129,694,848, so a rounded term lies in -64,993 to 64,993. With the filter on, an ensemble of at most 16 frames adds at most 15 nonzero terms to R0 and 14 to R1, so |R1| is at most 909,902 and R0 at most 974,895.

With the filter bypassed, y is a compound sample, at most 16,320 in magnitude, so a term before rounding is at most 2 x 16,320^2 = 532,684,800 in magnitude and a rounded term lies in -16,256 to 16,256. Frame 0 now adds its power to R0, so R0 sums at most 16 terms and R1 at most 15 (y[-1] = 0): R0 is at most 260,096 and |R1| at most 243,840.

In both modes R0 is a sum of at most 16 rounded powers of at most 64,993 each, so at most 1,039,888, and |R1| is a sum of at most 15 rounded terms of at most 64,993 in magnitude, so at most 974,895. Both lie well inside the 22-bit limits of 2,097,151 (signed) and 4,194,303 (unsigned). The accumulators therefore never saturate at legal settings in either mode. The clamp is kept, and its arm is excluded from coverage for this reason.

Lag word
~~~~~~~~

The state of one pixel is 128 bits, held in the lag banks, the register file and the lane result register in the same layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - x[n-1] I, signed
   * - 29:15
     - x[n-1] Q, signed
   * - 45:30
     - y[n-1] I, signed
   * - 61:46
     - y[n-1] Q, signed
   * - 83:62
     - R1 real, signed
   * - 105:84
     - R1 imaginary, signed
   * - 127:106
     - R0, unsigned

A compound bank word holds both pixels of a pair: pixel 0 I in bits 14:0 and Q in bits 29:15, pixel 1 I in bits 44:30 and Q in bits 59:45. Bits 63:60 are written as zero.

Position and issue
------------------

The input buffer holds up to two beats. ``in_ready`` is a flip-flop that is set when the buffer will hold at most one beat after the current edge, and it is ANDed with ``rst_n`` at the port. ``in_data`` is loaded into a buffer entry through that entry's clock gate, with no logic in front of the flip-flops.

The beat at the head of the buffer issues at an edge when it is allowed to, and leaves the buffer at that edge. Edge numbers in this document count from the edge at which the input port accepts a beat (edge 0). With an empty buffer the beat issues at edge 1.

Position counters hold the pair index p (0 to P-1), the angle a and the frame f of the next sample beat. Each sample issue advances them, pair first, then angle, then frame. After the last pair of the final angle of frame E-1 they return to zero and the tile count increments. A tile is open while any counter is nonzero. The tile configuration (P, A, E, the weights and the filter mode) is read at issue and carried with each pair, so a configuration write between tiles never reaches a pair in flight. The filter mode acts at the filter stage, three edges after issue, so it travels with the pair in two flip-flops beside the other pair control (edges 1 and 2), and each lane loads its own copy with the pair's operand at edge 3 (revision 2; release 1.1 held a third shared flip-flop that drove both lanes).

A pair of index p belongs to bank b = p mod 2, at word p div 2, in both the compound and the lag banks.

Issue rules
~~~~~~~~~~~

A beat issues at edge t unless one of these holds:

* It is a sample beat of bank b, and the beat issued at edge t-1 was a sample beat of bank b. One idle cycle is inserted. This happens only where a pass of a tile with an odd number of pairs returns from pair P-1 to pair 0.
* It needs a register-file slot and the slot at the allocation pointer is busy, as registered after edge t-1. A sample beat at the final angle needs a slot, and so does every beat that returns status (configuration write, status request, reserved beat).

Nothing else stalls issue. The lane pipelines and bank writes never stall.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Compound path
     - Lag path (final angle only)
   * - 0
     - beat accepted into the input buffer
     -
   * - 1
     - issue, weight products registered in carry-save form, compound bank b read (angle above 0)
     - issue, slot allocated, tag lookup, both lag macros of bank b read (frame above 0 and no hit)
   * - 2
     - sum register loaded with partial sum plus weighted sample
     - lag words written into the slot (W0, W1) after a read
   * - 3
     - compound write of bank b (angle below A-1), or at 4 from the bank's write register
     - operand register loaded with the state (R0, R1 or initial state) and x from the sum register
   * - 4
     -
     - filter stage: y = x - x[n-1] (y = x in bypass), Booth recoding of y[n-1]
   * - 5
     -
     - product stage: partial products reduced to four rows
   * - 6
     -
     - round stage: final reduction, 33-bit carry-propagate add and rounding
   * - 7
     -
     - saturating accumulate, result written into the slot (W2, W3) and into the lane result register
   * - 8
     -
     - lag write-back of bank b from the result register, or at 9 from the write-back register

A status-returning beat registers its status word at edge 1 and writes it into its slot through W0 at edge 2.

Bank schedule
-------------

Each bank has one port, so a read and a write are never asked of it in one cycle. Reads have priority. A write is made at the first edge at which its bank is not read, from the register that holds its data.

Compound banks
~~~~~~~~~~~~~~

The sum of a pair issued at edge I (angle below A-1) is written into bank b at edge I+2 straight from the sum register if bank b is not read at I+2. Otherwise it is copied into the bank's write register at I+2 and written at I+3. Same-bank issues are at least two cycles apart, so bank b is never read at both I+2 and I+3, and the write register is always empty again by the next time it is needed. A write therefore lands at I+2 or I+3.

Only final-angle pairs and status-returning beats need a slot, so a beat that writes the compound bank never waits for one itself. Absent backpressure, the beat accepted at edge 0 has at most one beat ahead of it in the buffer. With 8 slots or more there is no slot wait without backpressure (see Release timing and depth). The beat ahead therefore issues at edge 0, or at edge 1 if it takes the idle cycle of an odd pass itself. The idle cycle falls only once between two pairs, so the sample issues at edge 2 at the latest and its sum is back in its bank at edge 5 at the latest, which meets the specification's limit of 6 cycles after acceptance. The usual case is issue at edge 1 and write at edge 3 or 4.

With fewer than 8 slots the beat ahead can wait for a slot, one cycle with 7 slots (14 entries) and two with 6 (12 entries), and then issue at edge 2 at the latest. A slot is held that long only after a final-angle pair, so a sample behind the waiting beat that writes a compound bank opens the next pass, at angle 0, where no compound bank is read, and its sum is written at I+2. It issues one edge after the beat ahead, or two across the idle cycle of an odd pass, so at edge 4 at the latest, and its sum is back in its bank at edge 6 at the latest. This argument covers the streams that stall for a slot at the end of a final-angle pass, and it is not a full derivation for every stream.

The next read of the same compound word comes from the same pair at the next angle, at least P issues later. P is at least 4, so the read comes at I+4 or later, after the write at I+3 at the latest.

Lag banks
~~~~~~~~~

A pair issued at edge I that is not at the final frame is written back into lag bank b at I+7 from the lane result register if bank b is not read at I+7. Otherwise the lag file copies the result register into its write-back register at I+7 and writes it at I+8. The lag read of the same pair happened at I, so the write-back lands 7 or 8 cycles after the bank read, within the specification's limit of 8. The lane pipeline never stalls, so this bound holds with or without backpressure.

At most one write per bank waits, for the same reason as in the compound banks, and a bank is asked for at most one write per edge, because its two candidates (the pairs issued at I and I-1) would be same-bank issues in consecutive cycles. At the end of every final-angle pass a waiting write of one bank and a timely write of the other bank fall on one edge. They go to different macros from different registers.

The write-back is registered on purpose. A write straight from the saturating add into the SRAM at edge 7 would leave about 13 ps at the slow corner at 941 ps, and about -40 ps at 888 ps, for on-chip variation on the clock paths, after the 28 ps of uncertainty and 40 ps of SRAM-to-lane skew.

Register file
-------------

The register file holds LAG_ENTRIES entries of 128 bits, grouped into N = LAG_ENTRIES / 2 pair slots. Entry 2s holds pixel 0 and entry 2s+1 pixel 1 of slot s. It is built from standard cells and placed as two halves, one beside each correlator lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Pixel
     - Use
   * - W0, W1
     - 0, 1
     - fill from the lag banks at edge 2, and the status word through W0
   * - W2, W3
     - 0, 1
     - lane results at edge 7
   * - R0, R1
     - 0, 1
     - lane operands at edge 3
   * - R2, R3
     - 0, 1
     - output packer

Slots
~~~~~

Each slot has a busy flag, a kind (write-back, result or status), the pair index as its tag, a current flag, the last-pair flag and a ready flag that tells the packer that its data is present. A slot is allocated at the issue of every final-angle sample beat and of every status-returning beat, at the allocation pointer, which then advances by one modulo N. Allocation sets busy and, for a sample beat, records the tag. A final-angle pair of frames 0 to E-2 takes a write-back slot and a pair of frame E-1 a result slot. Allocation also clears the current flag of every other slot with the same tag, so at most one slot is current for a pair index.

Busy is cleared when the slot is released:

* a write-back slot at its write-back edge (I+7 for an allocation at I), also when the result goes into the write-back register because its lag bank is read at that edge,
* a result or status slot at the edge at which the packer reads it.

A release and an allocation of one slot never fall on one edge, because allocation looks at busy as registered after the previous edge. Allocation takes priority in the logic all the same.

Hit and forwarding
~~~~~~~~~~~~~~~~~~

At the issue of a final-angle pair of frame 1 or later, the pair hits if a busy, current write-back slot carries its pair index. A hit takes its operand from that slot and neither reads the lag bank nor writes its own fill. A miss reads the lag bank at issue and fills its own slot at edge 2. A pair of frame 0 neither looks up nor reads, and its lane loads the initial state. A result slot is never a write-back slot, so a new tile cannot pick up the state of an old tile, and the frame-0 allocation of a new tile removes the current flag of any older slot with the same tag.

A pair returns D issues after its previous final-angle issue, and D is at least 4 (a tile of 4 pairs with one angle). Its operand is read at edge I+2 of the new issue, which is edge I+6 or later of the previous one, so the previous result is present.

The table gives, for each pair of ports, when a read falls in the cycle of the write that it reads, when in the next cycle and when later. Edge numbers are those of the pipeline table for the beat that wrote the slot, which issues at edge 1.

.. list-table::
   :header-rows: 1

   * - Write port
     - Read port
     - Same cycle
     - Next cycle
     - Later
   * - W2, W3
     - R0, R1
     - a pair that returns 4 cycles after its previous final-angle issue (4 pairs at one angle, with a sample issued in every cycle), whose operand at edge 3 of the return is forwarded from the result written at edge 7
     - a pair that returns 5 cycles after its previous final-angle issue (4 pairs at one angle, with one cycle of the pass in which no sample issues, such as an input gap or a status-returning beat)
     - a pair that returns 6 or 7 cycles after its previous final-angle issue and hits. From 8 cycles on the slot is released (at edge 8) and the pair misses.
   * - W2, W3
     - R2, R3
     - a result slot at the head of the packer queue while the output stage has room at edge 7, through the packer's forward select, as for every result without backpressure
     - a result slot that is taken at edge 8 because the output stage is full at edge 7 or an earlier slot is still at the head, which needs output backpressure
     - a result slot taken at edge 9 or later, after longer backpressure
   * - W0, W1
     - R0, R1
     - never, because W0 and W1 have no forward path and the fill lands at edge 2, one edge before the operand read
     - every miss above frame 0, with the fill at edge 2 and the operand read at edge 3
     - never, because a miss reads its own fill at the next edge and a hit reads a slot that W2 and W3 rewrote at edge 7 of the previous issue, after its fill
   * - W0
     - R2
     - never, because W0 has no forward path and a status word makes its slot ready at edge 2, so the packer takes the slot at edge 3 at the earliest
     - a status slot at the head of the packer queue while the output stage has room at edge 3
     - a status slot behind an earlier slot of the queue or behind a full output stage
   * - W1
     - R3
     - never, because W1 has no forward path
     - never. A status word also writes W1, with the lag read data, but the packer uses R3 for result beats only, and a result slot becomes ready only when W3 writes it at edge 7, after its fill at edge 2.
     - never, for the reason given for the next cycle

The forward from W2 and W3 starts at the round-stage registers and runs through the saturating add and the R0 or R1 select into the operand register. It is the critical recurrence of the block, so the correlator lane has exactly four stages between its operand and result registers and the select is decoded one edge early.

Release timing and depth
~~~~~~~~~~~~~~~~~~~~~~~~

A write-back slot allocated at edge I is released at I+7, the edge of its write-back, whether its result goes into the lag bank at that edge or, when the bank is read then, into the write-back register, which writes the bank at I+8. Its next allocation can therefore be at I+8. A result slot is read by the packer at I+6 or later. With N = 8 slots or more and one allocation per cycle, a slot comes round every 8 allocations, at I+8 or later, so allocation never waits for a write-back slot. A write-back waits after any shift of the bank parity of the issue stream inside a final-angle pass: a status-returning beat, or a cycle in which no sample issues (a gap in the input or a stall for a slot). The wait delays the bank write by one cycle and never the release of the slot. An odd pass does not shift the parity, because with its idle cycle it spans an even number of cycles.

Without backpressure the output stage never holds a second beat, so the packer takes the slot at the head of its queue at the first edge at which the slot's data is present. Slots are taken in allocation order, at most one per edge, and allocations are at least one edge apart. The data of each slot is present by its own I+6 (a result) or I+2 (a status word), so every result or status slot is taken by I+6 at the latest. With N = 10 slots a slot comes round at I+10 or later, after both kinds of release, so allocation never stalls without backpressure.

The workload is a stream of 1,024-pixel tiles at 8 angles and 16 frames, with ``in_valid`` and ``out_ready`` high in every cycle, and its rate is counted from the first to the last sample beat accepted. With N = 7 a slot is due at I+7, the edge of its release, so its allocation waits until I+8 and a final-angle pass issues 7 pairs every 8 cycles. With N = 6 the wait is two cycles and the pass issues 6 pairs every 8 cycles. Below 8 slots a final-angle pass keeps at least N/8 of the rate that it has with 8 slots, which gives 0.960 pairs per cycle on the workload at 12 entries and 0.982 at 14, below the goal of 0.99. N = 8 (16 entries) is therefore the smallest depth that keeps the full rate. Settings of 12 and 14 entries work with this slowdown in the final-angle pass. Slots beyond 8 add area and no rate.

A hit on a write-back slot allocated at edge I is issued at I+7 at the latest, the edge at which the slot is released, and reads its operand two edges later, at I+9. A later issue of the same pair misses and reads the lag bank. It finds the result there, because a miss at I+8 follows a write-back at I+7: the write-back waits until I+8 only for a read of the same bank at I+7, and two samples of one bank never issue in consecutive cycles. A new occupant of the slot writes its fill or status word one edge after allocation. With 8 slots or fewer it can be allocated at I+8 and write at I+9, at the same edge as that read, so the read still sees the old data. With LAG_ENTRIES = 20 the new occupant is allocated at I+10 at the earliest and writes at I+11, two edges after the last read, so a fill never meets a stored operand read of its slot. A new occupant that is itself a hit on the same slot writes nothing before its result.

Output packer
-------------

The packer keeps a queue of output slots (result and status) in allocation order, which is the order of the input beats. The slot at the head is taken into the output stage when its data is present, either stored in the slot or being written into it at that edge (forwarded from W2 and W3), and the output stage, as registered after the previous edge, is not full. The decision uses only registered state of the output stage, so ``out_ready`` drives only the output stage.

The output stage has two entries. The head entry drives ``out_data`` from flip-flops, and ``out_valid`` is its valid flip-flop ANDed with ``rst_n``. A beat counts as taken only at an edge at which the gated ``out_valid`` and ``out_ready`` are both high.

Reset
-----

``rst_n`` is registered twice near the south edge, and the second register drives the internal reset through a buffer tree. The internal reset clears the input buffer, ``in_ready``, the configuration registers (to the values in the interface document), the position counters, the tile count, every valid bit of the pipelines, the bank write registers, the busy, current and ready flags of every slot, the allocation pointer, the packer queue and the output stage. Data registers, register-file entries, the slot kind, tag and last-pair fields and SRAM contents are not reset, because each is written before it is read.

``rst_n`` must be low for at least 4 consecutive edges. If rst_n is first sampled low at edge k, the internal reset clears the registers at edge k+2 and holds them through the edge after the last low sample plus one. The port gates hold ``in_ready`` and ``out_valid`` low from edge k onward, before the registers are cleared, so no transfer completes into or out of logic that is about to be reset. With rst_n first sampled high at edge r, the internal reset is last active at edge r+1, ``in_ready`` can be set at edge r+2, and the first beat is accepted at edge r+3 at the earliest. Three low edges would already keep the ports quiet; the fourth is margin for the distribution of the internal reset.

Modes, scan and clocks
----------------------

There is one clock, ``clk``, and no asynchronous input besides the scan ports in shift. The functional mode runs at 888 ps (1.125 GHz) with ``scan_en`` held low, and the same layout is also signed off at 941 ps (1.0625 GHz). The scan shift mode runs at 10 ns with ``scan_en`` held high. Capture is not a signed-off mode.

Every flip-flop is a kit scan flip-flop in one of 8 chains, stitched by placement, from ``scan_in`` to ``scan_out`` on the south edge. The SRAMs are not scanned, and their chip enables are forced off while ``scan_en`` is high. Each ``scan_out`` pin is the last flip-flop of its chain ANDed with ``scan_en``, so the scan outputs stay low in functional operation, as the RTL (which ties them low) states. After a shift, ``rst_n`` must be low for at least four edges at which ``scan_en`` is low, because the two reset registers shift scan data while ``scan_en`` is high.

Clock gates are the kit's ICG cell behind ``cfm_clock_gate``, with ``scan_en`` on the test enable. They sit on each compound and correlator lane stage, on each register-file slot and on the bank write registers and the input and output stage entries.

Size
----

The register-file depth was set from the first synthesis of the full design at the slow corner. The rule is to take the even depth from 12 to 20 entries that brings the placed cell count nearest 50,000, without adding logic for size.

.. list-table::
   :header-rows: 1

   * - LAG_ENTRIES
     - Cells after synthesis
     - Standard cells as placed
     - Flip-flops
   * - 16
     - 43,180
     - 42,181
     - 5,898
   * - 20
     - 46,319
     - 45,040
     - 6,492

LAG_ENTRIES is 20 (10 slots). The design stays below 50,000 cells as placed at the largest accepted depth, so the planned size of the block is corrected to about 45,000 placed standard cells before clock-tree synthesis and hold repair, which add a few thousand. The two extra slots add no rate, since 8 slots already keep the full rate, and they give margin against a write-back that waits.

Revision 2: the 1.125 GHz grade
-------------------------------

Revision 2 keeps the function, the outline, the pins and their order, the SRAMs, the power grid and the limits of release 1.1, and cuts the functional period from 941 to 888 ps. The beamformer input budget (376 ps), the estimator output budget (424 ps) and the clock uncertainty (28 ps setup, 8 ps hold) stay absolute, so every register-to-register path loses 53 ps and the port paths lose 53 ps of their window. Run ``grade888`` timed the routed release 1.1 database at 888 ps: 482 endpoints below zero at SS in 12 groups, worst -47.9 ps, and no hold or electrical miss at FF. Its groups and causes set the plan below. Each change keeps every result bit-exact, the throughput of one pair per cycle, the compound bound (a sum back in its bank at most 6 cycles after acceptance), the lag bound (a write-back at most 8 cycles after its bank read, 8 now, so no stage is added to the lag loop) and LAG_ENTRIES = 20. No edge of the pipeline table moves: every change is a copy of a register or a decode moved one edge earlier into a register.

.. list-table::
   :header-rows: 1

   * - Group in ``grade888`` (worst)
     - Cause
     - Change in revision 2
   * - filter stage (+39.8 ps, not below zero; 275 ps in release 1.0, 222 ps at 888 ps)
     - one filter-mode flip-flop of the pair control drives the subtrahend clear of both lanes (60 gates)
     - each lane loads its own copy of the mode with the operand at edge 3, from the pair control's edge-2 flip-flop; the copy drives the 30 clear gates of its lane only
   * - product stage, lane 1 (-47.9 ps)
     - a Booth digit register drives the rows of two products, and each multiplicand bit the rows of three
     - the filter stage registers a copy of each product's two multiplicands and two Booth codes (real, imaginary and power: 6 x 16 bits and 6 x 8 digits per lane, against 2 x 16 and 4 x 8), so that a register drives the rows of one product; the recoding stays in the filter stage and the product stage keeps the row select and four carry-save levels
   * - lag fill into the register-file entries of pixel 1 (-42.0 ps) and pixel 0 (-29.2 ps), and into the compound partial sum (-4.4 ps)
     - one bank flip-flop selects all 256 fill bits and the 60 partial-sum bits through five buffer levels
     - 16 copies of the bank bit for the fill (one per 16 bits), 2 for the partial sum and 8 copies of the status flag for the fill's status select, each loaded as the original
   * - ``result_load`` into the slot clock-gate enables (-23.7 ps)
     - the result write is decoded from the slot number at edge 7 and buffered to the slot's 256-bit data select before the enable
     - the fill and status writes of edge 2 and the result writes of edge 7 are decoded one edge earlier into one-hot registers (``low_writes``, ``high_writes``); the data select of the result write has its own copy (``high_selects``); the packer's forward test becomes the OR over the slots of the one-hot head bit AND the one-hot result-write bit. The three registers load at every edge, without a clock gate, from decodes qualified by the pipeline's valid bits, and they are reset
   * - input head select into ``status_word`` (-22.1 ps) and ``weights`` (-19.4 ps)
     - one read-pointer flip-flop selects all 64 bits of the head (fan-out 74)
     - four copies of the read pointer, one per 16 bits of the head, each reset with the write pointer and toggled at every issue, as the original was
   * - packer output select into ``out_data`` (-37.6 ps) and the second entry (-8.1 ps)
     - the head slot's kind and the forward decision pass through the one-hot head and a buffer tree of 144 bits
     - the forward decision becomes one AND-OR level, the OR over the slots of the head bit AND the result-write bit (above); the head kind select is left to the flow, which met it at +4.0 ps after the clock tree in a fresh build of the release 1.1 RTL at 888 ps (run ``base888``)
   * - held write-back clock gate (-30.6 ps)
     - the held write-back is enabled by this cycle's bank read, 17 levels of issue logic
     - not changed: the enable depends on the issue decision of the same edge; the flow repairs it (+10.0 ps after the clock tree in run ``base888``). A registered load of the held register with a write-pending flip-flop is the change held in reserve (Jewelry-CFM design review, Revision 2 plan, row 5)
   * - reset into ``in_ready`` (-14.9 ps) and ``out_valid`` (-11.8 ps)
     - a port-to-port path across the die sized at 941 ps
     - not changed in the RTL, since the specification ANDs ``rst_n`` at both ports: the flow sizes it at 888 ps
   * - register-file read into the operand register, SRAM paths
     - not below zero at 888 ps in ``grade888``; the forward recurrence of the lag loop is the critical recurrence of the block
     - not changed: a cycle added to the lag read breaks the lag bound, and one added to the compound read moves the write onto the next read of the same word at P = 4. The SRAM paths are estimates on typical-only views with 10% derates; their slacks are given in the run record of each revision 2 build

Rejected: a one-hot form of the Booth digit (four row selects in place of sign, once and twice) removes the XOR from each row bit, but it added 357 um\ :sup:`2` at synthesis and brought the starting utilization to 53.3%, outside the floorplan check's window of 52% plus or minus one point. Synthesis keeps the flip-flops of every register named ``*_copy*``, since flat synthesis would merge the copies with their originals. The copies of the plan add 317 flip-flops (6,814 against 6,497) and 111 um\ :sup:`2` of cells at synthesis, and the starting utilization is 52.7%.

The physical side of the plan (the Vt mix, the placement of the lanes against the register file, the clock tree) is in the Jewelry-CFM physical design document, Revision 2 timing.

RTL freeze
----------

The RTL was frozen at commit ``6ff3c31`` with LAG_ENTRIES = 20. The frozen netlist has 46,319 cells after synthesis (46,313 standard cells and the six SRAMs), and the outline derived from it is fixed at a die of 217.566 x 122.580 um and a core of 213.246 x 118.260 um, with the pin order of ``constraints/pin_order.txt``. The outline check holds the final layout to this outline, and the floorplan check holds the pins to this order. A later RTL change needs a reason from a report, a review or a failing test, and must keep the outline and the pin order.

The RTL of revision 2 is frozen with the commit that brings it in. Its netlist has 46,691 cells after synthesis and a starting utilization of 52.7%, and in run ``rev2`` the placed design met 888 ps at SS with scan, clock gates, derates and uncertainty (+6.0 ps on the placement estimate with ideal clocks, +7.7 ps after the clock tree with propagated clocks), inside the 5% of the period (44 ps) that the freeze asks for.

Verification
------------

The reference model (``tb/cfm_model.sv``) computes every output beat from the input beats at the transaction level, from this document and the interface document alone. The self-checking testbench (``tb/cfm_tb.sv``) compares every output beat bit for bit. The testbench observes only the ports. The schedule is held by assertions in the RTL beside the logic they check, and by the bench monitor, which runs the same testbench with a monitor bound into the design:

* the RTL assertions: no bank is asked for a read and a write, or two writes, in one cycle, no held write meets a read or a second write, and no slot is allocated while busy,
* the bench monitor: every compound write lands within 6 cycles of the acceptance of its sample, and every lag write-back within 8 cycles of its bank read, in every run, each write-port and read-port pair of the register file is counted over 8-pixel tiles in its same-cycle, next-cycle and later case, and every same-cycle and next-cycle case that can occur is hit, and the two hazards that 20 entries rule out (an issue that waits for a slot without backpressure, and a fill at the edge of a stored operand read of its slot) never occur.

No RTL assertion measures either latency.

The testbench checks at the ports that no beat is transferred at an edge at which ``rst_n`` is low.
