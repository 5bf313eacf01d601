source flow/setup.tcl

read_db $build_dir/2_floorplan.odb
read_libraries ss
read_sdc constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

# one tie cell near each group of constant pins, since a single tie across
# the die breaks the slew limit
foreach tie_pin $tie_cells {
  set tie_cell [lindex [split $tie_pin /] 0]
  set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $tie_library/$tie_pin
}

# Port buffers and electrical repair are made with scan_en freed, so that
# its tree is buffered and the scan outputs, constant while it is held at
# 0, get their port buffers too.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair at the slow corner, mainly the reset crossing to the north pins
repair_timing -setup

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/report.tcl
write_stage 3_place
