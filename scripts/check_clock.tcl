set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set work $::env(CLOCK_WORK)
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_MAX)] ? $::env(CLOCK_INSERTION_MAX) : 300}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 40}]
set sram_limit [expr {[info exists ::env(CLOCK_SRAM_MAX)] ? $::env(CLOCK_SRAM_MAX) : 40}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set failed 0

proc result {item ok detail} {
  global failed corner
  if {$ok} {
    puts "pass clock/$corner/$item $detail"
  } else {
    puts "FAIL clock/$corner/$item $detail"
    set failed 1
  }
}

if {![file exists $database]} {
  puts "FAIL clock/$corner/input $database missing"
  exit 1
}

# one corner a session, with the kit releases that the platform names
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set library [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
    if {[llength $library] != 1} {
      puts "FAIL clock/$corner/liberty no single $group $vt library at $tag in $lib_dir"
      exit 1
    }
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
# the period of the grade that the flow closes at; the clock figures here do
# not depend on it
source flow/settings.tcl
read_sdc constraints/jewelry_cfm_func.sdc

# Arrivals are taken without the SDC's on-chip derates, which would
# otherwise spread early and late figures apart by about a tenth.
unset_timing_derate

# register clock pins, flip-flops and SRAMs apart
set flop_pins {}
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {[$master isBlock]} {
    lappend sram_pins $pin
  } else {
    lappend flop_pins $pin
  }
}

# Before CTS one net feeds hundreds of register clock pins. After it, no
# leaf net feeds more than a cluster.
set leaf_limit 100
set sinks_per_net [dict create]
foreach pin [concat $flop_pins $sram_pins] {
  dict incr sinks_per_net [get_full_name [get_nets -of_objects $pin]]
}
set widest_net ""
set widest 0
dict for {net count} $sinks_per_net {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
if {$widest > $leaf_limit} {
  result tree 0 "clock tree missing: net $widest_net feeds $widest register clock pins (run after CTS, on 4_cts.odb or later)"
  exit 1
}
result tree 1 "[llength $flop_pins] flip-flops and [llength $sram_pins] SRAMs, at most $widest clock pins a net"

# parasitics
set spef [file rootname $database].spef
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  puts "note: parasitics from $spef"
} elseif {$routed} {
  file mkdir $work
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work/$corner.spef
  read_spef $work/$corner.spef
  puts "note: parasitics extracted from the routed wires"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "note: database not routed, parasitics estimated from placement"
}

# insertion and skew at the flip-flops
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set arrivals {}
foreach pin $flop_pins {
  lappend arrivals [arrival $pin]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]
set insertion [format "min %.1f, max %.1f, mean %.1f ps" $earliest $latest $mean]
if {$corner eq "ss"} {
  result insertion [expr {$latest < $insertion_limit}] "$insertion, limit $insertion_limit ps"
  result skew [expr {$skew < $skew_limit}] [format "%.1f ps, limit %s ps" $skew $skew_limit]
} else {
  puts "note: clock/$corner insertion $insertion, skew [format %.1f $skew] ps"
}

# each SRAM against the flip-flops that launch into it or capture from it
foreach pin $sram_pins {
  set macro [get_cells -of_objects $pin]
  set name [get_full_name $macro]
  set inputs {}
  set outputs {}
  foreach macro_pin [get_pins -of_objects $macro] {
    if {[get_full_name $macro_pin] eq [get_full_name $pin]} continue
    if {[get_property $macro_pin direction] eq "input"} {
      lappend inputs $macro_pin
    } else {
      lappend outputs $macro_pin
    }
  }
  set lane [dict create]
  set launching 0
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} continue
    dict set lane [get_full_name $cell] $cell
    incr launching
  }
  set capturing 0
  foreach cell [get_fanout -from $outputs -flat -endpoints_only -only_cells] {
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} continue
    dict set lane [get_full_name $cell] $cell
    incr capturing
  }
  set lane_arrivals {}
  foreach cell [dict values $lane] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pin] == 1} { lappend lane_arrivals [arrival $clock_pin] }
  }
  if {[llength $lane_arrivals] == 0} {
    result $name 0 "no flip-flop found in its fanin or fanout"
    continue
  }
  set lane_mean [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
  set offset [expr {[arrival $pin] - $lane_mean}]
  result $name [expr {abs($offset) <= $sram_limit}] [format \
    "clock at %.1f ps, %+.1f ps from the mean of %d flip-flops (%d launch, %d capture), limit %s ps" \
    [arrival $pin] $offset [llength $lane_arrivals] $launching $capturing $sram_limit]
}

exit $failed
