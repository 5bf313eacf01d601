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
# nothing is routed again. In run rev2 one scan hop in the register file was
# 0.05 ps short at FF, through a hold buffer that was RVT already, so the
# launching flip-flop took the slower flavour. A swap that costs setup
# anywhere is undone.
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

set swapped 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
  }
  # nearest the endpoint first, the capturing flip-flop aside
  foreach cell [lrange [lreverse $cells] 1 end] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set target [slower_master $master]
    if {$target eq ""} continue
    set hold_before [sta::worst_slack -min]
    set setup_before [sta::worst_slack -max]
    $inst swapMaster [[ord::get_db] findMaster $target]
    if {[sta::worst_slack -max] < min(0.0, $setup_before) || [sta::worst_slack -min] <= $hold_before} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr swapped
    puts [format "hold swap: %s %s to %s, hold %.2f to %.2f ps" [$inst getName] $master $target \
      $hold_before [sta::worst_slack -min]]
    break
  }
}

report_corners hold_swap
puts [format "hold swap: %d cells, setup %.2f ps, hold %.2f ps" $swapped [sta::worst_slack -max] [sta::worst_slack -min]]
write_stage 5_swap
file copy -force $build_dir/5_clock.spef $build_dir/5_swap.spef
