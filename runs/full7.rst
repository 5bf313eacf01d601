Release run (full7)
===================

Run ``full7`` is the release run of Jewelry-CFM 1.0. Every stage was built by make in a clean clone of commit ``5081f8a``, at the flow's fixed eight threads, with the locked limits beside the checkout. The clone was then moved forward to the later commits, which change no stage input (the bench monitor, the view check, documents and this record), so make kept every database. The sign-off command ran there twice, since it records and releases in separate runs: ``--record`` at commit ``74caba8``, which left ``runs/signoff.csv`` unchanged, and ``make signoff SIGNOFF_FLAGS=--release`` at the release commit ``d7e1b59``, which also ran the project's own checks, the bench monitor and the view check.

.. image:: full7.png

Flow changes since full5
------------------------

The floorplan now takes the frozen die and core from ``scripts/outline.tcl`` in place of deriving them from the synthesized area, and the clock-edit code that the tree stage and the post-route stage share (the lookup of a net's buffer driver and the buffer put ahead of a leaf buffer) stands in ``flow/clock_edit.tcl``. Both change stage inputs, so every stage ran again. The databases came out bit-identical to those of run ``full6`` (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - full7
     - Same as full6
   * - ``1_synth.v``
     - ``2828959eb463242e``
     - yes
   * - ``2_floorplan.odb``
     - ``182c1bca49d902e6``
     - yes
   * - ``3_place.odb``
     - ``3bb6175912d0641e``
     - yes
   * - ``4_cts.odb``
     - ``39d6fe61cc22b2bd``
     - yes
   * - ``5_route.odb``
     - ``bf57b334f24d6a9b``
     - yes
   * - ``5_eco.odb``
     - ``4398847bae0a32d0``
     - yes
   * - ``6_final.odb``
     - ``615b82529883cacb``
     - yes
   * - ``6_final.v``
     - ``0a81d5328076793a``
     - yes
   * - LEF, SS and FF Liberty, functional SDC of the views
     - 
     - yes
   * - ``6_final.spef``
     - ``ec88ac7a32d0d195``
     - the date line of the header differs, the rest is equal
   * - ``6_final.gds``
     - ``12a66d25b78af980``
     - differs in the time stamps of the GDS header only

Stage times, from the run's own timing of each tool:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 29 s
     - 0.7 GB
   * - floorplan
     - 7 s
     - 0.5 GB
   * - placement
     - 73 s
     - 0.8 GB
   * - clock tree
     - 5.5 min
     - 1.5 GB
   * - routing
     - 58 min
     - 21.7 GB
   * - post-route round 1
     - 37 min
     - 22.6 GB
   * - post-route rounds 2 to 4
     - 52 s each
     - 1.7 GB
   * - final, GDS, views, picture
     - 3.5 min
     - 2.4 GB

Post-route round 1 made the same trims as in ``full5`` (three late parents, one early leaf), inserted 3 slew buffers, resized one cell and inserted 149 hold buffers, and routed 715 nets again::

    eco round 1 input: setup -2.8 ps, hold -4.2 ps, 31 electrical misses
    eco round 1 output: setup 5.2 ps, hold 1.9 ps, 0 electrical misses

Worst paths
-----------

The worst setup path at SS (+5.2 ps) runs from ``u_correlator_lane1.code_a[30]`` through the Booth product rows to ``u_correlator_lane1.g_result[0].product_rows[0][12]``, in 835 ps of data path from a launch clock at 281 ps. The worst hold path at FF (+1.9 ps) is a scan hop from ``u_lag_file.held_data0_q[38]`` to ``held_data0_q[41]``. Its capture flop hangs on the leaf that the clock trim delayed (``clock_trim_0``), so its clock arrives 29 ps after the launch clock, against 28 ps of data path::

    0.1714   data arrival time
    0.1695   data required time

Sign-off
--------

The recorded run, and then the release run, which compared the figures with the record::

    SIGNOFF PASS jewelry_cfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jewelry_cfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock and the die-area goal were judged in both runs (``lock files: 0 of 1 locked files are missing or changed``, ``goals die_area_um2: 26669 (at most 26669)``, exactly 26,669.2 against 26,669.3). Frozen has nothing listed, the kit has no antenna rules, no committed view is listed for rebuilt, and the design has no hardened block (levels).

Figures against ``full5``, from the sign-off report:

.. list-table::
   :header-rows: 1

   * - Figure
     - full5
     - full7
   * - setup slack, SS / TT / FF
     - +5.2 / +129.6 / +181.1 ps
     - +5.2 / +129.6 / +181.1 ps
   * - hold slack, SS / TT / FF
     - +3.0 / +8.3 / +1.9 ps
     - +3.0 / +8.3 / +1.9 ps
   * - shift-mode setup at SS
     - +7.22 ns
     - +7.22 ns
   * - clock-pin slew at TT
     - 50.3 ps
     - 50.3 ps
   * - port-register skew at SS
     - 11.9 ps
     - 11.9 ps
   * - cells placed, cell area
     - 54,699, 7,269 um2
     - 54,699, 7,269 um2
   * - die area
     - 26,669.2 um2
     - 26,669.2 um2 (goal at most 26,669.3)
   * - wire
     - 324,297 um
     - 324,297 um
   * - router and DRC markers outside the stock rules
     - 0 and 0
     - 0 and 0
   * - power at TT on the workload (SRAMs counted twice)
     - 50.2 mW
     - 50.2 mW
   * - static IR drop, VDD / VSS
     - 1.11% / 0.89%
     - 1.11% / 0.89%
   * - coverage, lines and branches
     - 100% of 413 and 156
     - 100% of 413 and 156
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

Mutant 12 (``u_correlator_lane1.g_result[2].level3[166]`` stuck at 1) was proved equivalent in ``full6`` and ``full5``, and left undecided within the proof's time limit in both sign-off runs of ``full7``, which then count it as a survivor. It changes no output, so no test can catch it. The bar of 85% is met either way.

The 50.2 mW counts each SRAM twice: 18.0 mW from the Liberty views and the specification's 21.0 mW added to them by the limits. The IR drop is taken at that power and is therefore an over-estimate. The integration notes give the breakdown.

Own checks
----------

The own checks ran in the release run's ``make signoff`` and passed with the figures of ``full5`` (insertion 245.9 to 283.6 ps and skew 37.7 ps at SS, skew 36.3 ps at FF, SRAM clock pins within 12.9 ps of their lane flip-flops, SLVT 11.8%, outline and utilization 56.7%, scan shift through all eight chains, four-state reset). The bench monitor passed in all nine testbench runs (largest compound latency 5 cycles against 6, lag write-back 8 against 8, every reachable forwarding case hit), and the view check passed all 42 items, with the Liberty views within 12.3 ps of flat timing per port group::

    pass views/lef/order pins west to east in the order of the pin-order file on both edges
    pass views/netlist/signoff the views' netlist equals the netlist that sign-off wrote from the database (layout/final.v)
    pass views/timing/ss/estimator_out setup -5.4 ps, hold +12.3 ps (Liberty less flat, within 20 ps)
    monitor passed (148 s)
    views passed (134 s)

Not run
-------

After the release run the fault targets ran on the ``full7`` build: ``fault-views``, ``fault-monitor`` (bound, compound and cover), and ``fault-xprop``, ``fault-vt``, ``fault-clock`` and ``fault-outline`` of the own checks passed, each with its check failing on the planted input. ``fault-scan`` could not plant its fault on the final database: a flop output there feeds several hold buffers, and the tracer of ``scripts/plant_fault.tcl`` followed the one that leads into functional logic, so it stopped after 51 flops of chain 3 (``chain 3 ends after 51 flops``). The tracer now searches the whole buffer tree of each output. With it, ``fault-scan`` on the ``full7`` database gave::

    FAIL scan/chain3 28 of 48 bits wrong after 812 edges, first at bit 0
    pass fault-scan the check failed with 'FAIL scan/chain3'

The fix changes no stage input and no check, only the planting of the fault. The SRAM paths, power and IR drop rest on typical-only SRAM views. No drop analysis was run with the SRAMs counted once.
