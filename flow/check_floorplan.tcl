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
set target_scan_chains 8
set chain_length_tolerance 1

# settings
result "settings utilization" [near $core_utilization $target_utilization 1e-6] $core_utilization
result "settings aspect" [near $core_aspect $target_aspect 1e-6] $core_aspect
result "settings signal layers" [expr {$signal_layers eq $target_signal_layers}] $signal_layers
result "settings supply-only layers" [expr {$supply_only_layers eq $target_supply_layers}] $supply_only_layers
result "settings supply pin layer" [expr {$supply_pin_layer in $target_supply_layers}] $supply_pin_layer
result "settings halo" [expr {[lindex $macro_halo 0] > 0 && [lindex $macro_halo 1] > 0}] $macro_halo
result "settings orientations" [expr {[lsort $macro_orientations] eq {MY R0}}] $macro_orientations
result "settings scan chains" [expr {$scan_chains == $target_scan_chains}] $scan_chains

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

  # scan chains, followed from each scan_in pin through the SI pins to its scan_out gate
  proc repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
  }
  proc inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
  }
  proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend pins $iterm }
    }
    return $pins
  }

  # the input port or cell output behind a net, through buffers and inverters
  proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![repeater $inst]} { return [list cell $inst $inversions] }
      incr inversions [inverter $inst]
      set net [[lindex [signal_pins $inst in] 0] getNet]
    }
    return [list none "" $inversions]
  }

  # the cell inputs that a net reaches through buffers and inverters
  proc loads_of {net} {
    set loads {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater $inst]} {
          foreach output [signal_pins $inst out] { lappend queue [$output getNet] }
        } else {
          lappend loads $iterm
        }
      }
    }
    return $loads
  }
  set enable_nets [dict create]
  proc from_scan_en {net} {
    global enable_nets
    if {![dict exists $enable_nets $net]} {
      lassign [source_of $net] kind source inversions
      dict set enable_nets $net [expr {$kind eq "port" && $source eq "scan_en" && $inversions % 2 == 0}]
    }
    return [dict get $enable_nets $net]
  }

  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[$master findMTerm SI] ne "NULL"} {
      lappend scan_flops $inst
    } else {
      lappend plain_flops [$inst getName]
    }
  }
  result "every flop a scan flop" [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] without SI: [lrange $plain_flops 0 5]"

  set scan_in_ports 0
  set scan_out_ports 0
  foreach bterm [$block getBTerms] {
    incr scan_in_ports [regexp {^scan_in\[\d+\]$} [$bterm getName]]
    incr scan_out_ports [regexp {^scan_out\[\d+\]$} [$bterm getName]]
  }

  # Each scan_out must come from an AND2 whose other input is scan_en, so
  # that it stays low in functional operation. The chain input of that gate
  # ends the chain.
  set chain_ends [dict create]
  set gate_problems [dict create]
  for {set chain 0} {$chain < $target_scan_chains} {incr chain} {
    set port "scan_out\[$chain\]"
    set scan_out [$block findBTerm $port]
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
      dict set gate_problems $chain "$port missing or unconnected"
      continue
    }
    lassign [source_of [$scan_out getNet]] kind gate inversions
    if {$kind ne "cell" || $inversions % 2 || ![regexp {^AND2} [[$gate getMaster] getName]]} {
      set driver [expr {$kind eq "cell" ? "[[$gate getMaster] getName] [$gate getName]" : "$kind $gate"}]
      dict set gate_problems $chain "$port driven by $driver, not an AND2 with scan_en"
      continue
    }
    set inputs [signal_pins $gate in]
    set chain_pins {}
    foreach pin $inputs {
      if {![from_scan_en [$pin getNet]]} { lappend chain_pins $pin }
    }
    if {[llength $inputs] != 2 || [llength $chain_pins] != 1} {
      dict set gate_problems $chain "$port gate [$gate getName] has no single input beside scan_en"
      continue
    }
    dict set chain_ends [lindex $chain_pins 0] $chain
  }

  set chain_of [dict create]
  set lengths {}
  set followed 0
  set port_ends {}
  for {set chain 0} {$chain < $target_scan_chains} {incr chain} {
    set members {}
    set problem ""
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      set problem "scan_in\[$chain\] missing or unconnected"
    } else {
      set net [$scan_in getNet]
      set from "scan_in\[$chain\]"
    }
    while {$problem eq ""} {
      set hops {}
      foreach iterm [loads_of $net] {
        if {[dict exists $chain_ends $iterm] || [[$iterm getMTerm] getName] eq "SI"} { lappend hops $iterm }
      }
      set count [llength $members]
      if {[llength $hops] == 0} {
        set problem "stops after $count flops, $from reaches no scan input and no scan_out gate"
        break
      }
      if {[llength $hops] > 1} {
        set names [lmap hop $hops { string cat [[$hop getInst] getName] / [[$hop getMTerm] getName] }]
        set problem "forks after $count flops, $from reaches [join [lrange $names 0 3] {, }]"
        break
      }
      set hop [lindex $hops 0]
      if {[dict exists $chain_ends $hop]} {
        set end [dict get $chain_ends $hop]
        if {$end != $chain} { set problem "ends at scan_out\[$end\] after $count flops" }
        break
      }
      set inst [$hop getInst]
      if {[dict exists $chain_of $inst]} {
        set problem "reaches [$inst getName] again after $count flops, already on chain [dict get $chain_of $inst]"
        break
      }
      dict set chain_of $inst $chain
      lappend members $inst
      set from [$inst getName]
      set net [[lindex [signal_pins $inst out] 0] getNet]
    }
    lappend lengths [llength $members]
    if {$problem eq ""} {
      incr followed
      result "scan chain $chain, [llength $members] flops from scan_in\[$chain\] to scan_out\[$chain\]" 1
      set last [lindex $members end]
      lassign [source_of [[$last findITerm D] getNet]] kind source
      if {$kind eq "port"} { lappend port_ends "chain $chain ends on [$last getName], which samples $source" }
    } else {
      if {[dict exists $gate_problems $chain]} { append problem ", [dict get $gate_problems $chain]" }
      result "scan chain $chain" 0 $problem
    }
  }

  result "scan chains, $followed of $target_scan_chains from scan_in to scan_out" [expr {$followed == $target_scan_chains \
    && $scan_in_ports == $target_scan_chains && $scan_out_ports == $target_scan_chains}] \
    "$scan_in_ports scan_in and $scan_out_ports scan_out ports"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result "scan chain lengths $shortest to $longest flops" [expr {$longest - $shortest <= $chain_length_tolerance}] $lengths
  set left_out {}
  set wrong_enable {}
  foreach inst $scan_flops {
    if {![dict exists $chain_of $inst]} { lappend left_out [$inst getName] }
    if {![from_scan_en [[$inst findITerm SE] getNet]]} { lappend wrong_enable [$inst getName] }
  }
  result "scan flops on exactly one chain, [dict size $chain_of] of [llength $scan_flops]" [expr {[llength $left_out] == 0}] \
    "[llength $left_out] on no chain: [lrange $left_out 0 3]"
  result "scan chains end off the input ports" [expr {[llength $port_ends] == 0}] [join $port_ends {; }]
  result "scan enable of every scan flop on scan_en" [expr {[llength $wrong_enable] == 0}] \
    "[llength $wrong_enable] elsewhere: [lrange $wrong_enable 0 3]"
}

puts "$failures failed"
if {$failures} { exit 1 }
