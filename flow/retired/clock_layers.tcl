# Samoa-RCE clock nets at the top of the tree on M6 and M7

# Move the global routes of the long nets at the top of the tree (the port's net, the trunk, the legs, the taps' nets and
# the first level of four) from M4 and M5 to M6 and M7, whose resistance is 0.6 of theirs at no more capacitance. The
# router's clock layer range holds every net above the leaf gates, and with M6 and M7 alone the leaf buffers' 145 nets
# left overflow after two rounds of extra iterations, so these nets alone are moved by their guides before detailed routing.
# Each pin keeps its access on M1 to M3 with a stack of M4, M5 and M6 guides above it, and a port on M4 keeps its guide.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set upper [dict create M4 [$tech findLayer M6] M5 [$tech findLayer M7]]
set stack [list [list [$tech findLayer M4] [$tech findLayer M5]] [list [$tech findLayer M5] [$tech findLayer M6]] [list [$tech findLayer M6] [$tech findLayer M7]]]
set moved 0
set guides 0
foreach net [$block getNets] {
  if {![regexp {^clk$|^clk_(trunk|leg)_.*_net$|^clk_tap_(west|east)(_[0-9]+)?_net$} [$net getName]]} continue
  set stacked {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set via [[$guide getViaLayer] getName]
    set box [$guide getBox]
    if {[dict exists $upper $layer]} {
      set via_layer [expr {[dict exists $upper $via] ? [dict get $upper $via] : [dict get $upper $layer]}]
      odb::dbGuide_create $net [dict get $upper $layer] $via_layer $box 0
      incr guides
      if {[$guide isConnectedToTerm]} {
        odb::dbGuide_create $net [$tech findLayer M5] [$tech findLayer M6] $box 0
      } else {
        odb::dbGuide_destroy $guide
      }
    } elseif {$layer in {M1 M2 M3} && [list [$box xMin] [$box yMin]] ni $stacked} {
      lappend stacked [list [$box xMin] [$box yMin]]
      foreach pair $stack {
        odb::dbGuide_create $net {*}$pair $box 0
      }
    }
  }
  incr moved
}
utl::info FLW 975 "Moved the global routes of $moved clock nets at the top of the tree to M6 and M7 ($guides guides)"
