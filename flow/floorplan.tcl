source flow/setup.tcl

read_physical_views
read_libraries ss
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers out, scan flops in
remove_buffers
source flow/scan_replace.tcl

# the outline frozen with the RTL; a later netlist, an ECO's included, keeps it
source scripts/outline.tcl
lassign $outline_die die_lx die_ly die_ux die_uy
lassign $outline_core core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
initialize_floorplan -site asap7sc7p5t -die_area $outline_die -core_area $outline_core
source $platform_dir/openRoad/make_tracks.tcl
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_ux $die_uy]
puts $report [format "starting utilization %.2f%%, aspect %.3f" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
close $report

source flow/macros.tcl
source flow/pins.tcl

# taps, with rows cut around the macro halos
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

source flow/pdn.tcl

write_stage 2_floorplan
