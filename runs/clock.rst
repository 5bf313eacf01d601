Clock-tree runs on the full2 placement
======================================

Run ``full1`` missed the sign-off clock-pin slew limit (83.9 ps against 60 ps at TT, 25 pins) and the plan's clock skew (52.7 ps against 40 ps at SS). The worst pins were lag-file flops on the leaf nets of the slot clock gates::

    slew/func/TT  83.923 ps (at most 60), u_lag_file.entry1[310]$_DFF_P_/CLK; 25 of 6492 pins over

Each lag-file slot has its own clock gate, and the 128 bits of a slot are spread over the register file, so the tree of a slot ends in leaf nets of a few pins spread over up to 50 um (``clknet_5_21__leaf_u_lag_file.slot[7].slot_clk``: 9 pins in a box of 48 x 52 um). Leaf clusters of up to 26 pins driven by ``BUFx4`` came next.

The runs below took the placed database of ``full2`` (commit ``279224b``) through the clock-tree stage only, in a scratch checkout. Figures are the project's clock check at SS on placement parasitics (clock wires at the M5 resistance), without the SDC's derates. On ``full1`` the same estimate read a skew of 55.3 ps where the routed layout read 52.7 ps, and a worst slew of 114 ps where the routed layout read 83.9 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the tree
     - Insertion (ps)
     - Skew (ps)
     - Worst clock-pin slew (ps)
     - Pins over 60 ps
     - Hold buffers
   * - ``full1``
     - stock tree with ``BUFx4``
     - 267.0 to 322.3
     - 55.3
     - 114.0
     - 193
     - 5,805
   * - ``clock0``
     - no ``BUFx4``
     - 259.5 to 328.3
     - 68.9
     - 105.0
     - 187
     - not kept
   * - ``clock-cluster``
     - sink clustering at 20 um and 16 pins
     - 245.7 to 333.3
     - 87.6
     - 101.5
     - 27
     - not kept
   * - ``full2``
     - no ``BUFx4``, 23 slow leaf nets split once
     - 247.4 to 314.6
     - 67.2
     - 63.6
     - 9
     - 6,259
   * - ``clock2``
     - as ``full2``, and a ``BUFx8`` behind the driver of each leaf more than 15 ps ahead of the mean (63 nets)
     - 259.5 to 314.6
     - 55.1
     - 63.6
     - 9
     - 6,507
   * - ``clock3``
     - as ``full2``, 30 late leaves driven one level higher, then three rounds of ``clock2`` at 10 ps
     - 271.0 to 313.5
     - 42.6
     - 66.1
     - 47
     - not kept
   * - ``clock4``
     - as ``full2``, 30 late leaves raised, then a chain of ``BUFx4`` ahead of each early leaf buffer, one per 14 ps (90 buffers)
     - 253.7 to 313.5
     - 59.8
     - 63.5
     - 9
     - 6,186
   * - ``clock5``
     - as ``clock4``, one buffer per 10 ps, rounded (279 buffers)
     - 264.0 to 326.3
     - 62.3
     - 63.5
     - 9
     - 6,145
   * - ``clock6``
     - as ``full2``, 30 late leaves raised, then one ``BUFx4`` a round ahead of each leaf buffer still more than 8 ps ahead of the mean as built, measured again after each round (164, 18, 3 and 2 leaves)
     - 269.1 to 313.5
     - 44.5
     - 63.5
     - 9
     - 6,004
   * - ``clock7``
     - as ``clock6`` with a second round of raising (28 more leaves)
     - 269.1 to 316.1
     - 47.0
     - 63.5
     - 9
     - 6,060

Splitting the slow leaf nets cut the worst estimated slew from 105 to 64 ps and kept the skew of the unsplit tree, so it went into the flow and into ``full2``. Sink clustering fixed most of the slew too, but widened the spread between the gated branches.

Balancing the leaves by hand narrowed the skew on the estimate. ``clock3``, with a ``BUFx8`` in series behind each early leaf driver, left the leaf nets with a weaker driver (47 pins over 60 ps on the estimate). The chains of ``clock4`` and ``clock5`` keep the leaf drivers, but a chained ``BUFx4`` added a delay that varied with its place, so a buffer count computed from the gap delayed the early leaves too little or too much. ``clock6`` adds the buffers one round at a time toward a fixed target and measures again after each round, which converged in four rounds, kept the slew of ``full2`` and needed 255 fewer hold buffers. A second round of raising late leaves (``clock7``) loaded the grandparent nets and moved the latest flops later. ``clock6`` went into the flow. Its 44.5 ps on the estimate is still above the plan's 40 ps, and the routed figure is measured by the next whole run.

The routed tree against the estimate
------------------------------------

On the routed and extracted wires of ``full3`` the flip-flops' arrivals at SS (no derates) spread from 238.4 to 296.0 ps, 57.6 ps against the 44.5 ps of ``clock6`` on the estimate. The same final database, timed with the placement estimate for every clock wire, read the arrivals below (6,492 flip-flops; the difference is estimate minus routed):

.. list-table::
   :header-rows: 1

   * - clock wire model
     - mean difference (ps)
     - spread of the difference (ps)
     - skew on the estimate (ps)
     - correlation
   * - M5 layer (the flow's setting)
     - +24.3
     - 2.6
     - 46.5
     - 0.931
   * - 0.019 kohm/um, 0.145 fF/um
     - +8.1
     - 2.5
     - 42.5
     - 0.934
   * - 0.019 kohm/um, 0.12 fF/um
     - -3.1
     - 2.7
     - 39.8
     - 0.926
   * - 0.012 kohm/um, 0.145 fF/um
     - -2.9
     - 3.5
     - 39.2
     - 0.872
   * - 0.026 to 0.051 kohm/um, 0.17 fF/um
     - +36.0 to +86.2
     - 3.3 to 11.0
     - 56.2 to 105.6
     - 0.897 to 0.582

The M5 setting ranks the flops best but reads every arrival about 24 ps late. The tails differ from it in two places. The nine flops of ``clkbuf_5_4__f_u_lag_file.held_clk`` arrive about 9 ps earlier than estimated (238.7 ps). The lag-file slot branches below ``clkbuf_3_4_0`` (slot 0 and slot 1) arrive at 285 to 296 ps: the late leaves that ``clock6`` raised onto ``clkbuf_1_1_0`` left that net with 11 loads and 43.7 fF, and the stage from it to ``clkbuf_3_4_0`` took 61.5 ps on the routed wires (0.0189 pF and 3.9 kohm of wire on the slot 1 net). The two status leaves of the input stage sit at 283 to 285 ps behind a clock gate.

A post-route trim was then tried on ``full3``'s routed database, judged by the change that it makes on the placement estimate added to the routed arrivals. Raising late leaves again (as ``clock7``) and delaying every leaf more than 14 ps early overshot: a ``BUFx4`` ahead of a leaf added about 28 ps, and the raised leaves loaded their new nets (predicted 43.7 ps). Feeding each late leaf's parent from a copy of the buffer above it, taking out the parent where that buffer hangs on a clock gate, and delaying only the leaf more than 16 ps early predicted 34.4 ps (245.6 to 280.0 ps). That rule is the clock trim of the post-route stage's first round; ``full5`` measures it on the routed wires.
