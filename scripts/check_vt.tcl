set database $::env(VT_DB)
set slvt_limit [expr {[info exists ::env(VT_SLVT_MAX)] ? $::env(VT_SLVT_MAX) : 32}]

if {![file exists $database]} {
  puts "FAIL vt/input $database missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# standard cells by flavour, physical-only cells and macros aside
set counts [dict create L 0 R 0 SL 0]
set others {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    lappend others $name
  }
}
if {$cells == 0} {
  puts "FAIL vt/cells no standard cells in $database"
  exit 1
}

proc share {count} {
  global cells
  return [format %.1f [expr {100.0 * $count / $cells}]]
}
set shares "LVT [share [dict get $counts L]]%, RVT [share [dict get $counts R]]%, SLVT [share [dict get $counts SL]]% of $cells"
set failed 0
if {[llength $others]} {
  puts "FAIL vt/flavour [llength $others] cells of no known flavour: [lrange [lsort -unique $others] 0 4]"
  set failed 1
}
set slvt [share [dict get $counts SL]]
if {$slvt <= $slvt_limit} {
  puts "pass vt/slvt $slvt% at most $slvt_limit% ($shares)"
} else {
  puts "FAIL vt/slvt $slvt% over $slvt_limit% ($shares)"
  set failed 1
}
exit $failed
