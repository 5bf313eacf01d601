source flow/setup.tcl
source flow/corners.tcl

read_db $build_dir/5_hold.odb
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set block [ord::get_db_block]
read_spef -corner ss $build_dir/5_hold.spef
read_spef -corner ff $build_dir/5_hold.spef
report_corners clock_swap_before

# The clock fix and the trim decide on the routed tree once, so a raise that
# loads an upper net can leave other leaves late: in run rev2 the lag-file
# leaves of slots 0 and 6 ended at 304 to 308 ps at SS. The clock buffers
# above every flip-flop more than clock_swap_late behind the mean (its leaf
# buffer and two levels up) take the SLVT flavour, which keeps footprints
# and wires. Arrivals are taken at SS without derates, as the clock check
# takes them.
set clock_swap_late 14
set clock_swap_levels 3

proc flop_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

unset_timing_derate
set arrivals [flop_arrivals]
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
set buffers [dict create]
foreach item $arrivals {
  lassign $item pin arrival
  if {$arrival < $mean + $clock_swap_late} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  for {set level 0} {$level < $clock_swap_levels && $driver ne "NULL"} {incr level} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    dict set buffers $inst 1
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
}
set swapped 0
foreach inst [dict keys $buffers] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} continue
  $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  incr swapped
}
set after [lmap item [flop_arrivals] {lindex $item 1}]
puts [format "clock swap: mean %.1f ps, %d buffers to SLVT, flip-flops %.1f to %.1f ps" \
  $mean $swapped [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]

# A leaf that the clock fix raised can overshoot: in run rev3 a split leaf
# of three fill-bank copies, raised for 44 ps of lateness, ended 26 ps ahead
# of the mean and set the skew to 41.8 ps. The leaf buffer of every
# flip-flop more than clock_swap_early ahead of the mean takes the RVT
# flavour, with the same footprint and wires.
set clock_swap_early 20
set arrivals [flop_arrivals]
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
set leaves [dict create]
foreach item $arrivals {
  lassign $item pin arrival
  if {$arrival > $mean - $clock_swap_early} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[string match BUF*_ASAP7_75t_L [[$inst getMaster] getName]]} { dict set leaves $inst 1 }
}
foreach inst [dict keys $leaves] {
  set master [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]R]
}
set after [lmap item [flop_arrivals] {lindex $item 1}]
puts [format "clock swap: mean %.1f ps, %d leaf buffers to RVT, flip-flops %.1f to %.1f ps" \
  $mean [dict size $leaves] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]

read_sdc constraints/${design}_func.sdc
report_corners clock_swap
puts [format "clock swap: setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
write_stage 5_clock_swap
file copy -force $build_dir/5_hold.spef $build_dir/5_clock_swap.spef
