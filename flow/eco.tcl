source flow/setup.tcl
source flow/corners.tcl

read_db $build_dir/5_route.odb
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Hold was repaired on global-route parasitics, and the routed clock arrivals
# moved some short paths by a few ps, so hold is repaired again on the routed
# wires. The parasitics are read from the routing stage's SPEF. Extraction in
# this session would rewrite the wires, and the router would then find
# violations all over the die.
read_spef -corner ss $build_dir/5_route.spef
read_spef -corner ff $build_dir/5_route.spef
report_corners eco_before

# connections, masters and places before the repair, to find the nets that
# it touches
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
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Setup first, since hold repair keeps the setup slack that it finds. The
# routed slack came out a few ps below the global-route estimate on paths
# into port registers.
set setup_margin 3
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement

# wires of every net whose pins changed, or whose cells were resized or
# moved, go, and those nets are routed again
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && \
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted $net 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  dict set rerouted $net 1
}
foreach net [dict keys $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
global_connect
check_placement -verbose

# Every net keeps its guides, so that the router can move the wires of
# untouched nets out of the way of the new cells. With the guides of those
# nets cleared, their wires were fixed and about 250 violations stayed.
detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
write_stage 5_eco

# timing on the routed wires, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
read_spef -corner ss $build_dir/5_eco.spef
read_spef -corner ff $build_dir/5_eco.spef
report_corners eco
