# Functional mode. The period in ps comes from the caller's func_period, so
# that one layout is timed at each speed grade: the flow's settings give the
# grade that it closes at (888 ps), and each sign-off configuration and
# hand-off view gives its own (888 ps for 1.125 GHz, 941 ps for 1.0625 GHz).
if {![info exists func_period]} {
  error "jewelry_cfm_func.sdc: func_period (ps) is not set"
}
set clock_period $func_period
set scan_enable 0
source [file join [file dirname [info script]] jewelry_cfm.sdc]
