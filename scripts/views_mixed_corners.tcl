# Plants a fault for the view check: the fast-corner Liberty view written in
# one session with the slow and the fast corner loaded, as a stock abstract
# step does. OpenSTA then gives the fast view the slow corner's delays, which
# would hide hold misses in the parent. flow/views.tcl loads one corner a
# session.
source flow/setup.tcl
source flow/corners.tcl

read_db $::env(FAULT_DB)
read_corners {ss ff}
read_spef $::env(FAULT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FAULT_SDC)
write_timing_model -scene ff -library_name ${design}_ff $::env(FAULT_LIB)
