set fault $::env(FAULT)
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc port_driver {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "no driver on port $name"
}

# the flops of one scan chain, in shift order, through the buffers and
# inverters between them
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next "NULL"
    set queue [list $net]
    while {[llength $queue] && $next eq "NULL"} {
      set queue [lassign $queue search]
      foreach iterm [$search getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend flops $inst
          set next [[$inst findITerm QN] getNet]
          break
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    set net $next
  }
  if {[llength $flops] < 2} { error "chain $chain has [llength $flops] flops" }
  return $flops
}

switch $fault {
  xprop {
    # the out_valid port loses its driver and floats
    set driver [port_driver out_valid]
    $driver disconnect
    puts "fault: [[$driver getInst] getName]/[[$driver getMTerm] getName] no longer drives out_valid"
  }

  scan {
    # chain 3 skips one flip-flop: flop 400 takes its scan input from flop 398
    # A flop output can feed several hold buffers, and only one of them
    # leads on to the next scan input, so the buffer tree is searched whole.
    set net [[$block findBTerm "scan_in\[3\]"] getNet]
    set chain {}
    while {$net ne "NULL" && [llength $chain] < 400} {
      set next "NULL"
      set queue [list $net]
      while {[llength $queue] && $next eq "NULL"} {
        set queue [lassign $queue search]
        foreach iterm [$search getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend chain $inst
            set next [[$inst findITerm QN] getNet]
            break
          }
          if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            lappend queue [[$inst findITerm Y] getNet]
          }
        }
      }
      set net $next
    }
    if {[llength $chain] < 400} { error "chain 3 ends after [llength $chain] flops" }
    set target [[lindex $chain 399] findITerm SI]
    $target disconnect
    $target connect [[[lindex $chain 397] findITerm QN] getNet]
    puts "fault: [[lindex $chain 399] getName] takes SI from [[lindex $chain 397] getName]"
  }

  chains-seven {
    # chain 7 appended to chain 6, and scan_out[7] back on a tie cell as in
    # the RTL, which is what a flow with 7 chains leaves
    set sixth [chain_flops 6]
    set seventh [chain_flops 7]
    set first [[lindex $seventh 0] findITerm SI]
    $first disconnect
    $first connect [[[lindex $sixth end] findITerm QN] getNet]
    set end_pin [[$block findInst scan_out_gate_6] findITerm A]
    $end_pin disconnect
    $end_pin connect [[[lindex $seventh end] findITerm QN] getNet]
    [[$block findInst scan_out_gate_7] findITerm A] disconnect

    set scan_out [$block findBTerm "scan_out\[7\]"]
    $scan_out disconnect
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] fault_scan_out_tie]
    $tie setLocation {*}[[$block findInst scan_out_gate_7] getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block fault_scan_out_low]
    [$tie findITerm L] connect $tie_net
    $scan_out connect $tie_net
    puts "fault: 7 chains, chain 7 ([llength $seventh] flops) appended to chain 6 ([llength $sixth] flops), scan_out\[7\] tied low"
  }

  chains-stitch {
    # flop 300 of chain 2 takes its scan input from flop 299 of chain 5
    set victim [lindex [chain_flops 2] 299]
    set source [lindex [chain_flops 5] 298]
    set si [$victim findITerm SI]
    $si disconnect
    $si connect [[$source findITerm QN] getNet]
    puts "fault: [$victim getName] of chain 2 takes SI from [$source getName] of chain 5"
  }

  vt {
    # every RVT cell with an SLVT twin becomes SLVT
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
      if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
    }
    puts "fault: $swapped RVT cells swapped to SLVT"
  }

  clock {
    # a delay cell ahead of one SRAM clock pin
    set macro [$block findInst u_lag_bank0_pixel0.u_sram.u_macro]
    set clock_pin [$macro findITerm clk]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    set cell [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_R] fault_clock_delay]
    $cell setLocation {*}[$macro getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set delayed [odb::dbNet_create $block fault_clock_delayed]
    [$cell findITerm Y] connect $delayed
    $clock_pin connect $delayed
    puts "fault: HB4xp67 delay cell ahead of [$macro getName]/clk"
  }

  outline {
    # the die grows by one placement site
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
    puts "fault: die widened to [expr {([$die xMax] + 54) / double([$block getDbUnitsPerMicron])}] um"
  }

  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_OUT)
