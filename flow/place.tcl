source flow/setup.tcl

read_db $build_dir/2_floorplan.odb
read_libraries ss
read_sdc constraints/${design}_build.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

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
