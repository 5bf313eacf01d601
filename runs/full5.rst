Fifth full pass (full5)
=======================

Run ``full5`` is the first ``SIGNOFF PASS``. It was started by ``make signoff`` in a clone of commit ``0674ddf``, with the databases up to routing copied from run ``full3`` (commit ``87964f8``). The inputs of those stages are the same in content at both commits, so make's input hashes kept them, and the run began with the post-route stage. Its sign-off was then run again by ``make signoff SIGNOFF_FLAGS=--record`` at commit ``3cd2c29``, which differs only in the empty ``signoff/pending`` and a record; no stage ran again. That run wrote ``runs/signoff.csv``.

.. image:: full5.png

Post-route stage
----------------

The stage now runs in up to four rounds, each an OpenROAD session of its own on the extracted wires of the round before. The routed database of ``full3`` read, on its own SPEF::

    eco round 1 input: setup -2.8 ps, hold -4.2 ps, 31 electrical misses

Round 1 first trimmed the clock tree (``runs/clock.rst``, the routed tree against the estimate)::

    clock trim: flip-flop mean 260.5 ps, 3 late parents, 1 early leaves
    clock trim: clkbuf_2_2_0_u_input.status_clk taken out (late leaves at 283.7 and 284.6)
    clock trim: clkbuf_3_4_0_u_lag_file.slot\[1\].slot_clk fed by a copy of clkbuf_1_1_0_u_lag_file.slot\[1\].slot_clk (late leaves at 292.1 to 295.2)
    clock trim: clkbuf_3_4_0_u_lag_file.slot\[0\].slot_clk fed by a copy of clkbuf_1_1_0_u_lag_file.slot\[0\].slot_clk (late leaves at 284.8 to 287.5)
    clock trim: clkbuf_5_4__f_u_lag_file.held_clk delayed (leaf at 239.1 ps)

It then repaired two slew misses (3 buffers), one setup endpoint (one cell to a faster flavour) and 113 hold endpoints (149 buffers, against 19 in ``full3``, since the trim moved about a hundred flops by 5 to 30 ps), and routed 715 nets again. Detailed routing read 1,570, 262, 245, 2, 2 and 0 violations in its iterations; the round took 31 minutes (21.4 GB peak)::

    eco round 1 output: setup 5.2 ps, hold 1.9 ps, 0 electrical misses

Rounds 2 to 4 found nothing to repair and passed the database on (40 s each). Timing on the final extraction, functional constraints::

    ss  setup worst slack     5.2 ps, total negative slack       0.0 ps
    ss  hold  worst slack     2.5 ps, total negative slack       0.0 ps
    ff  setup worst slack   181.1 ps, total negative slack       0.0 ps
    ff  hold  worst slack     1.9 ps, total negative slack       0.0 ps

The worst setup path at SS runs from ``u_correlator_lane1.code_a[30]`` through the Booth product rows to ``product_rows[0][12]``; the worst hold path at FF is a scan hop in ``u_lag_file.held_data0_q``.

Sign-off
--------

The first sign-off run failed only on the two pending rows (hold and slew) under which nothing failed any more, and which had to be removed. With ``signoff/pending`` empty::

    SIGNOFF PASS jewelry_cfm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Lock is not applicable in a clone outside the project folder (there is no lock beside it); ``signoff run --only lock`` in the project folder passed on the same commit. Frozen and rebuilt have nothing listed, the kit has no antenna rules, the design has no hardened block (levels), and the record run writes the figures rather than comparing them.

Figures of the run (report of the sign-off command):

- setup slack +5.2 ps at SS, +129.6 ps at TT, +181.1 ps at FF; hold +3.0 ps at SS, +8.3 ps at TT, +1.9 ps at FF, in both modes; shift-mode setup +7.22 ns at SS;
- clock-pin slew 50.3 ps at TT (limit 60), port registers within 11.9 ps of the mean arrival at SS (limit 47.05 ps);
- 54,699 placed cells, 7,269 um2 of cells, 57.1% utilization, 324,297 um of wire, 0 router markers, 0 DRC markers outside the 15 rules that stock blocks break (30,140 markers there, on 58 of 286 windows);
- power 50.2 mW at TT on the workload, 39.0 mW of it the six SRAMs, counted twice (18.0 mW from their Liberty views and the specification's 21.0 mW added to them); static IR drop 1.11% at that power (both estimates, since the SRAM views are typical only, and the drop an over-estimate because of the double count);
- 12 of 12 bench runs, 18 of 18 gate-level items, 100% of 413 lines and 156 branches, 30 of 30 and 20 of 20 mutants.

The project's own checks, from the same run::

    pass vt/slvt 11.8% at most 32% (LVT 18.9%, RVT 69.3%, SLVT 11.8% of 54699)
    pass clock/ss/insertion min 245.9, max 283.6, mean 260.7 ps, limit 300 ps
    pass clock/ss/skew 37.7 ps, limit 40 ps
    note: clock/ff insertion min 148.1, max 184.3, mean 162.5 ps, skew 36.3 ps
    pass outline/utilization 56.7%, cells 7269.1 um2 and macros 7022.4 um2 over a core of 25218.5 um2

The SRAM clock pins lie within 12.9 ps of the mean of their lane flip-flops at SS (8.4 ps at FF). The reset simulation left no control output unknown, and all eight scan chains shifted their pattern through in exactly their length.

The trim was predicted at 34.4 ps on the placement estimate, and the routed tree measured 37.7 ps. Setup at SS (+5.2 ps) and hold at FF (+1.9 ps) leave little room; a change to the RTL or the flow before the tree will move both, and the trim decides again from the new routed tree.

Clean rebuild (full6)
---------------------

Run ``full6`` was ``make signoff`` from a clean clone of commit ``3cd2c29``, every stage built in it, at the flow's fixed eight threads. Synthesis, placement and the routed database came out identical to ``full3``'s (the same SHA-256 for ``3_place.odb`` and ``5_route.odb``), and the post-route database identical to ``full5``'s. Routing took 50 minutes (21.5 GB peak) and post-route round 1 34 minutes (22.7 GB peak). The sign-off compared the figures with ``runs/signoff.csv`` this time::

    SIGNOFF PASS jewelry_cfm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

and the own checks passed with the figures above.
