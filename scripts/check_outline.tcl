set database $::env(OUTLINE_DB)
source [file join [file dirname [info script]] outline.tcl]

if {![file exists $database]} {
  puts "FAIL outline/input $database missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

# die and core against the frozen outline
proc microns {box} {
  global dbu
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [format %.3f [expr {double($value) / $dbu}]]
  }
  return $corners
}
foreach {item box frozen} [list die [$block getDieArea] $outline_die core [$block getCoreArea] $outline_core] {
  set actual [microns $box]
  set same 1
  foreach measured $actual target $frozen {
    if {round($measured * $dbu) != round($target * $dbu)} { set same 0 }
  }
  set size [format "%.3f x %.3f um" [expr {[lindex $actual 2] - [lindex $actual 0]}] [expr {[lindex $actual 3] - [lindex $actual 1]}]]
  if {$same} {
    puts "pass outline/$item $size at {$actual}"
  } else {
    set frozen [lmap value $frozen { format %.3f $value }]
    puts "FAIL outline/$item $size at {$actual}, frozen at {$frozen}"
    set failed 1
  }
}

# utilization of the core, physical-only cells aside
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "cells %.1f um2 and macros %.1f um2 over a core of %.1f um2" $cell_area $macro_area $core_area]
if {$utilization < 100.0} {
  puts [format "pass outline/utilization %.1f%%, %s" $utilization $figures]
} else {
  puts [format "FAIL outline/utilization %.1f%%, %s" $utilization $figures]
  set failed 1
}
exit $failed
