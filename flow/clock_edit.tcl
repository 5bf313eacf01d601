# the buffer that drives a clock net, or NULL for a gate, a port or a flop
proc buffer_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return NULL }
  return [$driver getInst]
}

# A buffer of the given master goes ahead of a leaf buffer, at its place, so
# that the leaf buffer still drives its flops and keeps their slew.
proc delay_leaf {block leaf master name net_name} {
  set input [$leaf findITerm A]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set delay_net [odb::dbNet_create $block $net_name]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect [$input getNet]
  [$delay findITerm Y] connect $delay_net
  $input disconnect
  $input connect $delay_net
  $delay setLocation {*}[$leaf getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}
