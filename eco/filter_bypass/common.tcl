source flow/setup.tcl
source flow/corners.tcl

set start_db $::env(ECO_START)
set eco_prefix filter_bypass

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "filter bypass: no instance $name" }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "filter bypass: $inst_name/$pin is unconnected" }
  return $net
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "filter bypass: no net $name" }
  return $net
}

proc driver_master {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [[[$driver getInst] getMaster] getName]
}

# instances and nets that the ECO adds carry the prefix, so that every later
# step and the record can list them
proc is_new {inst} {
  global eco_prefix new_flops
  set name [$inst getName]
  return [expr {[string match ${eco_prefix}_* $name] || [lsearch -exact $new_flops $name] >= 0}]
}

# register names as the patched RTL's synthesis gives them
set new_flops [list \
  {u_input.filter_mode_q$_SDFFE_PN0P_} \
  {u_input.edge1_bypass_q$_DFF_P_} \
  {u_input.edge2_bypass_q$_DFF_P_} \
  {filter_bypass$_DFF_P_} \
  {status_word[111]$_DFF_P_}]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc load_corners_and_constraints {} {
  global design platform_dir
  read_corners {ss ff}
  set ::clock_tree_built 1
  read_sdc constraints/${design}_func.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# the 1.0 cells stay where they are while new and buffer cells are legalized
proc hold_start_cells {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![dict exists $::start_cells [$inst getName]]} continue
    $inst setPlacementStatus [expr {$hold ? "LOCKED" : "PLACED"}]
  }
}

proc read_start_cells {} {
  set ::start_cells [dict create]
  set file [open $::build_dir/start_cells.txt]
  while {[gets $file line] >= 0} {
    dict set ::start_cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
}
