Fix run after full1 (fix2)
==========================

The fixes of commit ``3755bbe`` were taken from synthesis to global routing in ``build/fix2``: tie-fanout repair after the scan stitch, compound bank 1 raised by one M4 pitch, no ``BUFx4`` in the clock tree, and 15 ps of hold margin in place of 5 ps. The routing stage stopped itself before detailed routing, as its guard requires::

    Error: route.tcl, 42 global route leaves -28.0 ps of setup and 7.6 ps of hold slack

Placement and the floorplan checks passed (13 tie cells placed by ``repair_tie_fanout``, the banks stacked with the new gap, -2.4 ps of setup after placement). The clock tree stage met timing on estimated parasitics but inserted 9,465 hold buffers against 5,805 in ``full1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``full1`` SS setup (ps)
     - ``fix2`` SS setup (ps)
     - ``fix2`` FF hold (ps)
   * - clock tree
     - +6.6
     - +4.4
     - +8.6
   * - global route, before repair
     - -36.0
     - -153.6 (TNS -119,649)
     - -8.5
   * - global route, after repair
     - -2.1
     - -28.0 (TNS -2,334)
     - +7.6

Every one of the worst paths starts at ``scan_en`` and ends at a scan-enable pin, through a buffer tree of twelve stages::

    235.2  554.1 v input external delay
      2.1  556.1 v scan_en (in)
     ...
      1.9 1161.7 v u_lag_file.entry0[37]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
    -28.0   slack (VIOLATED)

The flow's own constraints leave ``scan_en`` free so that shift paths get hold repair, and so they time ``scan_en`` to every SE pin at the functional period with a 235 ps input budget. Sign-off never times that path at 941 ps, because the functional mode holds ``scan_en`` at 0 and the shift mode runs at 10 ns. The extra hold buffers of the larger margin lengthened the scan-enable tree enough to push this path past the guard. The next run must give the flow a budget for ``scan_en`` that matches the shift mode (or judge the guard with the functional constraints) before the hold margin is raised again.

Run ``fix3`` put the hold margin back to 5 ps and kept the other three fixes. It inserted 5,479 hold buffers at the clock tree and stopped at the same guard::

    Error: route.tcl, 42 global route leaves -30.0 ps of setup and -3.6 ps of hold slack

Before repair its global route read -145.1 ps (TNS -104,901), again on paths from ``scan_en``. The hold margin is therefore not the cause, and which of the other three changes lengthened the scan-enable paths was not isolated. The flow went back to the settings that completed ``full1`` (keeping the tie-net rename, which changes only a net name), so that ``make signoff`` reproduces a layout that reaches the end. The four fixes wait for a budget on ``scan_en`` in the flow's own constraints.
