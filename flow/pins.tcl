# pin order, west to east on each edge
set edges [dict create north {} south {}]
set file [open $pin_order_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge port
  dict lappend edges $edge $port
}
close $file

set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set listed [concat {*}[dict values $edges]]
foreach port $ports {
  if {$port ni $listed} { error "port $port is missing from $pin_order_file" }
}
foreach port $listed {
  if {$port ni $ports} { error "$pin_order_file names $port, which the design lacks" }
}

set pin_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set track_offset [expr {[lindex $pin_tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $pin_tracks 1] - [lindex $pin_tracks 0]) / double($dbu)}]
proc on_track {x} {
  global track_pitch track_offset
  return [format %.3f [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]]
}

# spreads ports evenly between two x positions
proc place_row {ports x0 x1 y} {
  global pin_layer track_pitch
  set count [llength $ports]
  set step [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
  set index 0
  foreach port $ports {
    place_pin -pin_name $port -layer $pin_layer -location [list [on_track [expr {$x0 + $index * $step}]] $y] \
      -pin_size [list 0.024 [expr {5 * $track_pitch}]] -force_to_die_boundary
    incr index
  }
}

# beamformer stream over the input stage, estimator stream over the packer
set north [dict get $edges north]
set split [lsearch $north out_valid]
set in_ports [lrange $north 0 [expr {$split - 1}]]
set out_ports [lrange $north $split end]
place_row $in_ports [expr {$core_lx + [lindex $in_pin_span 0] * $core_width}] \
  [expr {$core_lx + [lindex $in_pin_span 1] * $core_width}] $die_uy
place_row $out_ports [expr {$core_lx + [lindex $out_pin_span 0] * $core_width}] \
  [expr {$core_lx + [lindex $out_pin_span 1] * $core_width}] $die_uy

# clock, reset and scan in the gap between the lane tiles, as near the middle
# of the south edge as the gap allows
set south [dict get $edges south]
set south_span [expr {([llength $south] - 1) * $south_pin_pitch}]
set gap_lx [expr {$tile_x(0,1) + $macro_width + $halo_x + $south_pin_pitch}]
set gap_ux [expr {$tile_x(1,0) - $halo_x - $south_pin_pitch}]
set south_center [expr {min(max($die_ux / 2, $gap_lx + $south_span / 2), $gap_ux - $south_span / 2)}]
place_row $south [expr {$south_center - $south_span / 2}] [expr {$south_center + $south_span / 2}] 0
