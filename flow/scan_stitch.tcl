# chains by location: a serpentine over horizontal bands of the core, cut
# into equal parts, so that each chain covers a few neighbouring bands
set scan_masters [dict values $scan_flop_map]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(8 * 0.27 * $dbu)}]
set ordered {}
foreach inst [$block getInsts] {
  if {[lindex [split [[$inst getMaster] getName] _] 0] ni $scan_masters} continue
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend ordered [list $band $key $inst]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set flop_count [llength $ordered]
if {$flop_count < $scan_chains} { error "scan_stitch: only $flop_count scan flops" }

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# a chain must not end on a register that samples an input port directly
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set members {}
  foreach entry [lrange $ordered $first $last] {
    lappend members [lindex $entry 2]
  }
  if {[samples_port [lindex $members end]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $inst]
  }

  # scan_out follows the chain only while scan_en is high, so it stays low in
  # functional operation as the RTL and the interface state
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_master] "scan_out_gate_$chain"]
  lassign [[lindex $members end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gated
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  } elseif {$tie_net ne "NULL"} {
    # the tie still drives other constants, and a netlist writer would merge
    # a net that keeps the port's name with the port itself
    $tie_net rename "scan_out_tie_$chain"
  }
  puts $report "chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $report
