Placed design (place1)
======================

``make place`` on the full RTL at 20 entries, with scan flip-flops swapped in at the floorplan and stitched into 8 chains after global placement, 8 threads. Timing is read at the slow corner with the functional constraints (``scan_en`` held at 0), 5% derates, 10% on the SRAMs and 28 ps of uncertainty, on parasitics estimated from placement with ideal clocks.

.. image:: place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 213.246 x 118.260 um (die 217.566 x 122.580 um)
   * - starting utilization
     - 52.00%, aspect 1.803
   * - utilization after placement
     - 53.2% (cells, taps and macros over the core)
   * - standard cells
     - 45,179 (LVT 20.3%, RVT 65.5%, SLVT 14.2%)
   * - worst setup slack, functional
     - +35.7 ps, TNS 0
   * - worst setup slack, shift
     - +7.2 ns
   * - run time (synthesis, floorplan, placement)
     - 33 s, 8 s, 91 s

Worst path of each unit
-----------------------

From ``report_checks -to`` the data pins of each unit::

    u_input.weights[15]/D                               35.66 (MET)
    u_compound_lane0.weight[2]/D                        67.89 (MET)
    u_compound_lane1.g_component[0].product_sum[12]/D   97.54 (MET)
    u_lag_file.entry1[71]/D                             89.90 (MET)
    u_output_packer.queue_q[11]/D                      113.77 (MET)
    u_correlator_lane1.g_result[1].product_rows[0][20]/D  142.13 (MET)
    u_correlator_lane0.g_result[2].product_rows[0][18]/D  165.01 (MET)
    u_lag_bank1_pixel1.u_sram.u_macro/addr_in[2]        72.84 (MET)
    out_valid (output)                                  53.74 (MET)

The worst path runs from the input buffer's read pointer through the configuration decode into the weight registers. The placed design is within the milestone's bound of 5% of the period (-47 ps) with margin.

Not run
-------

Clock-tree synthesis, hold repair, routing and extraction were not run. The register-file half of pixel 1 and correlator lane 1 were placed between the lane tiles rather than in their own channel, as read from the placed instance locations. Region guides may be needed at routing.
