# Samoa-RCE scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN with the SDFH of its drive and flavour, scan enable on scan_en and scan input left open until stitching.
# The instance is recreated, because odb swaps masters only between cells with the same pins.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_replaced"
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 920 "Swapped $swapped flops for scan flops"

# Stop on any other register, since it would stay off the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    utl::error FLW 921 "[$inst getName] is a $master, which has no scan twin here"
  }
}
