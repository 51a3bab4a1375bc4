# Samoa-RCE engineering change: regroup a clock tree node's leaf buffers by the macro row's channels
#
# On the routed database of commit 25e2049, the subtree below clk_tap_east_2 arrived up to 102 ps after the
# mean register at SS (runs/seventh_full_run.rst). Its level-3 buffers clk_tap_east_2_2 and clk_tap_east_2_3
# stand in one channel of the macro row and each drives a leaf buffer in the next channel, and their parent
# stands in that next channel: no clock wire crosses a macro, so each of those nets runs down one channel,
# along the row's lower edge and up the other, twice on the latest path.
#
# For each parent named in the list below, this stage regroups the leaf buffers of the parent's children
# whose leaf buffers stand in more than one place within the row (a channel, or the row's west or east end;
# a leaf buffer below the row costs only the climb into a channel's mouth), so that each of those children drives the leaf buffers of one place and stands at their centroid.
# A child that then stands in a channel other than its parent's is driven from the parent's own source when
# that source stands below the row, so that its wire runs up its own channel only. Children whose leaf
# buffers share one place stay as they are. The moved buffers are legalised with every other cell locked,
# the nets whose pins changed lose their wires, and the incremental global route routes them again with every
# other route kept; flow/eco_route.sh then routes them in detail. No cell is added or removed.
#
# Inputs (environment): ECO_IN, ECO_OUT, ECO_REPORTS, FLOW_HOME. The parents are named here, not in the
# environment, so that the flow stage's key, which hashes this file, changes with them.
# Writes ECO_OUT and ECO_REPORTS/eco_clock.txt.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
file mkdir $::env(ECO_REPORTS)
set report [open $::env(ECO_REPORTS)/eco_clock.txt w]
proc note {text} {
  global report
  puts "eco_clock: $text"
  puts $report $text
  flush $report
}
# The tree buffers whose subtrees the clock profile of the routed database of commit 25e2049 put late
set parents {clk_tap_east_2}

read_db $::env(ECO_IN)
source $platform/fastroute.tcl
source flow/route_layers.tcl
global_route -start_incremental

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The macro row: its lower and upper edges and its macros' spans in x, west to east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
if {![llength $macros]} {
  error "eco_clock: the database holds no macro"
}
set macros [lsort -integer -index 0 $macros]
set row_low [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 2}]]
set row_high [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
note [format "macro row from y = %.1f to %.1f um, %d macros" [expr {double($row_low) / $dbu}] [expr {double($row_high) / $dbu}] [llength $macros]]

# The place of a point: below (or above) the row, the row's west or east end, channel N between macro N and N + 1
proc place_of {x y} {
  global macros row_low row_high
  if {$y < $row_low} { return below }
  if {$y > $row_high} { return above }
  if {$x < [lindex $macros 0 0]} { return west }
  if {$x > [lindex $macros end 1]} { return east }
  for {set index 0} {$index < [llength $macros] - 1} {incr index} {
    if {$x >= [lindex $macros $index 1] && $x <= [lindex $macros [expr {$index + 1}] 0]} {
      return channel_$index
    }
  }
  return macro
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc inst_place {inst} {
  return [place_of {*}[centre $inst]]
}
proc output_net {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "eco_clock: [$inst getName] drives no net"
  }
  return $net
}
# The buffers and inverters that a net drives
proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend loads $inst
      }
    }
  }
  return $loads
}
proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

set touched {}
set moved {}
proc touch {net} {
  global touched
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

foreach parent_name $parents {
  set parent [$block findInst $parent_name]
  if {$parent eq "NULL"} {
    error "eco_clock: no tree buffer $parent_name"
  }
  set parent_net [output_net $parent]
  set source_net [[$parent findITerm A] getNet]
  set source_driver [$source_net getFirstOutput]
  set source_place [expr {$source_driver eq "NULL" ? "none" : [inst_place [$source_driver getInst]]}]
  set parent_place [inst_place $parent]
  note "$parent_name in $parent_place, driven from [$source_net getName] in $source_place"

  # Children whose leaf buffers stand in more than one place, and those leaf buffers by place
  set mixed {}
  set groups [dict create]
  foreach child [buffer_loads $parent_net] {
    set leaves [buffer_loads [output_net $child]]
    set places [lsort -unique [lmap leaf $leaves {inst_place $leaf}]]
    note "  child [$child getName] in [inst_place $child]: [llength $leaves] leaf buffers in [join $places {, }]"
    # A leaf buffer below the row costs only the climb into a channel's mouth, so only places within the row count
    if {[llength [lsearch -all -inline -not -exact $places below]] < 2} continue
    lappend mixed $child
    foreach leaf $leaves {
      dict lappend groups [inst_place $leaf] $leaf
    }
  }
  if {![llength $mixed]} {
    error "eco_clock: no child of $parent_name drives leaf buffers in more than one place within the row"
  }
  if {[dict size $groups] > [llength $mixed]} {
    error "eco_clock: the [llength $mixed] mixed children of $parent_name cannot take [dict size $groups] places"
  }

  # Give the largest group first the nearest free child, and stand each child at its group's centroid
  set order [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
    [lmap place [dict keys $groups] {list $place [dict get $groups $place]}]]
  set free $mixed
  foreach entry $order {
    lassign $entry place leaves
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex [centre $leaf] 0}]] / [llength $leaves]}]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex [centre $leaf] 1}]] / [llength $leaves]}]
    set best ""
    set nearest 0
    foreach child $free {
      lassign [centre $child] child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $child
        set nearest $distance
      }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    set child_net [output_net $best]
    touch $child_net
    foreach leaf $leaves {
      set input [$leaf findITerm A]
      set old [$input getNet]
      if {$old ne $child_net} {
        touch $old
        $input disconnect
        $input connect $child_net
      }
    }
    # Place the child's centre at the centroid; legalisation puts it on the nearest free site
    set master [$best getMaster]
    $best setPlacementStatus PLACED
    $best setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $best setPlacementStatus PLACED
    lappend moved $best
    set input [$best findITerm A]
    if {$place ne $parent_place && [string match channel_* $place] && $source_place eq "below"} {
      touch [$input getNet]
      $input disconnect
      $input connect $source_net
      touch $source_net
    }
    note "  [$best getName] now drives [llength $leaves] leaf buffers in $place ([join [lmap leaf $leaves {$leaf getName}] {, }]) from [um $x], [um $y], fed from [[$input getNet] getName]"
  }
  # A mixed child left without a group would drive nothing
  foreach child $free {
    error "eco_clock: [$child getName] is left without leaf buffers"
  }

  # A parent in a channel whose children now include one below the row stands at that channel's mouth, 2 um below
  # the row, so that its source's wire and its wires to the children below the row stay out of the channel
  if {[string match channel_* $parent_place]} {
    set below 0
    foreach child [buffer_loads $parent_net] {
      if {[inst_place $child] eq "below"} {
        incr below
      }
    }
    if {$below} {
      lassign [centre $parent] x y
      set master [$parent getMaster]
      $parent setPlacementStatus PLACED
      $parent setLocation [expr {$x - [$master getWidth] / 2}] [expr {$row_low - 2 * $dbu - [$master getHeight]}]
      lappend moved $parent
      note "  $parent_name moves to the mouth of $parent_place at [um $x], since $below of its children stand below the row"
    }
  }
}

# Legalise the moved buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {($status eq "PLACED" || $status eq "FIRM") && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
# The tree's buffers stand FIRM, as the tree stage left them
foreach inst $moved {
  $inst setPlacementStatus FIRM
}
foreach inst $moved {
  lassign [centre $inst] x y
  note "  [$inst getName] legalised at [um $x], [um $y] in [inst_place $inst]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
}
check_placement -verbose

# The nets whose pins changed or moved lose their wires, and the incremental global route routes them again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets unwired: [llength $touched] ([join [lmap net $touched {$net getName}] {, }])"
global_route -end_incremental -allow_congestion -verbose
write_db $::env(ECO_OUT)
note "buffers moved: [llength $moved]"
close $report
