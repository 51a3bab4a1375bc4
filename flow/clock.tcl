# Samoa-RCE clock tree

set block [ord::get_db_block]

# Take the macros' clock pins off the net before the tree is built, because the tree builder would give them a macro tree of their own and clock them far from the flops
set ::samoa_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::samoa_macro_clocks [list $pin [$pin getNet]]
  $pin disconnect
}
utl::info FLW 940 "Took [llength $::samoa_macro_clocks] macro clock pins off the tree"
