source flow/setup.tcl
source flow/corners.tcl
source flow/reroute.tcl

read_db $build_dir/5_swap.odb
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
add_port_hold_margin
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_spef -corner ss $build_dir/5_swap.spef
read_spef -corner ff $build_dir/5_swap.spef

# Hold misses that no flavour swap can take get hold buffers, and their nets
# are routed again; with none left the database passes on unchanged.
if {[sta::worst_slack -min] >= 0} {
  puts "hold fix: nothing to repair"
  file copy -force $build_dir/5_swap.odb $build_dir/5_hold.odb
  file copy -force $build_dir/5_swap.spef $build_dir/5_hold.spef
  exit
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement

# only the nets whose pins changed lose their wires: the new buffers' nets
# and the nets they split
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "hold fix: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/hold_fix_congestion.rpt
global_connect
check_placement -verbose
route_edited $build_dir/reports/hold_fix_drc.rpt $build_dir/5_hold.access
write_stage 5_hold

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_hold.spef
read_spef -corner ss $build_dir/5_hold.spef
read_spef -corner ff $build_dir/5_hold.spef
report_corners hold_fix
puts [format "hold fix output: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
