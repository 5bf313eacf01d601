source flow/setup.tcl
source flow/corners.tcl

read_db $build_dir/5_clock_swap.odb
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
read_spef -corner ss $build_dir/5_clock_swap.spef
read_spef -corner ff $build_dir/5_clock_swap.spef
report_corners setup_swap_before

# The clock fix and the clock swap move arrivals after the last repair, and
# in run rev3 they left the held write-back select into the lag banks' write
# data 15.6 ps short of setup at SS. The last setup misses are mended like
# the last hold misses, without routing: along each failing path a logic
# cell takes the next faster threshold flavour (RVT to LVT, LVT to SLVT),
# which keeps its footprint and wires, the slowest stage first. A swap is
# undone when it gains no setup on its path or brings the worst hold slack
# below zero (or below its value before the swap, where that was negative
# already). Flip-flops, clock gates and SRAMs keep their flavour.
set faster {_R _L _L _SL}
proc faster_master {master} {
  global faster
  foreach {from to} $faster {
    if {[string match *_ASAP7_75t$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# the endpoints first: a swap rebuilds the timing graph, which invalidates
# any path found before it
set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [$path pin]
}

# logic cells of the worst path to an endpoint, the slowest stage first
proc path_stages {endpoint} {
  set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
  set stages {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {} && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend stages [list [expr {$arrival - $previous}] $inst]
      }
    }
    set previous $arrival
  }
  return [list [get_property $path slack] [lmap stage [lsort -real -decreasing -index 0 $stages] {lindex $stage 1}]]
}

set swapped 0
foreach endpoint $endpoints {
  set tried {}
  while 1 {
    lassign [path_stages $endpoint] slack cells
    if {$slack >= 0} break
    set inst NULL
    foreach candidate $cells {
      if {[$candidate getName] in $tried} continue
      if {[faster_master [[$candidate getMaster] getName]] ne ""} {
        set inst $candidate
        break
      }
    }
    if {$inst eq "NULL"} {
      puts [format "setup swap: %s left at %.2f ps, no cell to speed up" [get_full_name $endpoint] $slack]
      break
    }
    lappend tried [$inst getName]
    set master [[$inst getMaster] getName]
    set target [faster_master $master]
    set hold_before [sta::worst_slack -min]
    $inst swapMaster [[ord::get_db] findMaster $target]
    lassign [path_stages $endpoint] after
    if {[sta::worst_slack -min] < min(0.0, $hold_before) || $after <= $slack} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr swapped
    puts [format "setup swap: %s %s to %s, %s at %.2f ps" [$inst getName] $master $target [get_full_name $endpoint] $after]
  }
}

report_corners setup_swap
puts [format "setup swap: %d cells, setup %.2f ps, hold %.2f ps" $swapped [sta::worst_slack -max] [sta::worst_slack -min]]
write_stage 5_setup_swap
file copy -force $build_dir/5_clock_swap.spef $build_dir/5_setup_swap.spef
