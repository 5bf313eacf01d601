Runs bypass1 to bypass4: filter bypass ECO
==========================================

The filter bypass ECO (release 1.1, Filter bypass ECO in ``doc/filter_bypass.rst``) was built four times on the release 1.0 database of run ``full7`` (``6_final.odb`` SHA-256 ``615b82529883cacb``), with 8 threads. Each run went through the edit, placement with every 1.0 cell locked, routing round 1 and the later rounds, fill and stream-out. The edit adds the same 108 cells in each run. The equivalence check of sign-off passed on the placed edit before the first run was routed (``--only equiv``, 6 of 6 items).

bypass1: the read pointer
-------------------------

Round 1 ended with a setup miss at SS:

.. code-block:: text

   filter bypass round 1 output: setup -2.2 ps, hold 1.6 ps, 0 electrical misses
   Startpoint: u_input.read_pointer_q$_SDFFE_PN0P_   Endpoint: status_word[50]$_DFF_P_   -2.2 slack (VIOLATED)

The edit took the read pointer for the new value gates from the flip-flop's own output. That output drives the head select of every status and weight bit, whose paths had 32.9 ps in release 1.0, and the three new loads with their wires took 35 ps from every one of them. The buffered branch of the same output (``place4798``) serves the slow side of that logic and had 255 ps to spare. The edit now takes the read pointer from that branch.

bypass2: nets left unrouted
---------------------------

With the read pointer moved, round 1 ended with +4.9 ps of setup and +1.6 ps of hold and no router marker, and rounds 2 and 3 found nothing to repair. Sign-off with ``--record`` then failed three checks on the same 105 nets:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 111 s
           fail SS: 105 of 55518 loaded nets have no or partial parasitics (unrouted or open?): filter_bypass_zero0_0, ...
   FAIL  lvs          6 of 7 items passed, 298 s
           fail opens: 105 of 55542 nets open: filter_bypass_zero0_4 (filter_bypass_gate_zero0_4/Y on M1 at 32.404 65.106 um does not reach filter_bypass_gate_zero0_high/A), ...
   FAIL  routing      5 of 6 items passed, 448 s
   SIGNOFF FAIL filter_bypass (not signed off): 27 passed; failed: routing, lvs, parasitics

Incremental global routing takes only the nets that change after ``global_route -start_incremental``. The edit made its nets before that, in another session, and a net between new cells that the legalization did not move was never marked, so it got no guides and the detailed router left it alone. The router counts no violation for a net without guides, and the flow's extraction gives such a net no parasitics without a warning, so the flow's own figures were optimistic on those nets. Round 1 now marks every net that it routes again by reconnecting one of its pins, and fails if any signal net with a load is left without wires. The check finds none on the release 1.0 database and the 105 on this one.

Everything else in that sign-off run passed, among it the frozen check (cells added 124, removed, resized and moved 0, nets routed again 361), equivalence, the bench with the new ``bypass`` run, coverage, mutants (29 of 30), gate-level simulation (20 of 20) and the goals. The own checks and the bench monitor passed on that layout, and the view check failed on the 105 nets that have no ``D_NET`` in the SPEF.

bypass3: the release 1.1 layout
-------------------------------

Once the 105 nets were routed (124 nets of the edit were made again in round 1), the bypass to the lanes showed its real wires:

.. code-block:: text

   filter bypass round 1 output: setup -91.4 ps, hold 1.6 ps, 62 electrical misses
   Startpoint: filter_bypass$_DFF_P_   Endpoint: u_correlator_lane0.code_a[13]$_DFF_P_   -91.4 slack (VIOLATED)

Each lane's bypass inverter drove its 30 clear gates across the lane with one INVx1, which the routed wires made too slow and too weak for the slew limit. Round 2 repaired on the extracted wires: it resized those two inverters, put 4 buffers into their nets and 13 hold buffers on scan paths, and routed 35 nets again. Round 3 found nothing to repair.

.. code-block:: text

   filter bypass round 2 output: setup 5.1 ps, hold 4.8 ps, 0 electrical misses
   [INFO DRT-0199]   Number of violations = 0.

Round 1 took 37.5 minutes and round 2 40.1 minutes, most of each in detailed routing, which works over the whole die (peak 23.1 GB). The edit, placement, fill, stream-out and views took under four minutes together.

The flow's timing of the final layout (one extraction, SS and FF) against release 1.0, per group of register inputs that the ECO touches:

.. list-table::
   :header-rows: 1

   * - Register inputs
     - Setup at SS, 1.0 (ps)
     - Setup at SS, 1.1 (ps)
     - Hold at FF, 1.0 (ps)
     - Hold at FF, 1.1 (ps)
   * - filter stage of both lanes (Booth codes and y)
     - 275.0
     - 91.6
     - 9.8
     - 9.9
   * - operand register (register-file read and forward)
     - 120.1
     - 120.9
     - 22.8
     - 22.5
   * - product stage rows (the block's worst path)
     - 5.2
     - 5.1
     - 30.5
     - 30.5
   * - status bits 100 and 102
     - 267.5
     - 220.2
     - 51.6
     - 62.6
   * - status bit 111 (new)
     -
     - 234.4
     -
     - 29.9
   * - other status and weight bits (behind the read pointer)
     - 32.9
     - 31.0
     - 11.3
     - 10.4
   * - ``filter_mode_q`` and the pair-control carry (new)
     -
     - 94.4
     -
     - 21.8
   * - bit 111 of the ten slots (W0)
     - 156.3
     - 132.8
     - 99.0
     - 82.6
   * - ``out_data[111]`` and ``second_q[111]``
     - 135.6
     - 15.5
     - 27.5
     - 27.5
   * - scan inputs
     - 455.2
     - 455.2
     - 1.9
     - 4.8
   * - every register input
     - 5.2
     - 5.1
     - 1.9
     - 4.8

The filter stage gives up 183 ps to the bypass, which arrives from the pair-control flip-flop through the buffered fan-out to 60 gates. The new gate on status beat bit 111 sits after the packer's forward select and leaves 15.5 ps on ``out_data[111]``, the smallest margin that the ECO adds. Of the 1.0 endpoints under 40 ps of setup, ``out_data[59]`` and ``out_data[51]`` lost the most (16.7 ps, to 17.8 and 18.1 ps), since the stored status select that the new gate shares gained a load, and every other one lost at most 2.1 ps. The worst path of the block, Booth code to product rows in lane 1, lost 0.1 ps to rerouted neighbours.

Sign-off of bypass3
-------------------

``make signoff-filter_bypass SIGNOFF_FLAGS=--record`` at commit ``9726c71``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 159 s
           note: clock_tree: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS filter_bypass: 30 passed; not applicable: antenna, rebuilt, levels, record
   FAIL clock/ss/skew 40.0 ps, limit 40 ps
   monitor passed (2 s)
   views passed (137 s)

The goals: 141 cells added (at most 162), none removed, resized or moved, 472 nets routed again (at most 1,020). The four-state reset simulation, the scan shift through all eight chains (chain 3 at 816 flip-flops with four of the new ones, chain 4 at 812 with status bit 111), the Vt share (11.7% SLVT), the FF clock figures and the outline passed. The bench monitor passed all ten runs of the patched bench, the ``bypass`` run with a compound figure of 5 and a lag figure of 8.

The own clock check failed at SS: the status bit 111 flip-flop was hung on ``clknet_3_6__leaf_u_input.status_clk``, the leaf of the latest 1.0 flip-flops (283.6 ps), and with the new sink and the leaf's new wire those flip-flops arrive at 285.9 ps, 40.0 ps after the earliest (245.9 ps). Sign-off's own clock item read 39.8 ps and passed. The miss stands in ``signoff/pending``. The fix hangs each new flip-flop only on a leaf whose flip-flops arrive at least 5 ps before the latest, and needs another build of the ECO.

``signoff run signoff/filter_bypass.toml --release`` then gave ``SIGNOFF PASS filter_bypass: 31 passed; not applicable: antenna, rebuilt, levels``. The pending row of the own clock check is not one of the command's checks.

After the landing of ``99cd9e4``, ``make own-check-faults`` and ``make fault-views`` ran on the bypass3 layout (``CHECK_FROM=build/filter_bypass`` and the ``VIEWS_*`` paths of the ECO). Each check failed on its planted input as it should: ``FAIL xprop/out_valid``, ``FAIL scan/chain3``, ``FAIL vt/slvt``, ``FAIL clock/ss/u_lag_bank0_pixel0``, ``FAIL outline/die`` and ``FAIL views/lef/order``. Sign-off's two fault items (Vt share and outline) also ran on the ECO layout and passed.

Not run on bypass3: the monitor's fault targets on the patched copy (they ran on the 1.0 RTL), and ``make signoff`` from a clean checkout.

bypass4: the clock leaf
-----------------------

The placement step now hangs each new flip-flop on the nearest clock leaf whose flip-flops all arrive at least 5 ps before the latest 1.0 flip-flop (283.6 ps at SS on the 1.0 wires, without derates). 785 of 787 clock nets qualify, and status bit 111 moved from ``clknet_3_6`` to ``clknet_3_7__leaf_u_input.status_clk``. The other four new flip-flops kept their leaves. The ECO was built again from the edit in a clean clone (commit ``9726c71`` with the new placement step, committed as ``d9d65cc``), and its build folder was copied into the project for sign-off.

.. code-block:: text

   filter bypass round 1 output: setup -91.1 ps, hold 1.6 ps, 62 electrical misses
   filter bypass round 2 output: setup 5.1 ps, hold 3.9 ps, 0 electrical misses
   pass clock/ss/insertion min 245.9, max 284.5, mean 260.7 ps, limit 300 ps
   pass clock/ss/skew 38.6 ps, limit 40 ps

Round 1 repeated the bypass fan-out misses of bypass3 and round 2 repaired them the same way (2 inverters resized, 4 buffers, 12 hold buffers). Round 1 added 17 hold buffers, so the ECO adds 141 cells as before. Round 1 took 37.4 minutes and round 2 35.0 minutes.

The copied build folder lacked the patched copy and its synthesis, which ``make filter_bypass`` did not build, and the first sign-off run on it stopped with an error in every function check (``there is no file build/filter_bypass/src/rtl/cfm_clock_gate.sv``). ``make filter_bypass`` now builds both, so ``make signoff`` does too (commit ``4929e27``).

.. list-table::
   :header-rows: 1

   * - Register inputs
     - Setup at SS, 1.0 (ps)
     - Setup at SS, bypass4 (ps)
     - Hold at FF, 1.0 (ps)
     - Hold at FF, bypass4 (ps)
   * - filter stage of both lanes
     - 275.0
     - 92.8
     - 9.8
     - 9.9
   * - operand register
     - 120.1
     - 120.9
     - 22.8
     - 22.6
   * - product stage rows
     - 5.2
     - 5.1
     - 30.5
     - 30.5
   * - status bits 100 and 102
     - 267.5
     - 220.1
     - 51.6
     - 62.6
   * - status bit 111 (new)
     -
     - 219.1
     -
     - 39.4
   * - other status and weight bits
     - 32.9
     - 30.9
     - 11.3
     - 10.4
   * - ``filter_mode_q`` and the carry (new)
     -
     - 94.5
     -
     - 21.9
   * - bit 111 of the ten slots
     - 156.3
     - 132.8
     - 99.0
     - 74.6
   * - ``out_data[111]`` and ``second_q[111]``
     - 135.6
     - 15.4
     - 27.5
     - 27.5
   * - every register input
     - 5.2
     - 5.1
     - 1.9
     - 3.9

Sign-off of bypass4
-------------------

At commit ``4929e27``, with the bypass4 build in ``build/filter_bypass``:

.. code-block:: text

   make signoff-filter_bypass SIGNOFF_FLAGS=--record
   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS filter_bypass: 30 passed; not applicable: antenna, rebuilt, levels, record
   pass clock/ss/skew 38.6 ps, limit 40 ps
   scan passed (22 s)
   monitor passed (2 s)
   views passed (129 s)

   signoff run signoff/filter_bypass.toml --release
   SIGNOFF PASS filter_bypass: 31 passed; not applicable: antenna, rebuilt, levels

The goals: 141 cells added (at most 162), none removed, resized or moved, 468 nets routed again (at most 1,020). Setup +5.1 ps at SS, +128.6 at TT, +180.2 at FF; hold +18.7 ps at SS, +9.8 at TT, +3.9 at FF; shift setup +7.22 ns. Mutants 30 of 30 (one more proved equivalent) and 20 of 20. Power 33.2 mW, IR drop 0.88% and 0.82%. The view check passed 42 items, the Liberty views within 13.1 ps of flat timing. ``signoff/pending`` is empty.

At the landing of ``b5c6228`` these had not run on bypass4: the fault targets of the own checks and the view check (they ran on bypass3), the monitor's fault targets on the patched copy, and ``make signoff`` from a clean checkout, which builds release 1.0 and the ECO in one run.

Fault targets on bypass4
~~~~~~~~~~~~~~~~~~~~~~~~

``make faults-filter_bypass`` (added after ``f4bcb56``; the monitor's fault targets take their RTL from ``MONITOR_SRC``) ran on the unchanged bypass4 build in 22 minutes. All 13 targets passed, each check failing on its planted input with the expected line:

.. code-block:: text

   pass fault-xprop the check failed with 'FAIL xprop/out_valid'
   pass fault-scan the check failed with 'FAIL scan/chain3'
   pass fault-vt the check failed with 'FAIL vt/slvt'
   pass fault-clock the check failed with 'FAIL clock/ss/u_lag_bank0_pixel0'
   pass fault-outline the check failed with 'FAIL outline/die'
   pass fault-monitor-bound the check failed with 'FAIL monitor/lag/'
   pass fault-monitor-compound the check failed with 'FAIL monitor/compound/'
   pass fault-monitor-cover the check failed with 'FAIL monitor/cover/W2-R0/same'
   pass fault-monitor-compound-limit the check failed with 'FAIL monitor/compound/'
   pass fault-monitor-lag-limit the check failed with 'FAIL monitor/lag/'
   pass fault-monitor-never the check failed with 'FAIL monitor/never/slot-wait'
   pass fault-monitor-held the check failed with 'FAIL monitor/held/'
   pass fault-views the check failed with 'FAIL views/lef/order'

The four monitor patches apply unchanged to the patched copy. With the late lag write-back all ten runs of the patched bench, ``bypass`` included, fail the lag bound (9 against 8). With the bounds cut to 4 and 7, the ``bypass`` run fails both (5 and 8).

After run ``clean1``, ``fault-views`` gained a second fault, ``fault-views-corner``: the fast-corner Liberty view written in one session with the slow and the fast corner loaded, as a stock abstract step does (``scripts/views_mixed_corners.tcl``). The view check failed on it with the release 1.0 views and with the bypass4 views (about 5 minutes each):

.. code-block:: text

   fault: jewelry_cfm_ff.lib written with the ss and ff corners loaded
   FAIL views/timing/ff/beamformer_out setup -173.2 ps, hold +179.9 ps (Liberty less flat, within 20 ps)
   FAIL views/timing/ff/estimator_out setup -192.6 ps, hold +136.8 ps (Liberty less flat, within 20 ps)
   FAIL views/timing/ff/through setup -124.1 ps, hold +126.2 ps (Liberty less flat, within 20 ps)
   pass fault-views-corner the check failed with 'FAIL views/timing/ff/'

The mixed view gives clock-to-output at FF from the slow corner (425 ps against 253 ps in the first arc of the clean 1.0 view), so output hold at the parent would read up to 180 ps better than it is. The views of this block are written one corner a session (``flow/views.tcl``), and their FF output hold is within 8.9 ps of flat timing.
