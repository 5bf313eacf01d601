set clock_period 941
set scan_enable free
source [file join [file dirname [info script]] jewelry_cfm.sdc]
