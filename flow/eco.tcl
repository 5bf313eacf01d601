source flow/setup.tcl
source flow/corners.tcl
source flow/clock_edit.tcl
source flow/reroute.tcl

# The post-route stage runs in rounds, each an OpenROAD session of its own:
# round 1 starts from the routed database, each later round from the one
# before it. A round repairs on the extracted wires of its input and routes
# the touched nets again. Repair works on estimates for the nets that it
# touches, and a net whose trial change is undone keeps the estimate: in
# one run a flop output to an SRAM data input read 17 fF in place of the
# extracted 11 fF, so the repair passed a path that stayed 3.5 ps short of
# hold. The next round sees the real wires again.
set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "5_route" : "5_eco_[expr {$round - 1}]"}]
set output 5_eco_$round

read_db $build_dir/$input.odb
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The parasitics are read from the SPEF of the input. Extraction in this
# session would rewrite the wires, and the router would then find
# violations all over the die.
read_spef -corner ss $build_dir/$input.spef
read_spef -corner ff $build_dir/$input.spef
report_corners eco${round}_before

# misses on the extracted wires: setup, hold, and slew and capacitance with
# scan_en free as well, since the shift mode drives it. Neither the kit's
# Liberty nor the constraints set a fanout limit (and OpenSTA's fanout
# count crashes without one).
proc electrical_misses {} {
  unset_case_analysis [get_ports scan_en]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set electrical [electrical_misses]
puts [format "eco round %d input: setup %.1f ps, hold %.1f ps, %d electrical misses" \
  $round $setup_slack $hold_slack $electrical]

# A later round with nothing to repair passes its input on unchanged.
if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  puts "eco round $round: nothing to repair"
  file copy -force $build_dir/$input.odb $build_dir/$output.odb
  file copy -force $build_dir/$input.spef $build_dir/$output.spef
  report_corners eco$round
  exit
}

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

# Clock trim, in round 1 only. The tree stage balanced the leaves on
# placement estimates; on the routed wires a few branches came out late
# (long, loaded nets in the lag-bank channels) and one leaf early. Leaf
# means are measured over the flip-flops at SS on the extracted wires.
# - A leaf more than clock_trim_late behind the mean: its parent buffer gets
#   a driver of its own, a copy of the buffer above it on that buffer's
#   input net, so that the loaded net between them is relieved. Where the
#   buffer above is driven by a clock gate, whose output should keep one
#   load, the parent is taken out instead and its loads move to its input,
#   if it has at most clock_trim_gate_loads of them.
# - A leaf more than clock_trim_early ahead of the mean gets a buffer ahead
#   of its leaf buffer.
# All decisions are taken on the tree as routed, before any change. In run
# full3 this rule was predicted, on the placement estimate, to take the
# skew from 57.6 to about 34 ps.
set clock_trim_late 20
set clock_trim_early 16
set clock_trim_delay BUFx4_ASAP7_75t_L
set clock_trim_gate_loads 4

proc clock_trim {} {
  global block clock_trim_late clock_trim_early clock_trim_delay clock_trim_gate_loads
  set leaves [dict create]
  set all {}
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set late_parents [dict create]
  set early_leaves {}
  dict for {net arrivals} $leaves {
    set leaf [buffer_driver $net]
    if {$leaf eq "NULL"} continue
    set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$leaf_mean > $mean + $clock_trim_late} {
      set parent [buffer_driver [[$leaf findITerm A] getNet]]
      if {$parent ne "NULL"} { dict lappend late_parents $parent [format "%s %.1f" [$leaf getName] $leaf_mean] }
    } elseif {$leaf_mean < $mean - $clock_trim_early} {
      lappend early_leaves [list $leaf $leaf_mean]
    }
  }
  puts [format "clock trim: flip-flop mean %.1f ps, %d late parents, %d early leaves" \
    $mean [dict size $late_parents] [llength $early_leaves]]

  set index 0
  set bypassed {}
  dict for {parent late} $late_parents {
    set parent_input [[$parent findITerm A] getNet]
    set upper [buffer_driver $parent_input]
    if {$upper ne "NULL" && [buffer_driver [[$upper findITerm A] getNet]] ne "NULL"} {
      set copy [odb::dbInst_create $block [$upper getMaster] clock_feed_$index]
      set copy_net [odb::dbNet_create $block clock_feed_net_$index]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$upper findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      set input [$parent findITerm A]
      $input disconnect
      $input connect $copy_net
      $copy setLocation {*}[$upper getLocation]
      $copy setPlacementStatus PLACED
      incr index
      puts "clock trim: [$parent getName] fed by a copy of [$upper getName] (late leaves: $late)"
    } elseif {[llength [[[$parent findITerm Y] getNet] getITerms]] - 1 > $clock_trim_gate_loads} {
      # In run rev2 the root buffer of lane 1's result branch was taken out,
      # which hung all its loads on the clock gate's ICGx1, and hold into
      # lane 1's result register broke by up to 209 ps. A branch with more
      # loads is left as it is.
      puts "clock trim: [$parent getName] kept, its gate would drive [expr {[llength [[[$parent findITerm Y] getNet] getITerms]] - 1}] loads (late leaves: $late)"
    } else {
      set output [[$parent findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $parent} continue
        $iterm disconnect
        $iterm connect $parent_input
      }
      lappend bypassed $parent
      puts "clock trim: [$parent getName] taken out (late leaves: $late)"
    }
  }
  foreach parent $bypassed {
    set output [[$parent findITerm Y] getNet]
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $output
  }
  set index 0
  foreach item $early_leaves {
    lassign $item leaf leaf_mean
    delay_leaf $block $leaf $clock_trim_delay clock_trim_$index clock_trim_net_$index
    incr index
    puts [format "clock trim: %s delayed (leaf at %.1f ps)" [$leaf getName] $leaf_mean]
  }
}

# Slew, capacitance and fanout first, then setup, then hold, since each
# repair keeps the slack that the one before left. A high-fanout net from
# placement read 0.343 ns of slew at SS on its routed wires against the
# 0.32 ns limit. scan_en is freed for the electrical repair alone, as in the
# routing stage. The routed slack came out a few ps below the global-route
# estimate on paths into port registers.
set setup_margin 3
set electrical_margin 5
global_route -start_incremental
if {$round == 1} {
  # arrivals without the derates, as the clock check takes them; the
  # constraints are read again afterwards, which also renews the port
  # budgets from the trimmed tree
  unset_timing_derate
  clock_trim
  read_sdc constraints/${design}_func.sdc
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -verbose
set_case_analysis 0 [get_ports scan_en]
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
puts "eco round $round: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco${round}_congestion.rpt
global_connect
check_placement -verbose

# Every net keeps its guides, so that the router can move the wires of
# untouched nets out of the way of the new cells. With the guides of those
# nets cleared, their wires were fixed and about 250 violations stayed.
route_edited $build_dir/reports/eco${round}_drc.rpt $build_dir/$output.access
write_stage $output

# timing on the routed wires, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$output.spef
read_spef -corner ss $build_dir/$output.spef
read_spef -corner ff $build_dir/$output.spef
report_corners eco$round
puts [format "eco round %d output: setup %.1f ps, hold %.1f ps, %d electrical misses" \
  $round [sta::worst_slack -max] [sta::worst_slack -min] [electrical_misses]]
