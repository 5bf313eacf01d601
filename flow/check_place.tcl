source flow/setup.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set failures 0
proc result {item ok {detail ""}} {
  global failures
  if {$ok} {
    puts "pass $item"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

read_db $database
read_libraries ss
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
sta::redirect_string_begin
set code [catch {read_sdc constraints/${design}_${mode}.sdc} message]
set sdc_log [sta::redirect_string_end]
set warnings [lsearch -all -inline -regexp [split $sdc_log \n] {WARNING|Warning|ERROR|Error}]
result "sdc/$mode reads without warnings" [expr {$code == 0 && [llength $warnings] == 0}] "$message [join $warnings {; }]"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves the gated registers unclocked in shift mode. This session alone
# holds the gates' SE pins at 0 so that those registers are timed.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}

# unconstrained endpoints, missing clocks and delays, loops
sta::redirect_string_begin
set constrained [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
  -no_output_delay -multiple_clock -loops -generated_clocks]
set setup_log [sta::redirect_string_end]
result "check_setup/$mode" $constrained [string range [join [split [string trim $setup_log] \n] "; "] 0 2000]

# macros: placed, inside the core, apart, on grid, R0 or MY
set core [$block getCoreArea]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result "six macros" [expr {[llength $macros] == 6}] "found [llength $macros]"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  result "$name placed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  result "$name orientation" [expr {[$inst getOrient] in $macro_orientations}] [$inst getOrient]
  result "$name inside core" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  set off_track {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($y - $m4_origin) % $m4_pitch != 0} { lappend off_track [[$iterm getMTerm] getName] }
  }
  result "$name pins on M4 tracks" [expr {[llength $off_track] == 0}] "[llength $off_track] off track, [lrange $off_track 0 4]"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    result "[$first getName] clear of [$second getName]" [expr {!$overlap}]
  }
}
sta::redirect_string_begin
set placement_code [catch {check_placement -verbose} placement_error]
set placement_log [sta::redirect_string_end]
result "check_placement" [expr {$placement_code == 0}] "$placement_error [string range $placement_log 0 500]"

# supplies: every supply pin on its net, and each net one connected grid
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result "supply pins connected" [expr {[llength $loose] == 0}] "[llength $loose] loose, [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set code [catch {check_power_grid -net $net} grid_ok]
  result "check_power_grid $net" [expr {$code == 0 && $grid_ok == 1}] $grid_ok
}

# timing in this mode at the slow corner, for the record
source $platform_dir/setRC.tcl
estimate_parasitics -placement
puts [format "$mode worst setup slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

puts "$failures failed"
if {$failures} { exit 1 }
