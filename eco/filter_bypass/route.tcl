source eco/filter_bypass/common.tcl

# Round 1 starts from the placed edit with the 1.0 parasitics, each later
# round from the round before with its own extraction.
set round $::env(ECO_ROUND)
if {$round == 1} {
  set input 7_place
  set parasitics $::env(ECO_START_SPEF)
} else {
  set input 7_route_[expr {$round - 1}]
  set parasitics $build_dir/$input.spef
}
set output 7_route_$round

read_db $build_dir/$input.odb
read_start_cells
load_corners_and_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_spef -corner ss $parasitics
read_spef -corner ff $parasitics
report_corners route${round}_before

proc electrical_misses {} {
  unset_case_analysis [get_ports scan_en]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set electrical [electrical_misses]
puts [format "filter bypass round %d input: setup %.1f ps, hold %.1f ps, %d electrical misses" \
  $round $setup_slack $hold_slack $electrical]
if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  puts "filter bypass round $round: nothing to repair"
  file copy -force $build_dir/$input.odb $build_dir/$output.odb
  file copy -force $build_dir/$input.spef $build_dir/$output.spef
  report_corners route$round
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
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The 1.0 cells are neither resized nor removed in the electrical and setup
# repair, which buffers nets and sizes the new cells only. The clock tree is
# left as it is.
proc hold_start_sizes {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} { $inst setDoNotTouch $hold }
  }
}
hold_start_sizes 1
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5 -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 3 -verbose

# Hold repair puts delay buffers ahead of 1.0 flip-flops too, which a
# dont_touch load refuses, so the 1.0 cells are released for it. It inserts
# buffers only, and the list below shows any cell that it resized.
hold_start_sizes 0
repair_timing -hold -hold_margin $eco_hold_margin -verbose
hold_start_cells 1
detailed_placement
hold_start_cells 0

# new, changed and resized cells, for the record
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master} { lappend resized "$name $master [[$inst getMaster] getName]" }
  if {[list {*}[$inst getLocation]] ne [list $x $y]} { lappend moved $name }
}
if {[llength $moved] > 0} { error "filter bypass: 1.0 cells moved: [lrange $moved 0 9]" }

# Wires of every net whose pins changed, or whose cells were added, resized
# or moved in this round, go, and those nets are routed again.
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$round == 1 && ![dict exists $start_cells $name]} {
    # every net of a new cell, from the edit or from this repair
  } elseif {[dict exists $cells_before $name] && \
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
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
# Incremental global routing takes only nets that are made or changed while
# it is open. The nets that the edit made between new cells, in an earlier
# session, were left without guides and wires in a first run, and
# reconnecting a pin did not mark them either, so every net that has never
# been routed is made again under its own name.
set remade 0
foreach net [dict keys $rerouted] {
  if {[$net getWire] ne "NULL"} continue
  set name [$net getName]
  set type [$net getSigType]
  set iterms [$net getITerms]
  set spare [odb::dbNet_create $block ${name}_remade]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $spare
  }
  dict unset rerouted $net
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $spare
  dict set rerouted $net 1
  incr remade
}
puts "filter bypass round $round: $remade nets made again"
foreach net [dict keys $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "filter bypass round $round: [dict size $rerouted] nets to route again"
set file [open $build_dir/reports/route${round}_changes.txt w]
puts $file "nets routed again [dict size $rerouted]"
foreach net [dict keys $rerouted] { puts $file "net [$net getName]" }
foreach line $resized { puts $file "resized $line" }
close $file

global_route -end_incremental -congestion_report_file $build_dir/reports/route${round}_congestion.rpt
set unguided 0
foreach net [dict keys $rerouted] {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unguided }
}
puts "filter bypass round $round: $unguided nets to route without guides"
global_connect
check_placement -verbose
detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/route${round}_drc.rpt -verbose 1

# every signal net with a load must have wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} { error "filter bypass: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]" }
write_db $build_dir/$output.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$output.spef
read_spef -corner ss $build_dir/$output.spef
read_spef -corner ff $build_dir/$output.spef
report_corners route$round
puts [format "filter bypass round %d output: setup %.1f ps, hold %.1f ps, %d electrical misses" \
  $round [sta::worst_slack -max] [sta::worst_slack -min] [electrical_misses]]
