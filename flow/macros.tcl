# macros by master and instance name
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} {
    dict set macros [$inst getName] $inst
  }
}
proc find_macro {pattern} {
  set found [dict filter $::macros key $pattern]
  if {[dict size $found] != 1} {
    error "expected one macro for $pattern, found [dict keys $found]"
  }
  return [lindex [dict keys $found] 0]
}
if {[dict size $macros] != 6} {
  error "expected six SRAM macros, found [dict keys $macros]"
}

proc snap {value step {mode round}} {
  set count [tcl::mathfunc::$mode [expr {$value / $step + ($mode eq "ceil" ? -1e-6 : 1e-6)}]]
  return [format %.3f [expr {$count * $step}]]
}

set compound_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set macro_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]

# compound banks in a column at the west edge, pins east
set compound_x $core_lx
set compound_y(0) $core_ly
set compound_y(1) [expr {$core_ly + $compound_height + $compound_stack_gap}]

# two lane tiles, each a pair of lag banks whose pins face a channel, the
# second flush with the east edge
set free [expr {$core_width - $macro_width - 2 * (2 * $macro_width + $lag_channel_width)}]
set compound_gap [expr {$free * $compound_gap_share}]
set tile_x(0,0) [snap [expr {$core_lx + $macro_width + $compound_gap}] $site_width]
set tile_x(0,1) [snap [expr {$tile_x(0,0) + $macro_width + $lag_channel_width}] $site_width ceil]
set tile_x(1,1) [expr {$core_ux - $macro_width}]
set tile_x(1,0) [snap [expr {$tile_x(1,1) - $lag_channel_width - $macro_width}] $site_width floor]

foreach bank {0 1} {
  place_macro -macro_name [find_macro u_compound_bank${bank}.*] \
    -location [list $compound_x $compound_y($bank)] -orientation MY -exact
}
foreach pixel {0 1} {
  place_macro -macro_name [find_macro u_lag_bank0_pixel${pixel}.*] \
    -location [list $tile_x($pixel,0) $core_ly] -orientation MY -exact
  place_macro -macro_name [find_macro u_lag_bank1_pixel${pixel}.*] \
    -location [list $tile_x($pixel,1) $core_ly] -orientation R0 -exact
}

# halos and keep-outs
foreach name [dict keys $macros] {
  set inst [dict get $macros $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
  create_blockage -region [list \
    [expr {max($core_lx, [$box xMin] / double($dbu) - $halo_x)}] \
    [expr {max($core_ly, [$box yMin] / double($dbu) - $halo_y)}] \
    [expr {min($core_ux, [$box xMax] / double($dbu) + $halo_x)}] \
    [expr {min($core_uy, [$box yMax] / double($dbu) + $halo_y)}]]
}
