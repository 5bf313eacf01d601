set step $::env(VIEWS_STEP)
set work $::env(VIEWS_WORK)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# worst slack of each port group, from the ports or to them, in ps
proc write_groups {file tag} {
  set groups {
    beamformer_in from {in_valid in_data[*]}
    estimator_in from out_ready
    reset_in from rst_n
    scan_in from {scan_en scan_in[*]}
    beamformer_out to in_ready
    estimator_out to {out_valid out_data[*]}
    scan_out to {scan_out[*]}
  }
  set inputs [all_inputs -no_clocks]
  set registers [all_registers -clock_pins]
  foreach side {max min} {
    foreach {group kind names} $groups {
      set ports [get_ports $names]
      # The output groups start at register clock pins, so that a
      # combinational path from rst_n does not hide the register paths.
      if {$kind eq "from"} {
        set ends [find_timing_paths -path_delay $side -from $ports \
          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -path_delay $side -from $registers -to $ports \
          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      }
      set found 0
      foreach end $ends {
        if {$kind eq "from" && [[$end pin] is_top_level_port]} continue
        puts $file [join [list $tag $side $group [format %.2f [expr {[$end slack] * 1e12}]] \
          [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] \t]
        set found 1
        break
      }
      if {!$found} { puts $file [join [list $tag $side $group none - -] \t] }
    }
    set ends [find_timing_paths -path_delay $side -from $inputs -to [all_outputs] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      puts $file [join [list $tag $side through [format %.2f [expr {[$end slack] * 1e12}]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] \t]
    } else {
      puts $file [join [list $tag $side through none - -] \t]
    }
  }
}

# The functional constraints, with the clock propagated. Derates stay in
# for the sign-off figures and are then removed, because write_timing_model
# sets them aside and the model's arcs are nominal.
proc read_constraints {file} {
  set ::clock_tree_built 1
  read_sdc constraints/jewelry_cfm_func.sdc
  sta::set_analysis_type_cmd on_chip_variation
  puts $file [join [list mean [format %.2f [mean_clock_arrival clk]]] \t]
  foreach {clock pin} [array get ::clock_arrival::chosen] {
    puts $file [join [list reference [lindex [split $clock ,] 1]] \t]
  }
}

# early and late arrival of the rising clock at the reference register
proc write_reference {file tag} {
  foreach {clock pin} [array get ::clock_arrival::chosen] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      lappend times [format %.2f [expr {1e12 * [lindex [dict values [::clock_arrival::edges $vertex rise $side]] 0]}]]
    }
    puts $file [join [list arrival $tag {*}$times] \t]
  }
}

if {$step eq "wires"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  proc grow {layer x0 y0 x1 y1} {
    global box count
    if {[info exists box($layer)]} {
      lassign $box($layer) a b c d
      set box($layer) [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
    } else {
      set box($layer) [list $x0 $y0 $x1 $y1]
    }
    incr count($layer)
  }

  # a via is placed by its bounding box, and its boxes sit relative to the origin
  proc grow_via {via x0 y0} {
    set bounds [$via getBBox]
    set dx [expr {$x0 - [$bounds xMin]}]
    set dy [expr {$y0 - [$bounds yMin]}]
    foreach part [$via getBoxes] {
      set layer [$part getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      grow [$layer getName] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
        [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]
    }
  }

  # signal wires
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          grow_via $via [$shape xMin] [$shape yMin]
        } else {
          grow [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }

  # supply grid
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          grow_via $via [$shape xMin] [$shape yMin]
        } else {
          grow [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }

  set file [open $work/wires.tsv w]
  foreach layer [lsort [array names box]] {
    puts $file [join [concat $layer [lmap value $box($layer) { format %.3f [expr {double($value) / $dbu}] }] $count($layer)] \t]
  }
  close $file
  exit 0
}

source flow/settings.tcl
source flow/corners.tcl
set corner $::env(VIEWS_CORNER)

if {$step eq "flat"} {
  suppress_message STA 1212
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_corners $corner
  read_verilog $::env(VIEWS_NETLIST)
  link_design jewelry_cfm

  # The mean arrival needs the parasitics, and the constraints' loads reach
  # the reduced nets only if the parasitics are read once more after them.
  read_spef $::env(VIEWS_SPEF)
  set file [open $work/flat_$corner.tsv w]
  read_constraints $file
  read_spef $::env(VIEWS_SPEF)
  write_groups $file derated
  write_reference $file derated
  unset_timing_derate
  write_groups $file nominal
  write_reference $file nominal
  close $file
  exit 0
}

if {$step eq "liberty"} {
  read_corners $corner
  read_liberty -corner $corner $::env(VIEWS_LIB)
  read_verilog $work/views_top.v
  link_design views_top
  set file [open $work/liberty_$corner.tsv w]
  read_constraints $file
  write_groups $file derated
  unset_timing_derate
  write_groups $file nominal
  close $file
  exit 0
}

puts "unknown VIEWS_STEP $step"
exit 1
