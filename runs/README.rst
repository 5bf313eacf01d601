Jewelry-CFM runs
================

Each row is one run of the flow. Slack figures are at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with 5% derates and 28 ps of setup uncertainty, on parasitics estimated from placement unless the stage says otherwise. Hold is not repaired or reported before clock-tree synthesis. Area is standard-cell area after the stage, the 7,022 um2 of SRAM aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the inputs
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``trial16``
     - flow before ``place1``, RTL at 16 entries
     - placement
     - -40.8
     - -76.1
     - not run
     - not run
     - not run
     - 42,181
     - 5,711 (synthesis)
   * - ``trial20``
     - flow before ``place1``, RTL at 20 entries
     - placement
     - -626.7
     - -755.2
     - not run
     - not run
     - not run
     - 45,040
     - 6,091 (synthesis)
   * - ``place1``
     - ``d070aa4``
     - placement
     - +35.7
     - 0
     - not run
     - not run
     - not run
     - 45,179
     - 6,091 (after scan), 53.2% utilization
   * - ``place2``
     - ``03ba664`` (scan outputs gated)
     - placement
     - +12.0
     - 0
     - not run
     - not run
     - not run
     - 45,182
     - 53.2% utilization
   * - ``full1``
     - ``88a1f65`` flow on the RTL of ``6ff3c31``
     - GDS and whole sign-off
     - +31.9 (SS, extracted)
     - 0
     - -8.8 (SS), -8.5 (FF)
     - 0
     - 1 router marker, 0 DRC outside stock rules
     - 52,488
     - 7,070, 56.3% utilization
   * - ``fix2``
     - ``3755bbe``
     - global route (stopped by the guard)
     - -28.0 after repair
     - -2,334
     - +7.6 (FF)
     - 0
     - not run
     - not read
     - not read
   * - ``fix3``
     - ``3755bbe`` with 5 ps hold margin
     - global route (stopped by the guard)
     - -30.0 after repair
     - -967
     - -3.6 (FF)
     - 0
     - not run
     - not read
     - not read

   * - ``full2``
     - ``279224b`` on the RTL of ``6ff3c31``
     - GDS and whole sign-off, from a clean clone
     - +14.5 (SS, extracted)
     - 0
     - +16.7 (SS), -3.5 (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 54,650
     - 7,278, 57.1% utilization

   * - ``full3``
     - ``87964f8``, post-route stage of ``fbb2dc7``
     - GDS and whole sign-off
     - +3.8 (SS, extracted)
     - 0
     - +18.4 (SS), -3.5 (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - not read
     - 7,262

   * - ``full4``
     - ``96fe2dc``, databases to routing from ``full3``
     - post-route round 1, stopped in detailed routing for ``full5``
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read

   * - ``full5``
     - ``0674ddf`` (sign-off at ``3cd2c29``), databases to routing from ``full3``
     - post-route rounds with clock trim, GDS and whole sign-off: ``SIGNOFF PASS``
     - +5.2 (SS, extracted)
     - 0
     - +3.0 (SS), +1.9 (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 54,699
     - 7,269, 57.1% utilization

   * - ``full6``
     - ``3cd2c29``, clean clone
     - every stage to GDS and whole sign-off: ``SIGNOFF PASS``, the same databases as ``full5``
     - +5.2 (SS, extracted)
     - 0
     - +3.0 (SS), +1.9 (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 54,699
     - 7,269, 57.1% utilization

   * - ``full7``
     - ``5081f8a``, clean clone; sign-off at ``74caba8`` (record) and ``d7e1b59`` (release)
     - every stage to GDS, whole sign-off with ``--release``: ``SIGNOFF PASS``, the same databases as ``full6``
     - +5.2 (SS, extracted)
     - 0
     - +3.0 (SS), +1.9 (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 54,699
     - 7,269, 57.1% utilization

   * - ``record11``
     - ``a2bd26d`` with the limits of release 1.1, on the ``full7`` databases
     - sign-off with ``--record`` only: ``SIGNOFF PASS``, power 33.2 mW with the SRAMs counted once
     - +5.2 (SS, extracted)
     - 0
     - +3.0 (SS), +1.9 (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 54,699
     - 7,269, 57.1% utilization

   * - ``bypass1``
     - ECO scripts of ``a24a97f`` on the ``full7`` databases
     - filter bypass ECO, routing round 1: setup missed behind the read pointer, stopped
     - -2.2 (SS, extracted)
     - -8.9
     - +1.6 (FF)
     - 0
     - 0 router markers
     - 54,823
     - not read

   * - ``bypass2``
     - ``a24a97f`` with the read-pointer tap of ``9726c71``, on the ``full7`` databases
     - ECO to GDS and sign-off with ``--record``: ``SIGNOFF FAIL`` (routing, LVS, parasitics: 105 nets unrouted)
     - +4.9 (SS, 105 nets without parasitics)
     - 0
     - +1.6 (FF)
     - 0
     - 0 router markers, 105 open nets
     - 54,823
     - 7,281

   * - ``bypass3``
     - ``9726c71``, on the ``full7`` databases
     - ECO to GDS, views and sign-off with ``--record``: ``SIGNOFF PASS``; own clock check missed (skew 40.0 ps)
     - +5.1 (SS, extracted)
     - 0
     - +18.7 (SS), +4.8 (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 54,840
     - 7,283, 57.2% utilization

   * - ``bypass4``
     - ``d9d65cc`` (sign-off at ``4929e27``), on the ``full7`` databases
     - ECO to GDS, views and sign-off with ``--record`` and ``--release``: ``SIGNOFF PASS``; own checks, monitor and view check pass
     - +5.1 (SS, extracted)
     - 0
     - +18.7 (SS), +3.9 (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 54,840
     - 7,283, 57.2% utilization

   * - ``clean1``
     - ``f4bcb56``, clean clone
     - every stage of 1.0 and of the ECO to GDS and views, ``make signoff`` with ``--release`` and then ``--record``: ``SIGNOFF PASS`` for both configurations; own checks, monitor and view check pass; the same databases as ``full7`` and ``bypass4``
     - +5.2 (1.0), +5.1 (ECO) (SS, extracted)
     - 0
     - +1.9 (1.0), +3.9 (ECO) (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 54,699 and 54,840
     - 7,269 and 7,283

   * - ``clean2``
     - ``65a45ca``, clean clone on a newly laid machine
     - every stage of 1.0 and of the ECO to GDS and views, ``make signoff`` with ``--release``: ``SIGNOFF PASS`` for both configurations; own checks, monitor and view check pass; the same databases as ``clean1``
     - +5.2 (1.0), +5.1 (ECO) (SS, extracted)
     - 0
     - +1.9 (1.0), +3.9 (ECO) (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 54,699 and 54,840
     - 7,269 and 7,283

   * - ``grade888``
     - ``f708ab8``, on the ``bypass4`` database
     - report only: release 1.1 timed at 888 ps by sign-off's timing group
     - -47.9 (SS, extracted)
     - -5,866
     - +3.9 (FF)
     - not run
     - not run
     - 54,840
     - 7,283

   * - ``base888``
     - ``e3d984b`` (release 1.1 RTL), flow at 888 ps
     - clock tree
     - +4.0
     - 0
     - +1.9 (SS), -3.1 (FF)
     - not run
     - not run
     - 46,201 (synthesis)
     - 5,724 (synthesis)

   * - ``r2a``
     - one-hot Booth digits (not committed)
     - floorplan: starting utilization 53.3%, outside the window
     - not run
     - not run
     - not run
     - not run
     - not run
     - 51,489 (synthesis)
     - 6,081 (synthesis)

   * - ``att2``
     - ``237b0fc`` with the weights' write taken off the range test (not committed)
     - global route, stopped in detailed routing
     - +6.0 (global route, repaired)
     - 0
     - +15.6 (SS), +9.7 (FF)
     - 0
     - not run
     - not counted
     - not counted

   * - ``rev2``
     - ``237b0fc`` (RTL), flow of ``8adb7ae``
     - every stage to GDS and views, built stage by stage, with the clock-fix, hold-swap, hold-fix and clock-swap stages; ``signoff run`` with ``--record`` and with ``--release`` in both configurations: ``SIGNOFF PASS``; own checks, monitor and view check pass (before the clock swap: setup +6.0 ps at 888 ps, own clock check failed at SS with 46.0 ps of skew)
     - +14.1 at 888 ps, +67.1 at 941 ps (SS, extracted)
     - 0
     - +12.7 (SS), +3.3 (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 56,342
     - 7,517, 58.1% utilization

   * - ``clean3``
     - ``79c75ba``, clean clone (release 2.0)
     - every stage to GDS and views, ``make signoff`` with ``--release``: ``SIGNOFF PASS`` in both configurations (30 passed each); own checks, monitor and view check pass; the same database as ``rev2``, file for file
     - +14.1 at 888 ps, +67.1 at 941 ps (SS, extracted)
     - 0
     - +12.7 (SS), +3.3 (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 56,342
     - 7,517, 58.1% utilization
   * - ``rev3``
     - ``c4b7e06``, clean clone; from the clock fix on ``38e69db`` (release 2.1)
     - every stage to GDS and views, ``signoff run --release``: ``SIGNOFF PASS`` in both configurations (30 passed each); own checks, monitor and view check pass; the first sign-off failed on clock-pin slew, mended in the clock fix
     - +7.7 at 888 ps, +60.7 at 941 ps (SS, extracted)
     - 0
     - +9.4 (SS), +2.3 (FF)
     - 0
     - 0 router markers, 0 DRC outside stock rules
     - 56,829
     - 7,556, 57.8% utilization

The records of the runs that decided something are ``trial.rst`` (register-file depth and the two misses of the trial runs), ``place1.rst`` (the placed design, worst path of each unit) ``full1.rst`` (clock tree, routing, GDS and the first whole sign-off) ``fix2.rst`` (the fix runs ``fix2`` and ``fix3``, both stopped before detailed routing), ``clock.rst`` (clock-tree runs on the placement of ``full2``, clock stage only) ``full2.rst`` (the second whole sign-off, the first from a clean clone), ``full3.rst`` (the balanced clock tree and the post-route stage) ``full5.rst`` (post-route rounds with electrical repair and clock trim, the first ``SIGNOFF PASS``, and its clean rebuild ``full6``) ``full7.rst`` (the release run of 1.0, with the frozen outline and the shared clock-edit code) ``record11.rst`` (the SRAM power counted once) ``bypass.rst`` (the filter bypass ECO of release 1.1, runs ``bypass1`` to ``bypass4``) ``clean1.rst`` (1.0 and the ECO built and signed off in one run from a clean checkout) ``clean2.rst`` (the same on a newly laid machine, with the view check's netlist and SPEF faults), ``grade888.rst`` (release 1.1 timed at 888 ps) ``rev2.rst`` (revision 2: ``base888``, ``r2a``, ``att2`` and the build and sign-off of ``rev2``) ``clean3.rst`` (release 2.0 built and signed off from a clean checkout) and ``rev3.rst`` (release 2.1: the register file's release change laid out, the flow changes it needed and its sign-off). ``full4`` ran the post-route rounds without the clock trim and was stopped in its first detailed routing, once the trim was ready, so that one run would carry both. ``place2`` only gated the scan outputs, and ``full1`` was built on it.
