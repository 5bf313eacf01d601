read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# write_verilog names a net by its own name, so a net that carries a port's
# name without being that port's net is merged with the port in the netlist
set clashes {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    lappend clashes "[$bterm getName] ([llength [$net getITerms]] pins)"
  }
}
if {[llength $clashes]} {
  puts "FAIL netlist/names nets named after ports they are not on: [join $clashes {, }]"
} else {
  puts "pass netlist/names no net carries another port's name"
}

write_verilog $::env(NETLIST_OUT)
