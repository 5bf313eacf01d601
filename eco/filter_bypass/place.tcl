source eco/filter_bypass/common.tcl

read_db $build_dir/7_edit.odb
read_start_cells
set block [ord::get_db_block]

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}
puts "filter bypass: [llength $new_cells] new cells to place"

# Fill comes out where new cells go, and the final step fills the rest of the
# gaps again under the same names.
remove_fillers

# Each new cell starts at the centre of the placed cells that it connects to,
# over several passes, since some connect only to other new cells. Nets of
# more than eight pins (the bypass to the lanes, the status select of the
# packer) would pull a gate away from the path that it sits on, so they count
# only for a cell that has nothing else.
proc signal_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} { return 0 }
  return [expr {[[$iterm getMTerm] getName] ni {SI SE CLK}}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
foreach inst $new_cells { dict set placed [$inst getName] 0 }
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    foreach limit {8 100000} {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        if {![signal_pin $iterm] || [llength [[$iterm getNet] getITerms]] > $limit} continue
        foreach other [[$iterm getNet] getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set name [$neighbour getName]
          if {[dict exists $placed $name] && ![dict get $placed $name]} continue
          lassign [center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} break
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $new_cells {
  if {![dict get $placed [$inst getName]]} { error "filter bypass: [$inst getName] has no placed neighbour" }
}

proc distance {a b} {
  lassign [center $a] xa ya
  lassign [center $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# The nearest 1.0 flip-flop whose clock pin is on a net of the given pattern,
# and, where leaves are given, on one of them
proc nearest_flop {inst pattern {leaves {}}} {
  global block start_cells
  set best NULL
  set best_distance 1e12
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || ![dict exists $start_cells [$other getName]]} continue
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match $pattern [$clock getName]]} continue
    if {[llength $leaves] > 0 && ![dict exists $leaves [$clock getName]]} continue
    set d [distance $inst $other]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq "NULL"} { error "filter bypass: no flip-flop on $pattern near [$inst getName]" }
  return $best
}

# the chain of a flip-flop, traced back through its scan inputs to scan_in
proc chain_of {flop} {
  set steps 0
  set iterm [$flop findITerm SI]
  while {1} {
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set port [[lindex $ports 0] getName]
      if {![regexp {^scan_in\[([0-9]+)\]$} $port -> chain]} { error "filter bypass: scan path reaches $port" }
      return $chain
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "filter bypass: scan path of [$flop getName] is open" }
    set inst [$driver getInst]
    set iterm [expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst findITerm SI] : [$inst findITerm A]}]
    if {$iterm eq "NULL" || [incr steps] > 5000} { error "filter bypass: scan path of [$flop getName] cannot be traced" }
  }
}

# Clock leaves whose flip-flops all arrive at least 5 ps before the latest
# flip-flop at SS on the 1.0 wires, without derates. A new sink and the new
# wire of its leaf make the leaf a few ps later, and in run bypass3 the status
# bit joined the 1.0 latest leaf and took the skew from 37.7 to 40.0 ps.
load_corners_and_constraints
read_spef -corner ss $::env(ECO_START_SPEF)
unset_timing_derate
set leaf_arrivals [dict create]
set all_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  set leaf [[sta::sta_to_db_pin $pin] getNet]
  if {$leaf eq "NULL"} continue
  lappend all_arrivals $arrival
  dict lappend leaf_arrivals [$leaf getName] $arrival
}
set latest [tcl::mathfunc::max {*}$all_arrivals]
set early_leaves [dict create]
dict for {leaf arrivals} $leaf_arrivals {
  if {[tcl::mathfunc::max {*}$arrivals] < $latest - 5} { dict set early_leaves $leaf 1 }
}
puts [format "filter bypass: %d of %d clock nets arrive 5 ps or more before the latest flip-flop at %.1f ps" \
  [dict size $early_leaves] [dict size $leaf_arrivals] $latest]

# clocks as the patched RTL gives them, each new flip-flop on the nearest
# early leaf of its clock, and put into the chain just ahead of its nearest
# 1.0 flip-flop
set chain_added [dict create]
foreach name $new_flops {
  set flop [find_inst [db_name $name]]
  set pattern [expr {[string match status_word* $name] ? "*u_input.status_clk*" : "*leaf_clk_regs*"}]
  set clock_neighbour [nearest_flop $flop $pattern $early_leaves]
  [$flop findITerm CLK] connect [[$clock_neighbour findITerm CLK] getNet]

  set next [nearest_flop $flop *]
  set chain [chain_of $next]
  set scan_input [$next findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $previous
  $scan_input connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  dict incr chain_added $chain
  puts "filter bypass: [$flop getName] clocked from [[[$flop findITerm CLK] getNet] getName], in chain $chain ahead of [$next getName]"
}

# chain lengths for the scan shift check
set lengths [open $::env(ECO_START_CHAINS)]
set chains [open $build_dir/reports/scan_chains.txt w]
while {[gets $lengths line] >= 0} {
  if {[regexp {^chain ([0-9]+): ([0-9]+) flops, (.*)$} $line -> chain count ends]} {
    if {[dict exists $chain_added $chain]} { incr count [dict get $chain_added $chain] }
    puts $chains "chain $chain: $count flops, $ends"
  } else {
    puts $chains $line
  }
}
close $lengths
close $chains

# legalized with every 1.0 cell held
hold_start_cells 1
detailed_placement
hold_start_cells 0
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[list {*}[$inst getLocation]] ne [lrange [dict get $start_cells $name] 1 2]} { incr moved }
}
if {$moved > 0} { error "filter bypass: $moved 1.0 cells moved in legalization" }
write_db $build_dir/7_place.odb

# paths through the new cells on placement estimates
read_sdc constraints/${design}_func.sdc
estimate_parasitics -placement
set through {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
  }
}
report_checks -scenes ss -path_delay max -through $through -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/place_paths_new_ss.txt
report_checks -scenes ff -path_delay min -through $through -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/place_paths_new_ff.txt
report_corners place
