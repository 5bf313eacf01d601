source eco/filter_bypass/common.tcl

read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]

# every 1.0 cell with its master and place, for the later steps
set file [open $build_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $file

set added {}

proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { return 0 }
  }
  return [expr {$outputs > 0}]
}

set dead_before [dict create]
foreach inst [$block getInsts] {
  if {[is_dead $inst]} { dict set dead_before [$inst getName] 1 }
}
puts "filter bypass: [dict size $dead_before] cells without a load before the edit"

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
  return $net
}

# One gate: the connections are pin and net pairs, and a net given by name is
# created by the ECO when it does not exist.
proc gate {name master connections} {
  global block db added
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "filter bypass: no master $master" }
  # gates take their output's name with a marker, since a netlist cannot
  # give a cell and a net one name
  regsub "^${::eco_prefix}_" $name "${::eco_prefix}_gate_" name
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $connections {
    if {![string match *_p_odb__dbNet $net]} { set net [net_of $net] }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "filter bypass: $master has no pin $pin" }
    $iterm connect $net
  }
  lappend added $inst
  return $inst
}

proc flop {name d qn} {
  gate [db_name $name] SDFHx1_ASAP7_75t_L [list D $d QN $qn]
  return [net_of $qn]
}

# input unit: taps on the 1.0 logic
set register_bits {}
foreach bit {106 107 108 109} {
  lappend register_bits [pin_net [db_name "status_word\[$bit\]\$_SDFF_PN0_"] D]
}
lassign $register_bits register0 register1 register2 register3
set tile_open [pin_net [db_name {status_word[110]$_DFF_P_}] D]
set status_issue [pin_net u_input.u_status_gate.u_icg ENA]
set reset_active [pin_net [db_name {reset_n$_DFF_P_}] QN]
# The read pointer's flop output drives the head select of every status and
# weight bit with about 33 ps to spare. Three more loads on it cost 35 ps in a
# first run, so the new gates take the buffered branch that serves the status
# and weight logic's slow side, with over 220 ps to spare.
set read_pointer_flop_n [pin_net [db_name {u_input.read_pointer_q$_SDFFE_PN0P_}] QN]
set read_pointer_branch [find_inst place4798]
if {[[$read_pointer_branch findITerm A] getNet] ne $read_pointer_flop_n || \
    ![string match BUF* [[$read_pointer_branch getMaster] getName]]} {
  error "filter bypass: place4798 is not a buffer on the read pointer"
}
set read_pointer_n [[$read_pointer_branch findITerm Y] getNet]
set out_of_range_old [pin_net [db_name {status_word[100]$_DFF_P_}] D]
set unknown_old [pin_net [db_name {status_word[102]$_DFF_P_}] D]

# value[31:1] == 0 for each input buffer entry, from the inverted outputs
foreach entry {0 1} {
  set groups {}
  for {set group 0} {$group < 6} {incr group} {
    set connections {}
    foreach pin {A B C D E} offset {1 2 3 4 5} {
      set bit [expr {5 * $group + $offset}]
      lappend connections $pin [pin_net [db_name "u_input.entry${entry}_q\[$bit\]\$_DFF_P_"] QN]
    }
    gate ${eco_prefix}_zero${entry}_$group AND5x1_ASAP7_75t_R \
      [concat $connections [list Y ${eco_prefix}_zero${entry}_$group]]
    lappend groups ${eco_prefix}_zero${entry}_$group
  }
  set top_bit [pin_net [db_name "u_input.entry${entry}_q\[31\]\$_DFF_P_"] QN]
  gate ${eco_prefix}_zero${entry}_low AND4x1_ASAP7_75t_R [list A [lindex $groups 0] B [lindex $groups 1] \
    C [lindex $groups 2] D [lindex $groups 3] Y ${eco_prefix}_zero${entry}_low]
  gate ${eco_prefix}_zero${entry}_high AND3x1_ASAP7_75t_R [list A [lindex $groups 4] B [lindex $groups 5] \
    C $top_bit Y ${eco_prefix}_zero${entry}_high]
  gate ${eco_prefix}_zero${entry} AND2x2_ASAP7_75t_R [list A ${eco_prefix}_zero${entry}_low \
    B ${eco_prefix}_zero${entry}_high Y ${eco_prefix}_zero$entry]
}

# value at the head of the buffer: at most 1, and its bit 0 inverted
gate ${eco_prefix}_read_pointer INVx1_ASAP7_75t_R [list A $read_pointer_n Y ${eco_prefix}_read_pointer]
gate ${eco_prefix}_value_small AO22x1_ASAP7_75t_R [list A1 $read_pointer_n A2 ${eco_prefix}_zero0 \
  B1 ${eco_prefix}_read_pointer B2 ${eco_prefix}_zero1 Y ${eco_prefix}_value_small]
gate ${eco_prefix}_value0_n AO22x1_ASAP7_75t_R [list \
  A1 $read_pointer_n A2 [pin_net [db_name {u_input.entry0_q[0]$_DFF_P_}] QN] \
  B1 ${eco_prefix}_read_pointer B2 [pin_net [db_name {u_input.entry1_q[0]$_DFF_P_}] QN] \
  Y ${eco_prefix}_value0_n]

# a configuration write to register 5, and its acceptance
gate ${eco_prefix}_register5_zeros NOR2x1_ASAP7_75t_R [list A $register1 B $register3 Y ${eco_prefix}_register5_zeros]
gate ${eco_prefix}_write5 AND3x1_ASAP7_75t_R [list A $register0 B $register2 C ${eco_prefix}_register5_zeros \
  Y ${eco_prefix}_write5]
gate ${eco_prefix}_tile_closed INVx1_ASAP7_75t_R [list A $tile_open Y ${eco_prefix}_tile_closed]
gate ${eco_prefix}_accept5 AND3x1_ASAP7_75t_R [list A ${eco_prefix}_write5 B ${eco_prefix}_value_small \
  C ${eco_prefix}_tile_closed Y ${eco_prefix}_accept5]
gate ${eco_prefix}_accept5_n INVx1_ASAP7_75t_R [list A ${eco_prefix}_accept5 Y ${eco_prefix}_accept5_n]

# status bits 100 and 102: register 5 is known and takes 0 and 1
gate ${eco_prefix}_value_large INVx1_ASAP7_75t_R [list A ${eco_prefix}_value_small Y ${eco_prefix}_value_large]
set out_of_range_flop [find_inst [db_name {status_word[100]$_DFF_P_}]]
[$out_of_range_flop findITerm D] disconnect
gate ${eco_prefix}_out_of_range AO21x1_ASAP7_75t_R [list A1 ${eco_prefix}_write5 A2 ${eco_prefix}_value_large \
  B $out_of_range_old Y ${eco_prefix}_out_of_range]
[$out_of_range_flop findITerm D] connect [net_of ${eco_prefix}_out_of_range]
gate ${eco_prefix}_write5_n INVx1_ASAP7_75t_R [list A ${eco_prefix}_write5 Y ${eco_prefix}_write5_n]
set unknown_flop [find_inst [db_name {status_word[102]$_DFF_P_}]]
[$unknown_flop findITerm D] disconnect
gate ${eco_prefix}_unknown AND2x2_ASAP7_75t_R [list A $unknown_old B ${eco_prefix}_write5_n Y ${eco_prefix}_unknown]
[$unknown_flop findITerm D] connect [net_of ${eco_prefix}_unknown]

# filter mode register, its next value for the status word, and the three
# pair-control stages that carry it to the lanes
set mode_n [net_of ${eco_prefix}_mode_n]
gate ${eco_prefix}_mode_next_n AO22x1_ASAP7_75t_R [list A1 ${eco_prefix}_accept5 A2 ${eco_prefix}_value0_n \
  B1 ${eco_prefix}_accept5_n B2 $mode_n Y ${eco_prefix}_mode_next_n]
gate ${eco_prefix}_mode_next INVx1_ASAP7_75t_R [list A ${eco_prefix}_mode_next_n Y ${eco_prefix}_mode_next]
gate ${eco_prefix}_status_issue_n INVx1_ASAP7_75t_R [list A $status_issue Y ${eco_prefix}_status_issue_n]
gate ${eco_prefix}_mode_hold_n AO22x1_ASAP7_75t_R [list A1 $status_issue A2 ${eco_prefix}_mode_next_n \
  B1 ${eco_prefix}_status_issue_n B2 $mode_n Y ${eco_prefix}_mode_hold_n]
gate ${eco_prefix}_mode_d NOR2x1_ASAP7_75t_R [list A ${eco_prefix}_mode_hold_n B $reset_active Y ${eco_prefix}_mode_d]
flop {u_input.filter_mode_q$_SDFFE_PN0P_} ${eco_prefix}_mode_d ${eco_prefix}_mode_n
flop {status_word[111]$_DFF_P_} ${eco_prefix}_mode_next ${eco_prefix}_status_bit_n

gate ${eco_prefix}_edge1_d INVx1_ASAP7_75t_R [list A $mode_n Y ${eco_prefix}_edge1_d]
set edge1_n [flop {u_input.edge1_bypass_q$_DFF_P_} ${eco_prefix}_edge1_d ${eco_prefix}_edge1_n]
gate ${eco_prefix}_edge2_d INVx1_ASAP7_75t_R [list A $edge1_n Y ${eco_prefix}_edge2_d]
set edge2_n [flop {u_input.edge2_bypass_q$_DFF_P_} ${eco_prefix}_edge2_d ${eco_prefix}_edge2_n]
gate ${eco_prefix}_edge3_d INVx1_ASAP7_75t_R [list A $edge2_n Y ${eco_prefix}_edge3_d]
set bypass_n [flop {filter_bypass$_DFF_P_} ${eco_prefix}_edge3_d ${eco_prefix}_bypass_n]
foreach lane {0 1} {
  gate ${eco_prefix}_lane${lane}_bypass INVx1_ASAP7_75t_R [list A $bypass_n Y ${eco_prefix}_lane${lane}_bypass]
}

# Lanes: x[n-1] is cleared in front of the subtractor. The flops give x[n-1]
# inverted, so an OR with the bypass clears it. The scan path keeps the flop
# output, since the next flop of the chain reads it.
proc scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { return [expr {[[$iterm getMTerm] getName] eq "SI"}] }
  if {![regexp {^(BUF|HB)} $master]} { return 0 }
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} { return 0 }
  }
  return 1
}

proc reaches_scan {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { return [expr {[[$iterm getMTerm] getName] eq "SI"}] }
  if {![regexp {^(BUF|HB)} $master]} { return 0 }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [reaches_scan $load]} { return 1 }
  }
  return 0
}

set masked 0
foreach lane {0 1} {
  for {set bit 0} {$bit < 30} {incr bit} {
    set previous [pin_net [db_name "u_correlator_lane$lane.operand_word\[$bit\]\$_DFF_P_"] QN]
    set cleared [net_of ${eco_prefix}_lane${lane}_previous_n$bit]
    set loads {}
    foreach iterm [$previous getITerms] {
      if {[$iterm isInputSignal] && ![scan_only $iterm]} { lappend loads $iterm }
    }
    if {[llength $loads] == 0} { error "filter bypass: operand_word\[$bit\] of lane $lane has no load outside the scan path" }
    foreach iterm $loads {
      if {[reaches_scan $iterm]} { error "filter bypass: [[$iterm getInst] getName] feeds both the subtractor and the scan path" }
      $iterm disconnect
      $iterm connect $cleared
    }
    gate ${eco_prefix}_lane${lane}_clear$bit OR2x2_ASAP7_75t_R [list A $previous B ${eco_prefix}_lane${lane}_bypass Y $cleared]
    incr masked [llength $loads]
  }
}
puts "filter bypass: $masked subtractor inputs moved behind the clear gates"

# Register file: a status write puts the mode into bit 111 of W0. The fill
# data of bit 111 is the one net that the SRAM's rd_out[111] feeds, ANDed
# with the inverted status write, and it reaches all ten slots.
set read_net [[[find_inst u_lag_bank0_pixel0.u_sram.u_macro] findITerm {rd_out[111]}] getNet]
set fill_select [lindex [lmap iterm [$read_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
set fill_old [[$fill_select findITerm Y] getNet]
set fill_other [[[[$fill_select findITerm B] getNet] getFirstOutput] getInst]
puts "filter bypass: bit 111 fill data [$fill_old getName] from [$fill_select getName] and [$fill_other getName], whose B input is [[[$fill_other findITerm B] getNet] getName] from [[[[[$fill_other findITerm B] getNet] getFirstOutput] getInst] getName]"
set fill_loads [lmap iterm [$fill_old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $fill_loads] != 10} { error "filter bypass: bit 111 fill data [$fill_old getName] has [llength $fill_loads] loads, not 10" }
set status_write_n [pin_net [db_name {status_write$_SDFF_PN0_}] QN]
set status_bit_n [net_of ${eco_prefix}_status_bit_n]
gate ${eco_prefix}_status_fill NOR2x1_ASAP7_75t_R [list A $status_write_n B $status_bit_n Y ${eco_prefix}_status_fill]
set fill_new [net_of ${eco_prefix}_fill111]
foreach iterm $fill_loads {
  $iterm disconnect
  $iterm connect $fill_new
}
gate ${eco_prefix}_fill111 OR2x2_ASAP7_75t_R [list A $fill_old B ${eco_prefix}_status_fill Y $fill_new]

# Output packer: a status beat takes bit 111 from its slot. The stored
# select of a status beat and bit 111 of the head slot already exist as the
# select and data of bit 49 (a status beat's bit 49 and a result beat's bit
# 111 of word 0).
set beat49 [find_net [db_name {u_output_packer.beat[49]}]]
set beat49_stored [[[[$beat49 getFirstOutput] getInst] findITerm B] getNet]
set stored_mux [[$beat49_stored getFirstOutput] getInst]
if {[[$stored_mux getMaster] getName] ne "AO22x1_ASAP7_75t_R"} { error "filter bypass: bit 49 select is [[$stored_mux getMaster] getName]" }
set status_select [[$stored_mux findITerm A1] getNet]
set head_bit111 [[$stored_mux findITerm B2] getNet]
set slots {}
foreach iterm [[[$head_bit111 getFirstOutput] getInst] getITerms] {
  if {[$iterm isInputSignal]} { lappend slots [[$iterm getNet] getName] }
}
puts "filter bypass: status select [$status_select getName], head bit 111 [$head_bit111 getName] from $slots"
set beat111 [find_net [db_name {u_output_packer.beat[111]}]]
set beat_loads [lmap iterm [$beat111 getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set beat_new [net_of ${eco_prefix}_beat111]
foreach iterm $beat_loads {
  $iterm disconnect
  $iterm connect $beat_new
}
gate ${eco_prefix}_beat111 AO21x1_ASAP7_75t_R [list A1 $status_select A2 $head_bit111 B $beat111 Y $beat_new]

# dead gates: cells that the edit left without a load
set removed 0
foreach inst [$block getInsts] {
  if {[is_dead $inst] && ![dict exists $dead_before [$inst getName]]} {
    puts "filter bypass: dead gate [$inst getName] removed"
    odb::dbInst_destroy $inst
    incr removed
  }
}

set file [open $build_dir/reports/edit.txt w]
puts $file "cells added [llength $added], dead gates removed $removed, subtractor inputs moved $masked"
foreach inst $added { puts $file "added [$inst getName] [[$inst getMaster] getName]" }
close $file
puts "filter bypass: [llength $added] cells added, $removed dead gates removed"
write_db $build_dir/7_edit.odb
