Jewelry-CFM interface
=====================

Jewelry-CFM has one clock, one synchronous reset and two streams. The beamformer stream (`in_`) carries sample beats and requests into the engine, and the estimator stream (`out_`) carries result and status beats out of it. Both streams use a valid/ready handshake, and a beat moves at a rising edge of `clk` at which both `valid` and `ready` are high. Every input and output is sampled or launched at the rising edge of `clk`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Description
   * - ``clk``
     - 1
     - input
     - south
     - Clock, 1.125 GHz (888 ps) in functional operation, and 100 MHz in scan shift. The same layout is also signed off at 1.0625 GHz (941 ps).
   * - ``rst_n``
     - 1
     - input
     - south
     - Synchronous reset, active low.
   * - ``in_valid``
     - 1
     - input
     - north
     - Beamformer beat valid.
   * - ``in_ready``
     - 1
     - output
     - north
     - Engine can accept a beat. Low at every edge at which ``rst_n`` is low.
   * - ``in_data``
     - 64
     - input
     - north
     - Beamformer beat.
   * - ``out_valid``
     - 1
     - output
     - north
     - Result or status beat valid. Low at every edge at which ``rst_n`` is low.
   * - ``out_ready``
     - 1
     - input
     - north
     - Estimator can accept a beat.
   * - ``out_data``
     - 144
     - output
     - north
     - Result or status beat, driven from flip-flops.
   * - ``scan_en``
     - 1
     - input
     - south
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - 8
     - input
     - south
     - Scan chain inputs.
   * - ``scan_out``
     - 8
     - output
     - south
     - Scan chain outputs. Low while ``scan_en`` is low.

The order of the ``in_`` and ``out_`` pins along the north edge is given in the pin-order file (`constraints/pin_order.txt`) and in the Jewelry-CFM integration notes.

Handshake
---------

A beat is transferred at an edge at which ``valid`` and ``ready`` are both high. The engine holds ``out_valid`` and ``out_data`` stable until the beat is taken. The engine does not require the beamformer to hold ``in_valid`` or ``in_data`` while ``in_ready`` is low, and it reads ``in_data`` only at an edge at which a beat is transferred. ``out_ready`` may change in any cycle. The engine accepts one beat per cycle in steady operation.

Input beats
-----------

The kind of an input beat is given by ``in_data[63:62]``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Fields
     - Response
   * - 0
     - sample
     - pixel 0 I in bits 11:0, pixel 0 Q in bits 23:12, pixel 1 I in bits 35:24, pixel 1 Q in bits 47:36, all signed. Bits 61:48 are ignored.
     - a result beat for each pair of the final frame of a tile
   * - 1
     - configuration write
     - register number in bits 59:56, value in bits 31:0. Other bits are ignored.
     - one status beat
   * - 2
     - status request
     - all other bits are ignored
     - one status beat
   * - 3
     - reserved
     - rejected
     - one status beat with the reserved-kind error

Sample beats carry one pixel pair, pixel 0 being the even pixel. A tile of P pixel pairs (P is half the tile size) is sent as frames 0 to E-1 of the ensemble. Each frame is sent as angles 0 to A-1, and each angle as pairs 0 to P-1. The engine counts beats to know the position of every pair, so the beamformer must send exactly P x A x E sample beats for each tile. Configuration writes, status requests and reserved beats may be sent at any point of the stream and do not move the position.

Configuration registers
-----------------------

A configuration write is applied only between tiles, which means that in stream order it follows the last sample beat of a tile (or reset) and precedes the first sample beat of the next tile. It then takes effect with the next tile. A write whose register number is unknown, whose value is out of range or which arrives inside a tile is rejected. A rejected write leaves every register unchanged, and its status beat shows each of the errors that applied. A write to an unknown register never sets the out-of-range error, since no range applies to it.

.. list-table::
   :header-rows: 1

   * - Number
     - Register
     - Legal values
     - Reset value
   * - 0
     - weights of angles 0 to 3, angle k in bits 8k+7:8k, unsigned Q0.8
     - any
     - 0xFFFFFFFF
   * - 1
     - weights of angles 4 to 7, angle 4+k in bits 8k+7:8k
     - any
     - 0xFFFFFFFF
   * - 2
     - angle count A
     - 1 to 8
     - 1
   * - 3
     - ensemble length E (frames)
     - 4 to 16
     - 4
   * - 4
     - tile size in pixels (2P)
     - even, 8 to 1,024
     - 8
   * - 5
     - filter mode: bit 0 set bypasses the clutter filter (see Arithmetic)
     - 0 or 1
     - 0 (filter on)
   * - 6 to 15
     - none
     - every write is rejected
     -

The range check reads the whole 32-bit value, so for example an angle count of 0x00000101 is out of range.

Register 5 exists from release 1.1 on, which adds it by a functional ECO. In release 1.0 a write to register 5 is rejected as a write to an unknown register, and the filter is always on.

Like registers 0 to 4, the filter mode is read when a pair issues and travels with the pair, so every pair of a tile is filtered or bypassed as the tile started, however closely a mode write follows the tile's last sample beat.

Output beats
------------

The kind of an output beat is given by ``out_data[143:142]``. Output beats leave in the order of the input beats that caused them, so a status beat follows every result beat whose sample beat was accepted before its request.

Result beat (kind 0)
~~~~~~~~~~~~~~~~~~~~

One result beat leaves for each pair at the final angle of the final frame of a tile, in pair order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 21:0
     - pixel 0 R1 real, signed
   * - 43:22
     - pixel 0 R1 imaginary, signed
   * - 65:44
     - pixel 0 R0, unsigned
   * - 87:66
     - pixel 1 R1 real, signed
   * - 109:88
     - pixel 1 R1 imaginary, signed
   * - 131:110
     - pixel 1 R0, unsigned
   * - 140:132
     - pair index within the tile (0 to P-1)
   * - 141
     - last pair of the tile
   * - 143:142
     - 0

Status beat (kind 1)
~~~~~~~~~~~~~~~~~~~~

Every configuration write, status request and reserved beat returns one status beat. The configuration fields show the registers after the beat that caused the status has been applied or rejected.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - register 0 (weights of angles 0 to 3)
   * - 63:32
     - register 1 (weights of angles 4 to 7)
   * - 67:64
     - angle count A
   * - 72:68
     - ensemble length E
   * - 83:73
     - tile size in pixels
   * - 99:84
     - tile count, the number of tiles whose last sample beat preceded this beat since reset, modulo 65,536
   * - 100
     - error: value out of range
   * - 101
     - error: configuration write inside a tile
   * - 102
     - error: unknown register number
   * - 103
     - error: reserved beat kind
   * - 105:104
     - kind of the input beat that caused this status (1, 2 or 3)
   * - 109:106
     - register number of a configuration write, else 0
   * - 110
     - a tile is open, which means that at least one and not all of its sample beats preceded this beat
   * - 111
     - filter mode (register 5); 0 in release 1.0
   * - 141:112
     - 0
   * - 143:142
     - 1

The error bits describe only the beat that caused this status. They are not sticky.

Arithmetic
----------

Every result is bit-exact against the following definitions, which the Jewelry-CFM specification derives and bounds. Let s be a signed 12-bit sample component and w the unsigned 8-bit weight of its angle.

* Weighted sample: ws = floor((s x w + 128) / 256).
* Compound sample of a pixel in frame n: x[n] is the sum of ws over the A angles of that frame, for I and Q separately. It always fits 15 signed bits.
* Clutter filter, with the filter mode 0: y[n] = x[n] - x[n-1] for n of 1 or more, and y[0] = 0.
* Filter bypass, with the filter mode 1 (tissue Doppler): y[n] = x[n] for n of 0 to E-1, so y[0] = x[0]. Everything below is unchanged and takes this y.
* Lag-one product: y[n] conj(y[n-1]), with real part yI[n] yI[n-1] + yQ[n] yQ[n-1] and imaginary part yQ[n] yI[n-1] - yI[n] yQ[n-1], and y[-1] = 0.
* Power: |y[n]|^2 = yI[n]^2 + yQ[n]^2.
* Rounding of each of the three terms: rnd(v) = floor((v + 2^14) / 2^15).
* Accumulation over frames n = 0 to E-1: R1 real and imaginary are 22-bit signed saturating sums of the rounded real and imaginary terms, and R0 is a 22-bit unsigned saturating sum of the rounded power. Saturation cannot occur at legal settings.

Where requests meet
-------------------

The following cases are resolved inside the engine and are not visible at the ports, apart from timing. They are listed because a testbench must drive them.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A compound bank is asked for a read and a write in one cycle.
     - The read goes first and the write follows in the next cycle. Results are unchanged.
   * - A pair returns at its final angle before its lag state has been written back (tiles of up to 16 pixels).
     - The state is taken from the register file, forwarded in the same cycle when the pair returns 4 issues later. Results are unchanged.
   * - Two lag write-backs fall on one edge at the end of a pass.
     - They go to different banks from different registers. Results are unchanged.
   * - A configuration write arrives inside a tile.
     - Rejected with error bit 101, and the tile continues with its configuration.
   * - A filter-mode write is accepted right after the last sample beat of a tile, and the next tile's first sample beat follows at once.
     - The last pairs of the old tile, still in the lanes, keep the old mode, and every pair of the new tile takes the new one.
   * - A status request arrives while results are in flight.
     - The status beat follows every result beat caused by earlier sample beats.
   * - ``out_ready`` is low in any cycle, for any length of time.
     - The engine holds the beat on ``out_data``. It lowers ``in_ready`` once the next register-file slot in allocation order is held by a beat that the output has not taken and the input buffer is full. No beat is lost or reordered, and the results are unchanged.
   * - ``in_valid`` is low in any cycle.
     - The engine waits. Results are unchanged.

Timing at the ports
-------------------

With no backpressure, a result beat is first offered on ``out_valid`` in the cycle after the seventh edge following the edge at which its sample beat was accepted, one edge later for each cycle that the beat waits in the input buffer (behind the idle issue cycle of an odd pass, or for a register-file slot), and a status beat four edges earlier, unless it waits behind a result beat. The engine accepts one beat per cycle except in two cases. A pass of a tile with an odd number of pairs is followed by one idle issue cycle, because its last pair and the next pass's pair 0 use the same bank. Each configuration write, status request and reserved beat also takes one issue cycle of its own.

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk`` and must be held low for at least four consecutive rising edges. ``in_ready`` and ``out_valid`` are low at every edge at which ``rst_n`` is low, so no beat is transferred in either direction while the engine is in reset. If r is the first edge at which ``rst_n`` is sampled high, ``in_ready`` rises after edge r+2 at the earliest, so the first beat can be accepted at edge r+3. Reset discards every beat in flight, clears the output stream, returns every configuration register to its reset value and sets the tile count to zero. The contents of the SRAMs are not cleared and need no clearing, because every word is written before it is read within a tile.

Scan
----

``scan_en`` must be low in functional operation. While it is high the SRAM chip enables are held off, so a shift never writes a bank. After a shift, ``rst_n`` must be low for at least four edges at which ``scan_en`` is low. The two reset registers are scan flip-flops, so during a shift they hold scan data, and a shorter reset can leave ``in_ready`` or ``out_valid`` high on shifted state for a cycle.
