Run clean3: release 2.0 built and signed off from a clean checkout
===================================================================

Cause
-----

The database of run ``rev2`` was built stage by stage while the stages after the post-route rounds were being written, so it showed what the flow can reach but not that the committed flow reaches it. This run built revision 2 from a fresh clone, with an empty build folder and the lock beside the checkout, and ran the whole sign-off on the result.

What ran
--------

A fresh clone of commit ``79c75ba``, an empty ``HOME``, 8 threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release     316 min (build 280 min, sign-off 23 min, own checks, monitor and views 13 min)

``79c75ba`` differs from the commit that recorded ``rev2`` only in the ``signoff`` target of the Makefile, which now runs the two configurations side by side. Afterwards ``signoff run`` with ``--record`` ran in the same checkout, one configuration after the other, each into a folder of its own (``build/signoff/record-1125``, ``build/signoff/record-941``).

Results
-------

.. code-block:: text

   SIGNOFF PASS jewelry_cfm_1125: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS jewelry_cfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   xprop, scan, vt, clock/ss, clock/ff, outline, monitor, views passed
   SIGNOFF PASS jewelry_cfm_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (--record)
   SIGNOFF PASS jewelry_cfm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record        (--record)

The two ``--record`` runs rewrote ``runs/signoff.csv`` with the same figures as ``rev2``: ``git status`` in the checkout showed no change afterwards.

Worst paths at 888 ps, as sign-off reported them:

.. code-block:: text

   setup/func/SS    0.0141 ns   u_input.g_head_select[3].read_pointer_copy_q/QN to status_word[27]/D
   output_setup/SS  0.04514 ns  rst_n to out_valid
   hold/func/SS     0.012744 ns u_correlator_lane0.round_accumulators[35]/QN to u_lag_file.entry0[987]/SI
   hold/func/FF     0.003316 ns u_lag_file.entry1[453]/QN to u_lag_file.entry1[325]/SI
   setup/shift/SS   7.1613 ns   scan_in[0] to u_input.g_fill_bank[8].edge1_bank_copy_q/SI

At 941 ps the same path leads setup with 0.0671 ns. The port registers' clock pins lie within 11.9 ps of the mean arrival (limit 44.4 ps), the clock slew is 50.6 ps (limit 60 ps), the worst pin slew 287 ps (limit 320 ps), and IR drop 1.20% (estimate).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rev2``
     - ``clean3``
   * - setup at SS, 888 ps and 941 ps
     - +14.1 ps, +67.1 ps
     - +14.1 ps, +67.1 ps
   * - setup at TT and FF, 888 ps (output paths included)
     - +107.0 ps, +144.9 ps
     - +107.0 ps, +144.9 ps
   * - hold at SS, TT and FF
     - +12.7 ps, +7.8 ps, +3.3 ps
     - +12.7 ps, +7.8 ps, +3.3 ps
   * - cells, cell area, utilization
     - 56,342, 7,516.9 um2, 58.1%
     - 56,342, 7,516.9 um2, 58.1%
   * - power on the workload, 1.125 GHz and 1.0625 GHz (estimate)
     - 36.3 mW, 34.1 mW
     - 36.296 mW, 34.149 mW
   * - own clock check at SS: insertion, skew
     - 258.1 to 295.2 ps, 37.1 ps
     - 258.1 to 295.2 ps, 37.1 ps
   * - SLVT share
     - 13.2%
     - 13.2%
   * - scan chains
     - 8 chains, 6,814 flip-flops
     - 8 chains, 6,814 flip-flops
   * - view check
     - 44 items
     - 44 items, Liberty within 14.6 ps of flat timing

Rebuilt bit for bit
-------------------

SHA-256 (first 16 digits). Every file equals the one in the build folder of ``rev2``:

.. list-table::
   :header-rows: 1

   * - File
     - ``clean3``
   * - ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - ``d4e0059b3e2d2a16``, ``a4f21ebfc50ddc0a``, ``4e253963ca5db14b``, ``e958c35d453547b5``
   * - ``5_route.odb``, ``5_eco_1.odb``, ``5_eco_2.odb``, ``5_eco.odb``
     - ``00b1c277d2681681``, ``342e8be5b659eefb``, ``ec67c222878ada60``, ``762fa454a97fecfe``
   * - ``5_clock.odb``, ``5_swap.odb``, ``5_hold.odb``, ``5_clock_swap.odb``
     - ``49d8121d103720d1``, ``45c1e0bbff7d7963``, ``380992683a0ed90e``, ``9553002bc603e920``
   * - ``6_final.odb``, ``6_final.v``
     - ``4545368f41084af0``, ``6ddb2a747d9c22a1``
   * - ``6_final.spef`` below its date line
     - ``ea7133dca2d90622``
   * - ``6_final.gds`` with the library and structure dates set to zero
     - ``127e3e23f53e63cc``
   * - ``reports/layout.png``
     - ``968af755171001c0``

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, peak memory
   * - synthesis, floorplan, placement
     - 3.2 min
   * - clock tree
     - 7.3 min
   * - routing
     - 59.7 min, 21.7 GB
   * - post-route rounds 1 to 3, round 4 (no routing)
     - 40.5, 40.2 and 40.1 min (22.9 GB), 1.2 min
   * - clock fix
     - 41.1 min, 22.5 GB
   * - hold swap, hold fix
     - 1.1 min, 39.6 min
   * - clock swap, fill, GDS, views, picture
     - 5.6 min
   * - sign-off in both configurations, side by side
     - 23 min
   * - own checks, bench monitor, view check
     - 13 min

The routing stages ran 10 to 30% slower than in ``rev2``, with the same thread count and the same results. ``.ci/run`` from a clean clone of ``e445d9d`` ran beside the routing stage.

What this run did not check
---------------------------

* The fault targets were not run on this build. They ran on the ``rev2`` build folder, which holds the same files: five own checks, four view faults and seven bench monitor faults each failed with the expected line.
* Sign-off's own notes stand as in ``rev2``: the DRC deck ran on 58 of the die's 286 windows, the kit has no LVS deck (wires and vias were traced to cell pins, no device was extracted), five of 21,327 equivalence points rest on 20,000 random cycles rather than a proof, and SRAM paths, power and IR drop rest on typical-only SRAM views.
* At FF the own clock check notes an insertion spread of 42.0 ps (159.6 to 201.6 ps). Skew is judged at SS, where the plan sets its 40 ps figure, and hold at FF is met (+3.3 ps).
* Margins are as thin as in ``rev2``: setup +14.1 ps at SS at 888 ps, hold +3.3 ps at FF.
* The run used 8 threads, as every release run did.
