source flow/setup.tcl
source flow/corners.tcl
source flow/clock_edit.tcl

read_db $build_dir/3_place.odb
read_corners {ss ff}
read_sdc constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# SRAM clock pins off the clock while the tree is built
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

# Sink clustering is left off and so are dummy loads. Clustering gave a wider
# spread between the gated branches, and the dummy inverter of a second
# corner stops the tree builder (CTS-0118).
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# The tree builder leaves some leaf nets spread over 50 um, whose far clock
# pins then break the sign-off slew limit. Each such net is split in two
# along its longer side. A copy of its buffer, on the same parent net and
# placed at the centre of the far half, takes that half, so that the branch
# keeps its depth. One pass only: the parent net grows with every copy.
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_leaf_slew} {
    dict set slow_nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
  }
}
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
  set copy [odb::dbInst_create $block [$buffer getMaster] clock_split_$split_count]
  set copy_net [odb::dbNet_create $block clock_split_net_$split_count]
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
  incr split_count
}
puts "clock leaf split: $split_count nets over $clock_leaf_slew ps"
detailed_placement
estimate_parasitics -placement

# Leaf nets far from the mean arrival are moved toward it. A leaf well
# behind it is driven one level higher up, from its parent buffer's input.
# A second pass of this slowed the grandparent nets and made things worse.
proc leaf_arrivals {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
    dict lappend leaves [sta::sta_to_db_net [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  set total 0.0
  set count 0
  dict for {net arrivals} $leaves {
    dict set means $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set total [expr {$total + [tcl::mathop::+ {*}$arrivals]}]
    incr count [llength $arrivals]
  }
  return [list [expr {$total / $count}] $means]
}

lassign [leaf_arrivals] mean_arrival leaf_means
set raised 0
dict for {net leaf_mean} $leaf_means {
  if {$leaf_mean < $mean_arrival + $clock_late_limit} continue
  set leaf_buffer [buffer_driver $net]
  if {$leaf_buffer eq "NULL"} continue
  set parent_buffer [buffer_driver [[$leaf_buffer findITerm A] getNet]]
  if {$parent_buffer eq "NULL"} continue
  set input [$leaf_buffer findITerm A]
  $input disconnect
  $input connect [[$parent_buffer findITerm A] getNet]
  incr raised
}
puts [format "clock late leaves: %d raised one level, mean %.1f ps" $raised $mean_arrival]
estimate_parasitics -placement

# An early leaf gets buffers ahead of its leaf buffer, one a round, each
# round measured again, until it is within reach of the mean arrival of the
# tree as built. The leaf buffer itself still drives the leaf, so its slew
# is kept. Buffers set by a computed count came out too slow or too fast.
lassign [leaf_arrivals] target_arrival leaf_means
set delay_count 0
for {set round 0} {$round < $clock_delay_rounds} {incr round} {
  set delayed 0
  dict for {net leaf_mean} $leaf_means {
    if {$leaf_mean > $target_arrival - $clock_early_limit} continue
    set leaf_buffer [buffer_driver $net]
    if {$leaf_buffer eq "NULL"} continue
    delay_leaf $block $leaf_buffer $clock_delay_buffer clock_delay_$delay_count clock_delay_net_$delay_count
    incr delay_count
    incr delayed
  }
  puts [format "clock early leaves, round %d: %d delayed toward %.1f ps" $round $delayed $target_arrival]
  if {$delayed == 0} break
  detailed_placement
  estimate_parasitics -placement
  lassign [leaf_arrivals] mean_arrival leaf_means
}

# nets of the register tree above no clock gate, the trunk aside
set tree_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isSequential]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    lappend queue $output
    lappend tree_nets $output
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# the flip-flops that launch into an SRAM or capture from it
proc lane_clock_pins {macro} {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set cells [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
    [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
  set pins {}
  foreach cell $cells {
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pin] == 1} { lappend pins $clock_pin }
  }
  return $pins
}

# Each SRAM clock pin gets a buffer of its own, fed from the net of the tree
# above the clock gates that brings it nearest its lane flops. The pin takes
# 25 fF, which on a leaf net would slow every flop there. Left to the tree
# builder, the SRAMs were clocked about 150 ps ahead of those flops.
set report [open $build_dir/reports/cts_sram_clocks.txt w]
set index 0
foreach iterm $sram_clock_pins {
  set name [[$iterm getInst] getName]
  set pin [get_pins $name/clk]
  set lane [lane_clock_pins [get_cells $name]]
  set target [mean_arrival $lane]
  set x [[$iterm getBBox] xCenter]
  set y [[$iterm getBBox] yCenter]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set input [$buffer findITerm A]
  incr index

  set nearest {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    set lead [expr {$target - [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]}]
    if {$lead < 15 || $lead > 80} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lappend nearest [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  set best {}
  foreach candidate [lrange [lsort -integer -index 0 $nearest] 0 5] {
    set net [lindex $candidate 1]
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {[get_property $pin arrival_max_rise] - $target}]
    if {![llength $best] || abs($offset) < abs([lindex $best 0])} { set best [list $offset $net] }
    $input disconnect
  }
  $input connect [lindex $best 1]
  puts $report [format "%-34s from %-24s %4d lane flops at %6.1f ps, SRAM %+6.1f ps" $name \
    [[lindex $best 1] getName] [llength $lane] $target [lindex $best 0]]
}
close $report
detailed_placement
estimate_parasitics -placement

# port budgets from the built tree, then repair
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
add_port_hold_margin
estimate_parasitics -placement
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 4_cts

estimate_parasitics -placement
report_corners cts
sta::redirect_file_begin $build_dir/reports/cts_skew.txt
report_clock_skew -digits 1
report_clock_latency -digits 1
sta::redirect_file_end
