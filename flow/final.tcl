source flow/setup.tcl
source flow/corners.tcl

read_db $build_dir/5_setup_swap.odb
read_corners {ss ff}
set block [ord::get_db_block]

# fill, in each flavour so that every gap meets its neighbours' implant, and
# the supplies joined again
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# the database and netlist before extraction, which drops the router's patches
write_stage 6_final
write_def $build_dir/6_final.def
set physical_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL)} $master]} { lappend physical_cells $master }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $build_dir/6_final.v

# One extraction serves both corners, since the kit has a single rule set.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
report_corners final
