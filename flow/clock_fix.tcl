source flow/setup.tcl
source flow/corners.tcl
source flow/clock_edit.tcl
source flow/reroute.tcl

read_db $build_dir/5_eco.odb
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
add_port_hold_margin
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_spef -corner ss $build_dir/5_eco_4.spef
read_spef -corner ff $build_dir/5_eco_4.spef
report_corners clock_fix_before

# The post-route rounds leave two kinds of clock misses that their trim does
# not take: a gated branch that is late as a whole, because the trim keeps a
# gate's root buffer with many loads, and a leaf net whose far clock pins are
# slow. In run rev2 lane 1's result branch arrived 40 ps after the mean
# (skew 61.3 ps at SS) and one leaf of the fill-bank copies had 73 ps of
# clock-pin slew at TT.
set fix_late 20
set fix_leaf_slew 55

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

# the router tracks every net changed from here on
global_route -start_incremental

# arrivals and slews at SS without derates, as the clock check takes them;
# every decision is taken on the tree as routed, before any change
unset_timing_derate
set gate_arrivals [dict create]
set leaf_arrivals [dict create]
set leaf_gates [dict create]
set slow_nets [dict create]
set all {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  lappend all $arrival
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[get_property $pin slew_max] > $fix_leaf_slew} { dict set slow_nets $net 1 }
  dict lappend leaf_arrivals $net $arrival

  # the clock gate above the pin, if any
  set driver [buffer_driver $net]
  while {$driver ne "NULL"} {
    set upper_net [[$driver findITerm A] getNet]
    set upper [$upper_net getFirstOutput]
    if {$upper ne "NULL" && [string match ICG* [[[$upper getInst] getMaster] getName]]} {
      dict lappend gate_arrivals [$upper getInst] $arrival
      dict set leaf_gates $net [$upper getInst]
      break
    }
    set driver [buffer_driver $upper_net]
  }
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

# A late gated branch: its gate takes its clock one level higher up, from the
# input of the buffer that drives it, if that buffer's delay does not move
# the branch further ahead of the mean than it now lies behind. A late leaf
# outside such a branch is driven from its parent buffer's input in the same
# way.
proc raise_step {buffer} {
  set name [$buffer getName]
  return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}
set gate_raises {}
set raised_gates [dict create]
dict for {gate arrivals} $gate_arrivals {
  set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  if {$late < $fix_late} continue
  set feeder [buffer_driver [[$gate findITerm CLK] getNet]]
  if {$feeder eq "NULL"} continue
  set step [raise_step $feeder]
  if {$step > 2 * $late} {
    puts [format "clock fix: %s kept, %.1f ps late, its feeder takes %.1f ps" [$gate getName] $late $step]
    continue
  }
  lappend gate_raises [list [$gate findITerm CLK] $feeder $late $step]
  dict set raised_gates $gate 1
}
set leaf_raises {}
dict for {net arrivals} $leaf_arrivals {
  set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  if {$late < $fix_late} continue
  set leaf [buffer_driver $net]
  if {$leaf eq "NULL"} continue
  set parent [buffer_driver [[$leaf findITerm A] getNet]]
  if {$parent eq "NULL"} continue
  set gated [expr {[dict exists $leaf_gates $net] && [dict exists $raised_gates [dict get $leaf_gates $net]]}]
  set step [raise_step $parent]
  if {$gated || $step > 2 * $late} continue
  lappend leaf_raises [list [$leaf findITerm A] $parent $late $step]
}
set raised 0
foreach item [concat $gate_raises $leaf_raises] {
  lassign $item clock_pin feeder late step
  $clock_pin disconnect
  $clock_pin connect [[$feeder findITerm A] getNet]
  incr raised
  puts [format "clock fix: %s raised above %s, %.1f ps late, %.1f ps step" \
    [[$clock_pin getInst] getName] [$feeder getName] $late $step]
}

# A slow leaf net is split in two along its longer side, as in the clock tree
# stage: a copy of its buffer, on the same parent net, takes the far half, and
# the buffer moves to the centre of the half that it keeps. In run rev3 a
# leaf buffer of lag slot 3 stood 45 um left of and 40 um above its five
# flip-flops; the
# split took two of them and left three on the distant buffer, at 76 ps of
# clock-pin slew at TT against the sign-off limit of 60 ps.
set split_count 0
foreach net [dict keys $slow_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} { lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]] }
  }
  if {[llength $sinks] < 2} continue
  set x_order [lsort -integer -index 1 $sinks]
  set y_order [lsort -integer -index 2 $sinks]
  set width [expr {[lindex $x_order end 1] - [lindex $x_order 0 1]}]
  set height [expr {[lindex $y_order end 2] - [lindex $y_order 0 2]}]
  set order [expr {$width >= $height ? $x_order : $y_order}]
  set axis [expr {$width >= $height ? 1 : 2}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set half [expr {[llength $order] / 2}]
  set low [lrange $order 0 [expr {$half - 1}]]
  set high [lrange $order $half end]
  if {abs([lindex $low 0 $axis] - $driver_position) > abs([lindex $high end $axis] - $driver_position)} {
    set far $low
  } else {
    set far $high
  }
  set buffer [$driver getInst]
  set copy [odb::dbInst_create $block [$buffer getMaster] clock_fix_split_$split_count]
  set copy_net [odb::dbNet_create $block clock_fix_split_net_$split_count]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set x 0
  set y 0
  foreach sink $far {
    lassign $sink iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $copy_net
    incr x $sink_x
    incr y $sink_y
  }
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set near [expr {$far eq $low ? $high : $low}]
  set x 0
  set y 0
  foreach sink $near {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $buffer setLocation [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]
  $buffer setPlacementStatus PLACED
  incr split_count
  puts "clock fix: [$net getName] split, [llength $far] of [llength $sinks] pins to [$copy getName]"
}
puts [format "clock fix: flip-flop mean %.1f ps, %d gates and leaves raised, %d leaves split" $mean $raised $split_count]

# the budgets from the changed tree, then the repair of the eco rounds
read_sdc constraints/${design}_func.sdc
add_port_hold_margin
repair_timing -setup -setup_margin 3 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement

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
puts "clock fix: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/clock_fix_congestion.rpt
global_connect
check_placement -verbose
route_edited $build_dir/reports/clock_fix_drc.rpt $build_dir/5_clock.access
write_stage 5_clock

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_clock.spef
read_spef -corner ss $build_dir/5_clock.spef
read_spef -corner ff $build_dir/5_clock.spef
report_corners clock_fix
puts [format "clock fix output: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
