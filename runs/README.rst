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
     - the commit that adds this table
     - placement
     - +35.7
     - 0
     - not run
     - not run
     - not run
     - 45,179
     - 6,091 (after scan), 53.2% utilization

The records of the runs that decided something are ``trial.rst`` (register-file depth and the two misses of the trial runs) and ``place1.rst`` (the placed design, worst path of each unit).
