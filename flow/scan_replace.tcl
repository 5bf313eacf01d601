# every flop becomes its scan twin, shift enable on scan_en, scan input left
# open until the chains are stitched after placement
set scan_enable_net [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> function flavor]} continue
  if {![dict exists $scan_flop_map $function]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $function]} {
      error "flop $master of [$inst getName] has no scan twin"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $function]_$flavor]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr replaced
}
puts "scan_replace: $replaced flops replaced"
