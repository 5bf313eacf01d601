Second full pass (full2)
========================

Run ``full2`` was built from a clean clone of commit ``279224b`` with ``make signoff SIGNOFF_FLAGS=--record``, on the RTL frozen at ``6ff3c31``. It is the first run in which ``make signoff`` went from an empty build folder to GDS, hand-off views, the whole sign-off and the project's own checks without a hand step.

.. image:: full2.png

Changes since ``full1``
-----------------------

The runs ``fix2`` and ``fix3`` had stopped at the global-route guard on paths from ``scan_en`` to the SE pins, which only the flow's own constraints timed (at 941 ps). Sign-off holds ``scan_en`` constant in both modes, so that path is never timed, and the scan-in hold paths into the SI pins are timed in the functional mode as well. The flow therefore now reads the functional constraints and frees ``scan_en`` only for electrical repair. The fixes tried in ``fix2`` came back with it: a tie cell near each group of constant pins, compound bank 1 one M4 pitch higher, and no ``BUFx4`` in the clock tree. The slow leaf nets of the clock tree are split once (``runs/clock.rst``). Input ports get 10 ps more hold margin than other paths, and global-route hold repair uses 10 ps.

The global-route guard passed this time::

    ss  setup worst slack   -28.8 ps, total negative slack   -1470.0 ps   (before repair)
    ss  setup worst slack    -3.7 ps, total negative slack      -4.5 ps   (after repair)
    ff  hold  worst slack     0.5 ps, total negative slack       0.0 ps   (after repair)

Detailed routing ended with 0 violations after 46 minutes (21.9 GB peak).

Sign-off
--------

::

    SIGNOFF FAIL jewelry_cfm (not signed off): 23 passed; failed: structure, routing, clocks, electrical, record; open: slack
    fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": out_data[143]
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    fail hold/func/FF: -0.003457 ns (at least 0), out_data[122]$_DFF_P_/QN to u_correlator_lane0.round_accumulators[37]$_DFF_P_/SI; 5 of 13704 endpoints miss
    fail pending/...: nothing fails under the pending row ...: remove the row

The ``routing``, ``clocks`` and ``record`` failures are pending rows of ``full1`` that no longer fail (the M4 marker, the clock-pin slew and the record, which this run wrote), and so is the tie-slew row of ``electrical``. Three misses are new or newly seen:

- ``out_data[143]`` is a constant output. The beat kind in ``out_data[143:142]`` is 0 or 1, so bit 143 is always 0 and synthesis ties it low. In ``full1`` it was hidden behind the tie net that kept ``scan_out[0]``'s name. It is now listed under ``[[allow]]`` with that reason.
- The eight ``scan_out`` ports had no port buffer. With ``scan_en`` held at 0, the gated scan outputs are constant, and ``buffer_ports`` skips them. The flow now frees ``scan_en`` around ``buffer_ports`` as well.
- Hold missed at FF by 3.5 ps on five endpoints, every one a short path whose capture clock came out later after routing than on the global-route estimate::

      136.7  out_data[122]$_DFF_P_/CLK (launch, FF)
      176.4  u_correlator_lane0.round_accumulators[37]$_DFF_P_/CLK (capture)
       -3.5  slack (VIOLATED)

  The new ``eco`` stage repairs hold on the routed wires and routes only the nets that it touches.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full1``
     - ``full2``
   * - setup slack, SS, functional
     - +31.9 ps
     - +14.5 ps (``head_slots[7]`` to ``out_data[108]``)
   * - hold slack, SS / TT / FF
     - -8.8 / -6.7 / -8.5 ps
     - +16.7 / +6.3 / -3.5 ps
   * - clock-pin slew at TT
     - 83.9 ps (25 pins over 60)
     - within 60 ps
   * - tie-cell slew
     - 0.80 ns
     - within limits
   * - clock insertion and skew at SS (own check)
     - 245.5 to 298.1 ps, 52.7 ps
     - 232.0 to 293.8 ps, 61.7 ps
   * - placed cells (sign-off count)
     - 52,488
     - 54,650
   * - hold buffers (clock tree, global route)
     - 5,805
     - 6,259 and 1,980
   * - utilization
     - 56.3%
     - 57.1%
   * - SLVT share (own check)
     - 12.3%
     - 11.8%
   * - wire length
     - not read
     - 324,354 um, M7 784 um, none above M7
   * - router markers, DRC
     - 1, 0 beyond the stock rules
     - 0, 0 beyond the stock rules
   * - IR drop, power on the workload
     - 1.11%, 50.0 mW
     - 1.11%, 50.1 mW (estimates)

The project's own checks passed the scan shift through all eight chains, the four-state reset simulation, the SLVT share, the SRAM clock pins (within 12.5 ps of their lane flops) and the outline. The clock skew (61.7 ps at SS, 44.4 ps at FF) missed the plan's 40 ps; the leaf balancing that followed is recorded in ``runs/clock.rst``.
