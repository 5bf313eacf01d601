set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source flow/setup.tcl
source $settings_file
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "placed"}]
set default_db [dict get {start 2_floorplan placed 3_place} $part]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$default_db.odb"}]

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
proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# the specification's floorplan targets
set target_utilization 0.52
set target_aspect 1.8
set utilization_tolerance 0.01
set aspect_tolerance 0.02
set target_signal_layers {M2 M7}
set target_supply_layers {M8 M9}

# settings
result "settings utilization" [near $core_utilization $target_utilization 1e-6] $core_utilization
result "settings aspect" [near $core_aspect $target_aspect 1e-6] $core_aspect
result "settings signal layers" [expr {$signal_layers eq $target_signal_layers}] $signal_layers
result "settings supply-only layers" [expr {$supply_only_layers eq $target_supply_layers}] $supply_only_layers
result "settings supply pin layer" [expr {$supply_pin_layer in $target_supply_layers}] $supply_pin_layer
result "settings halo" [expr {[lindex $macro_halo 0] > 0 && [lindex $macro_halo 1] > 0}] $macro_halo
result "settings orientations" [expr {[lsort $macro_orientations] eq {MY R0}}] $macro_orientations

if {$part eq "start"} {
  # starting utilization and shape, from the floorplan before placement
  read_db $database
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_width [expr {[$core dx] / $dbu}]
  set core_height [expr {[$core dy] / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set utilization [expr {$used / ($core_width * $core_height)}]
  result "starting utilization" [near $utilization $target_utilization $utilization_tolerance] [format %.4f $utilization]
  result "aspect" [near [expr {$core_width / $core_height}] $target_aspect $aspect_tolerance] [format "%.3f x %.3f um" $core_width $core_height]
} else {
  # the placed design
  read_db $database
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # macros: orientation, the row on the south edge, the lane tiles
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [lindex [split [$inst getName] .] 0] $inst }
  }
  set expected_orient {
    u_compound_bank0 MY u_compound_bank1 MY
    u_lag_bank0_pixel0 MY u_lag_bank1_pixel0 R0
    u_lag_bank0_pixel1 MY u_lag_bank1_pixel1 R0
  }
  dict for {name orient} $expected_orient {
    if {![dict exists $macros $name]} {
      result "$name present" 0 "missing"
      continue
    }
    set inst [dict get $macros $name]
    result "$name orientation $orient" [expr {[$inst getOrient] eq $orient}] [$inst getOrient]
  }
  if {[dict size $macros] == 6} {
    set box [dict map {name inst} $macros { $inst getBBox }]
    foreach name {u_compound_bank0 u_lag_bank0_pixel0 u_lag_bank1_pixel0 u_lag_bank0_pixel1 u_lag_bank1_pixel1} {
      result "$name flush south" [expr {[[dict get $box $name] yMin] == [$core yMin]}] [[dict get $box $name] yMin]
    }
    result "compound banks stacked" [expr {[[dict get $box u_compound_bank1] yMin] == [[dict get $box u_compound_bank0] yMax] + round($compound_stack_gap * $dbu)}]
    result "compound column flush west" [expr {[[dict get $box u_compound_bank0] xMin] == [$core xMin] \
      && [[dict get $box u_compound_bank1] xMin] == [$core xMin]}]
    result "lane tile 1 flush east" [expr {[[dict get $box u_lag_bank1_pixel1] xMax] == [$core xMax]}]
    foreach pixel {0 1} {
      set channel [expr {([[dict get $box u_lag_bank1_pixel$pixel] xMin] - [[dict get $box u_lag_bank0_pixel$pixel] xMax]) / $dbu}]
      result "lane tile $pixel channel" [expr {$channel >= $lag_channel_width - 0.1}] [format "%.2f um" $channel]
    }
  }

  # halos and keep-outs: a halo on each macro, a blockage over it, no row inside it
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
  }
  set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
  set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
  dict for {name inst} $macros {
    set halo [$inst getHalo]
    result "$name halo" [expr {$halo ne "NULL" && [$halo xMin] >= $halo_x && [$halo yMin] >= $halo_y}]
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
    set covered 0
    foreach area $blockages {
      if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} { set covered 1 }
    }
    result "$name keep-out blockage" $covered
    set rows_inside 0
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} { incr rows_inside }
    }
    result "$name rows clear of halo" [expr {$rows_inside == 0}] "$rows_inside rows"
  }

  # pins: sides and the order of the pin-order file
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
  set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
  set file [open $pin_order_file]
  set order [dict create north {} south {}]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    dict lappend order [lindex $line 0] [lindex $line 1]
  }
  close $file
  dict for {edge ports} $order {
    set previous -1
    set misplaced {}
    foreach port $ports {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        lappend misplaced "$port missing"
        continue
      }
      set box [$bterm getBBox]
      set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
      set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      if {!$on_edge} { lappend misplaced "$port off the $edge edge" }
      if {[$layer getName] ne $pin_layer || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        lappend misplaced "$port on [$layer getName]"
      }
      if {[$box xMin] <= $previous} { lappend misplaced "$port out of order" }
      set previous [$box xMin]
    }
    result "$edge pins in pin-order order" [expr {[llength $misplaced] == 0}] [lrange $misplaced 0 5]
  }
  set north [dict get $order north]
  set in_ports [lsearch -all -inline -glob $north in_*]
  set out_ports [lsearch -all -inline -glob $north out_*]
  result "beamformer and estimator ports all north" [expr {[llength $in_ports] + [llength $out_ports] == [llength $north] \
    && [llength $in_ports] == 66 && [llength $out_ports] == 146}] "[llength $in_ports] in_, [llength $out_ports] out_"
  set south [dict get $order south]
  result "clock, reset and scan south" [expr {[lsort [lsearch -all -inline -not -glob $south scan_*]] eq {clk rst_n} \
    && [llength $south] == 19}] $south

  # layers: supplies alone above the top signal layer
  set stray {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$supply ? [[$shape getTechLayer] getName] ne $supply_pin_layer : $level > $highest} {
          lappend stray "[$bterm getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          set layer [$via getTopLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $highest} { lappend stray "[$net getName] on [$layer getName]" }
      }
    }
  }
  result "M8 and M9 carry supplies only" [expr {[llength $stray] == 0}] [lrange $stray 0 5]
}

puts "$failures failed"
if {$failures} { exit 1 }
