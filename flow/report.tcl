# timing at the slow corner, with derates and uncertainty from the constraints
set report [open $build_dir/reports/place_timing.txt w]
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/place_paths.txt

# cells by threshold flavour, taps and macros aside
set counts [dict create L 0 R 0 SL 0]
set cells 0
set off_flavor {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
  if {[$master isSequential] && $flavor ne "L"} {
    lappend off_flavor [$inst getName]
  }
}
set report [open $build_dir/reports/place_cells.txt w]
set core [$block getCoreArea]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * $area / ([$core dx] * double([$core dy]))}]]
puts $report "standard cells $cells"
dict for {flavor count} $counts {
  puts $report [format "%-4s %6d  %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
puts $report "registers and gates off LVT [llength $off_flavor]"
close $report
