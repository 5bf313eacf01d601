source flow/setup.tcl
source flow/corners.tcl

read_db $build_dir/5_clock.odb
read_corners {ss ff}
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set block [ord::get_db_block]
read_spef -corner ss $build_dir/5_clock.spef
read_spef -corner ff $build_dir/5_clock.spef
report_corners hold_swap_before

# The last hold misses after the clock fix are mended by a slower threshold
# flavour of a cell on the path, which keeps the footprint and the wires, so
# nothing is routed again. Cells are slowed one at a time along each failing
# path, nearest the endpoint first. A swap is undone when it brings the worst
# setup slack below zero (or below its value before the swap, where that was
# negative already), or when it gains no hold on its path. A swap that costs
# setup but leaves the worst setup slack at or above zero stays.
set slower {_SL _L _L _R}
proc slower_master {master} {
  global slower
  foreach {from to} $slower {
    if {[string match *_ASAP7_75t$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# the endpoints first: a swap rebuilds the timing graph, which invalidates
# any path found before it
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [$path pin]
}

proc path_cells {endpoint} {
  set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
  }
  return [list [get_property $path slack] $cells]
}

set swapped 0
foreach endpoint $endpoints {
  set tried {}
  while 1 {
    lassign [path_cells $endpoint] slack cells
    if {$slack >= 0} break
    # nearest the endpoint first, the capturing flip-flop aside
    set inst NULL
    foreach cell [lrange [lreverse $cells] 1 end] {
      set candidate [sta::sta_to_db_inst $cell]
      if {[$candidate getName] in $tried} continue
      if {[slower_master [[$candidate getMaster] getName]] ne ""} {
        set inst $candidate
        break
      }
    }
    if {$inst eq "NULL"} {
      puts [format "hold swap: %s left at %.2f ps, no cell to slow" [get_full_name $endpoint] $slack]
      break
    }
    lappend tried [$inst getName]
    set master [[$inst getMaster] getName]
    set target [slower_master $master]
    set setup_before [sta::worst_slack -max]
    $inst swapMaster [[ord::get_db] findMaster $target]
    lassign [path_cells $endpoint] after
    if {[sta::worst_slack -max] < min(0.0, $setup_before) || $after <= $slack} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr swapped
    puts [format "hold swap: %s %s to %s, %s at %.2f ps" [$inst getName] $master $target [get_full_name $endpoint] $after]
  }
}

report_corners hold_swap
puts [format "hold swap: %d cells, setup %.2f ps, hold %.2f ps" $swapped [sta::worst_slack -max] [sta::worst_slack -min]]
write_stage 5_swap
file copy -force $build_dir/5_clock.spef $build_dir/5_swap.spef
