First full pass (full1)
=======================

The frozen RTL (commit ``6ff3c31``, LAG_ENTRIES = 20) was taken through clock-tree synthesis, routing, fill and GDS with the flow of commit ``88a1f65``, and the whole sign-off ran once on the result (``signoff run signoff/jewelry_cfm.toml``, 8 threads for the flow). Two script changes came after the layout and are not in it: the routing stage's own report now reads its extraction back (``flow/route.tcl``), and the scan stitch renames the tie net that kept a port's name (commit ``f85f17b``). Neither changes the placed cells or wires, apart from the name of one net.

.. image:: full1.png

Verdict
-------

The run ended ``SIGNOFF FAIL``. Lock, design, bench, coverage, mutants, gatesim (synthesized and final netlists, four starts each), size, equiv, rtl, crossings, placement, macros, grid, parasitics, corners, constrained, exceptions, sdc, power, ir, drc, lvs and goals passed. Five checks failed and two could not run:

::

    FAIL  structure    4 of 6 items passed
    FAIL  electrical   7 of 13 items passed
    FAIL  slack        30 of 36 items passed
    FAIL  clocks       8 of 10 items passed
    FAIL  routing      5 of 6 items passed
    ERROR faults       0 of 1 items passed
    ERROR record       0 of 1 items passed

The misses and their causes:

* structure: ten ``in_data`` bits that no beat kind defines were unread, and ``out_data[143]`` shared a net with ``scan_out[0]``. The first is by the interface and is now listed with its reason. The second came from the tie cell that held ``scan_out`` low in the RTL: it also drives other constants, so its net survived the stitch under the name ``scan_out[0]``, and the netlist writer merged it with the port. The stitch now renames it.
* electrical: ``product_carry[19]/D`` of both compound lanes saw 0.80 ns of slew against 0.32 ns, because the same tie cell drives 13 pins across the die.
* slack: hold missed by 8.8 ps at SS and 8.5 ps at FF on 8 endpoints, all from input ports or short scan hops (``scan_in[6]`` to ``u_lag_file.entry0[1104]/SI``, ``rst_n`` to ``reset_pipe_q[0]``). Hold was repaired on estimated parasitics with a 5 ps margin.
* clocks: 25 of 6,492 clock pins reached 83.9 ps of slew at TT against 60 ps. Leaf buffers drive up to 26 sinks.
* routing: one M4 spacing marker where ``u_compound_bank1`` stands flush on ``u_compound_bank0``. Its ``rd_out[0]`` pin lies 48 nm above the lower macro's obstruction, against 72 nm next to wide metal.
* faults: the floorplan fault's command rebuilt the placement in the copy and failed without the fault. It now runs the check on the database as it stands, and ``signoff run --only faults`` passed 3 of 3 afterwards.
* record: ``runs/signoff.csv`` has no row, since no run was made with ``--record``.

Each remaining miss has a row in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
     - Other
   * - placement (``place2``)
     - +12.0
     - not run
     - not run
     - not run
     - 45,182 cells
   * - clock tree, estimated parasitics
     - +6.6
     - +14.2
     - +156.9
     - +2.5
     - 5,805 hold buffers, 334 s, 1.4 GB
   * - global route, before repair
     - -36.0 (TNS -498)
     - +2.6
     - +172.4
     - -6.6
     - no overflow on any layer, M2 37.7% used
   * - global route, after repair
     - -2.1
     - +9.0
     - +180.5
     - 0.0
     - 364 more hold buffers
   * - detailed route
     -
     -
     -
     -
     - 10,509, 1,443, 883, 13, then 1 violation from iteration 4 to 64, 53 min of a 58-min stage, 21.5 GB
   * - final, extracted (sign-off)
     - +31.9
     - -8.8
     - +197.7
     - -8.5
     - 52,488 cells, 56.3% utilization

Sign-off figures of the run: power 50.0 mW on the workload at TT (39.0 mW of it the six SRAMs, counted twice: 18.0 mW from their Liberty views and the specification's 21.0 mW added, so an estimate), IR drop 1.11% on VDD and 0.85% on VSS, 325,387 um of signal wire, clock latency 264 ps and skew 55 ps at SS, port-register skew 27 ps against 47 ps, 1 router violation, no DRC marker outside the 15 rules that stock blocks also break (30,077 markers there).

The worst paths, from the sign-off timing reports::

    SS setup  allocate_slot[2] -> u_lag_file.u_held_gate.u_icg       +31.9 ps
    SS hold   scan_in[6] -> u_lag_file.entry0[1104]/SI               -8.8 ps
    FF setup  rst_n -> out_valid                                     +197.7 ps
    FF hold   scan_in[6] -> u_lag_file.entry0[1104]/SI               -8.5 ps

The project's own checks on this layout (``make own-checks``): SLVT 12.3% of 52,488 cells (limit 32%), outline and utilization 55.9% pass, clock insertion 245.5 to 298.1 ps at SS (limit 300) passes, clock skew 52.7 ps at SS fails against 40 ps, every SRAM clock pin lies within 19.7 ps of its lane flip-flops at SS and 14.4 ps at FF, the four-state reset simulation shows no unknown control output and a correct status beat but fails on the tie-net name, and the scan-shift simulation passes chains 1 to 7 and fails chain 0 on the same net.

Not run
-------

The flow has not been rerun from a clean checkout with the two later script changes, so ``make signoff`` as committed has not completed once. No post-route hold ECO exists yet.
