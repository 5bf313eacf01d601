Run rev3: the register file's release change, laid out and signed off
======================================================================

Cause
-----

With ``LAG_ENTRIES = 14`` a final-angle pass issued 7 pairs in 9 cycles instead of the 7 in 8 that the specification states, 0.969 pairs per cycle on the workload against 0.982. A write-back slot whose result waited in the write-back register, because a read took its lag bank at the write-back edge, was released one edge after that edge. With 7 slots the allocation pointer reaches a slot one edge before its release, so each pass stalled once in 8 cycles, and the stall shifted the bank parity of the issue stream. From then on the pair that issued at a write-back's edge read that write-back's bank, the write-back waited, its slot was released late, and the pointer stalled again. With 12 entries the stall lasts two cycles and keeps the parity, and with 16 to 20 entries the pointer comes back after the release, so those depths kept their rates.

Fix
---

The register file now releases a write-back slot at its write-back edge in every case (``rtl/cfm_lag_file.sv``, commit ``fc3643d``). The write-back register still writes the lag bank one edge later, and it no longer keeps the slot number. A later issue of the same pair cannot read the bank before that write, because a write-back waits only for a read of its own bank and two samples of one bank never issue in consecutive cycles (Jewelry-CFM specification, Hit and forwarding). The rate check and the comparison of the two register files are described in the project's checks document (Rate check):

.. list-table::
   :header-rows: 1

   * - Stream
     - Before
     - After
   * - 14 entries, workload (3 tiles)
     - 0.96891 pairs per cycle (202,917 cycles)
     - 0.98357 (199,893 cycles)
   * - 14 entries, 16-pixel tiles at one angle (3 tiles)
     - 0.78689 (488 cycles)
     - 0.87872 (437 cycles)
   * - 12 entries, workload
     - 0.96135
     - 0.96135
   * - 16 and 20 entries, workload
     - 1.00000
     - 1.00000

``make compare-release`` found every port beat and its edge equal at 18 and 20 entries on 13 streams with backpressure, gaps, status requests and rejected writes, and the output data equal at 12 to 16 entries, with every beat checked against the reference model. With the change, 16 entries without backpressure also match 18 and 20 beat for beat, because a status beat inside a final-angle pass no longer costs a stall there.

What ran
--------

Run ``rev3`` built the layout twice, at the flow's fixed 8 threads.

The first build started from a clone of ``fc3643d`` with an empty build folder and went on stage by stage as the flow changes below were committed. The first post-route round stopped in detailed routing::

    [ERROR DRT-1231] Pin u_lag_file.entry0\[50\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 230 DRT-1231

The SI net of that flip-flop was not among the 776 nets of the round, so its wire was kept, and the router ripped it up near the round's new cells in its third pass. The stages that route an edited database now take up the wires of every net on such a cell and route again (``flow/reroute.tcl``, commit ``9193e79``), and the build went on from the first round with the same database of the routing stage, since the inputs of the earlier stages were unchanged. In the round's second attempt the router took up the flip-flop's five nets and finished. The clock fix and the clock swap then left two misses (below), and two rules went into the flow for them. That build's database was lost with its machine before it was signed off.

The second build, the one signed off and handed off, ran ``make finish views picture`` from a clean clone of ``c4b7e06`` with an empty build folder, and then the sign-off command, the own checks, the bench monitor and the view check on its database. Every stage gave the figures of the first build below, the first post-route round met DRT-1231 on the same pin and finished in its second in-session attempt, and the final stage read the same slacks. The build took 245 minutes of tool time (routing 72.7 min, post-route rounds 73.2, 38.7 and 1.1 min, clock fix 36.8 min, each other stage under 9 min), and its ``6_final.odb`` has SHA-256 ``90a292ead7c7d140`` (first 16 digits), equal to the first build's. The routing stages took between 8% less and 19% more time than in the first build, with the same thread count and the same results.

Stage figures, at 888 ps on each stage's own parasitics (placement estimate, global route, then extraction from detailed routing on)::

    place        setup +17.6 ps at SS (rev2: +6.0)
    groute       setup +5.2, hold +23.5 at SS, +9.5 at FF after the second hold pass (rev2: -10.5, +9.1)
    route        setup -1.7, hold +18.9 at SS, -1.1 at FF, 0 router markers, 61 min
    eco round 1  setup +27.2, hold -10.7 at FF, 776 nets routed again, 70 min with the second attempt
    eco round 2  setup +18.9, hold +2.7 at FF, 1,891 nets routed again, 38 min
    eco round 3  nothing to repair
    clock fix    setup -9.7, hold -8.5 at FF, 2 raises and 1 split, 190 nets routed again, 40 min
    hold swap    5 scan flip-flops to RVT, hold +0.1 at FF
    hold fix     nothing to repair
    clock swap   73 buffers to SLVT, setup -15.6, hold +1.8 at FF

The clock fix and the clock swap left two misses that the committed flow did not mend, both seen on the database of the first complete build:

* Setup at SS read -15.6 ps, from ``u_lag_file.held_bank_q`` through the held write-back select (a buffer tree of 5 levels over the 256 data selects of the two lag banks) into ``u_lag_bank1_pixel1`` (``wd_in``), launched at 274.2 ps and captured at 243.7 ps. The clock fix had raised a leaf and a gated branch after the last repair, and the clock swap moved arrivals again.
* The own clock check failed at SS: ``FAIL clock/ss/skew 41.8 ps, limit 40 ps`` (235.8 to 277.6 ps). The three earliest flip-flops were the fill-bank copies ``g_fill_bank[8]`` to ``[10]`` on ``clock_split_net_7``, 26 ps ahead of the mean of 262.1 ps. The clock fix had raised that split leaf for 44.0 ps of lateness with a step of 25.0 ps, and on the routed wires it came out early. Without them the earliest flip-flop was at 244.0 ps.

Two rules went into the flow, each on the routed database and without routing, and the build went on from the clock swap (commits ``5f8c2f7`` and ``f0a49d9``):

* a setup-swap stage after the clock swap gives a logic cell on each failing path the next faster flavour, the slowest stage first, and undoes a swap that gains nothing or takes hold below zero. It changed one buffer of the select tree (``place3643``, ``BUFx5`` LVT to SLVT)::

    setup swap: place3643 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, u_lag_bank1_pixel1.u_sram.u_macro/wd_in[4] at 7.78 ps

* the clock swap gives the leaf buffer of every flip-flop more than 20 ps ahead of the mean the RVT flavour. It changed ``clock_split_7`` (``BUFx16f``), which moved the three copies from 235.8 to 249.0 ps::

    clock swap: mean 262.1 ps, 1 leaf buffers to RVT, flip-flops 244.0 to 277.6 ps

The final stage then read setup +7.8 ps and hold +9.4 ps at SS, hold +1.8 ps at FF.

First sign-off: clock-pin slew at TT
------------------------------------

``signoff run --record`` ran in both configurations on that database, side by side, each from a clone of ``c4b7e06`` whose build folder was that of the build. Both failed in one check::

    FAIL  clocks       8 of 10 items passed, 505 s
            fail slew/func/TT: 75.964 ps (at most 60), u_lag_file.entry1[815]$_DFF_P_/CLK; 3 of 6810 pins over
            fail slew/shift/TT: 75.964 ps (at most 60), u_lag_file.entry1[815]$_DFF_P_/CLK; 3 of 6810 pins over
    SIGNOFF FAIL jewelry_cfm_1125 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL jewelry_cfm (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

The three pins are ``u_lag_file.entry1[815]``, ``[823]`` and ``[827]``, on the leaf net ``clknet_5_21__leaf_u_lag_file.slot[3].slot_clk``. The clock fix had found that leaf slow and split it (``clock fix: clknet_5_21__leaf_u_lag_file.slot\[3\].slot_clk split, 2 of 5 pins to clock_fix_split_0``): the copy took the two far pins and stood at their centre, but the leaf buffer kept its place at (149, 70) um while the three pins that it kept lie at (193 to 194, 28 to 32) um. Its output slew was 15.7 ps, and the 15 fF of wire brought the flip-flops' clock pins to 78.8 ps at SS. The own checks do not judge clock-pin slew, and the flow judged it only before the split.

Every other check passed. The own checks, the bench monitor and the view check passed on that database too. Its figures, for comparison with the final database below: setup +7.8 ps at SS at 888 ps and +60.8 ps at 941 ps, hold +1.8 ps at FF, power 36.16 mW at 888 ps and 34.02 mW at 941 ps, static IR drop 0.91% and 0.86% on ``VDD``.

The clock fix now moves the leaf buffer of a split net to the centre of the pins that it keeps (commit ``38e69db``), and the build ran again from the clock fix on, with every earlier stage's database unchanged.

Build from the clock fix on
---------------------------

``make finish views picture`` in the same clone, at ``38e69db``, ran the clock fix and every later stage again (the earlier stages' inputs were unchanged)::

    clock fix    2 raises and 1 split (the same), 207 nets routed again, setup -9.7, hold -14.9 at FF, 45 min
    hold swap    12 scan flip-flops to RVT, hold -5.2 at FF: two scan hops into the moved leaf's flip-flops had no cell left to slow
    hold fix     hold buffers, 56 nets routed again, hold +4.5 at FF, 41 min
    clock swap   82 buffers to SLVT and 1 leaf buffer to RVT, flip-flops 243.2 to 277.5 ps, setup -15.7, hold +2.3 at FF
    setup swap   place3643 BUFx5 LVT to SLVT, setup +7.75 ps
    final        setup +7.7 ps and hold +9.4 ps at SS, hold +2.3 ps at FF

The leaf buffer of lag slot 3 now stands among its three flip-flops, and their clock pins read 15.5 ps of slew at TT on the final database (an OpenSTA session on ``6_final.odb`` and its SPEF, not a project check). Moving it made their clocks later, so scan hops into them lost hold, which the hold swap and the hold fix took up. The final ``6_final.odb`` has SHA-256 ``fc546c84649605cb`` (first 16 digits).

Sign-off of the final database
------------------------------

``signoff run --release`` ran in both configurations on the final database, side by side in the build's clone at ``38e69db``, and the own checks, the bench monitor and ``make check-views`` (against the 888 ps release run) ran beside and after them::

    SIGNOFF PASS jewelry_cfm_1125: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jewelry_cfm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  clocks       10 of 10 items passed
            slew/func/TT 49.99 ps (at most 60), u_lag_file.held_data1_q[126]$_DFF_P_/CLK; 0 of 6810 pins over
    PASS  record       15 of 15 items passed
    xprop, scan, vt, clock/ss, clock/ff, outline, monitor, views passed

The ``record`` item compared the figures with the release 2.0 rows of ``runs/signoff.csv`` (a slack within 2% of the period, every other figure within 2%). No ``--record`` run was made on the final database, so the file still holds the 2.0 figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean3`` (release 2.0)
     - ``rev3`` (release 2.1)
   * - setup at SS, 888 ps and 941 ps
     - +14.1 ps, +67.1 ps
     - +7.7 ps, +60.7 ps
   * - hold at SS, TT and FF
     - +12.7 ps, +7.8 ps, +3.3 ps
     - +9.4 ps, +4.6 ps, +2.3 ps
   * - cells after synthesis, cell area, utilization
     - 46,685, 7,516.9 um2, 58.1%
     - 46,775, 7,555.7 um2, 57.8%
   * - power on the workload, 1.125 GHz and 1.0625 GHz (estimate)
     - 36.3 mW, 34.1 mW
     - 36.2 mW, 34.0 mW
   * - static IR drop on VDD, 888 ps and 941 ps (estimate)
     - 1.20%, 1.14%
     - 0.91%, 0.86%
   * - own clock check at SS: insertion, skew
     - 258.1 to 295.2 ps, 37.1 ps
     - 243.2 to 277.5 ps, 34.2 ps
   * - clock-pin slew at TT
     - 50.6 ps
     - 50.0 ps
   * - SLVT share
     - 13.2%
     - 11.6%
   * - scan chains
     - 8 chains, 6,814 flip-flops
     - 8 chains, 6,810 flip-flops (851 to 852 a chain)

Worst paths at 888 ps, as sign-off reported them: setup ``u_lag_file.held_bank_q`` to ``u_lag_bank1_pixel1`` ``wd_in[4]`` (+7.7 ps at SS), hold ``u_lag_file.entry0[807]`` to ``u_lag_file.entry0[551]`` ``SI`` (+2.3 ps at FF). The view check found the views within 14.0 ps of flat timing (the table is in the integration notes).

What this run did not do
------------------------

* No ``--record`` run on the final database: ``runs/signoff.csv`` keeps the 2.0 figures.
* The build was not one ``make signoff`` command: the stages, the sign-off runs and the checks ran as separate commands, and the stages from the clock fix on ran at a later commit than the earlier stages, whose inputs that commit leaves unchanged. A build of the release commit from an empty folder was not run.
* Sign-off's own notes stand as in ``clean3``: the DRC deck ran on 58 of the die's 286 windows, the kit has no LVS deck, five of 21,315 equivalence points rest on 20,000 random cycles, and SRAM paths, power and IR drop rest on typical-only SRAM views.

