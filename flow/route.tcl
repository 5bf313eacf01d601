source flow/setup.tcl
source flow/corners.tcl

read_db $build_dir/4_cts.odb
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
add_port_hold_margin
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# The lag-bank channels hold the register-file halves, the hold buffers and
# the SRAM pin escapes, so M2 and M3 there set the limit. These adjustments
# left every layer below 40% with no overflow in the channels.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1

# global route, stopping on any overflow
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners groute

# repair against global-route parasitics, then the moved nets routed again
# scan_en is freed for electrical repair alone, so that its tree is buffered
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -verbose
repair_timing -hold -hold_margin $route_hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_corners groute_repaired

# Legalizing the first pass's hold buffers moves their neighbours: in run
# rev2 it left register-file scan hops up to 10 ps short of hold at FF. A
# second hold pass mends what the legalization undid.
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $route_hold_margin -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair2.rpt
  global_connect
  estimate_parasitics -global_routing
  report_corners groute_repaired2
}

# detailed routing is only worth its hour with timing close to met
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < -25 || $hold_slack < -5} {
  error [format "global route leaves %.1f ps of setup and %.1f ps of hold slack" $setup_slack $hold_slack]
}

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair

# detailed route on the signal layers set above, M1 for pin access only
detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/route_drc.rpt -verbose 1
write_stage 5_route
write_def $build_dir/5_route.def

# timing on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef -corner ss $build_dir/5_route.spef
read_spef -corner ff $build_dir/5_route.spef
report_corners route
