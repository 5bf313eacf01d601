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

# connections before the repair, to find the nets that it touches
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

# cells in place are locked, so that the legaliser moves only new buffers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed go, and those nets are routed again
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted $net 1
}
puts "eco: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
global_connect
check_placement -verbose

# The detailed router routes every net that has guides, so only the nets
# routed again keep theirs.
foreach net [$block getNets] {
  if {![dict exists $rerouted $net]} {
    $net clearGuides
  }
}
detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
write_stage 5_eco

# timing on the routed wires, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
read_spef -corner ss $build_dir/5_eco.spef
read_spef -corner ff $build_dir/5_eco.spef
report_corners eco
