# Samoa-RCE clock trunk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The macro row: its lower and upper edges and its macros' spans in x, west to east. No clock wire crosses a macro, so a
# net from a buffer in one of the row's channels to a gate in another runs down the first channel, along the row's
# lower edge and up the other (runs/clock_tree.rst).
set ::row_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::row_macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set ::row_macros [lsort -integer -index 0 $::row_macros]
set ::row_low [tcl::mathfunc::min {*}[lmap macro $::row_macros {lindex $macro 2}]]
set ::row_high [tcl::mathfunc::max {*}[lmap macro $::row_macros {lindex $macro 3}]]

# The place of a point in dbu: 0 below the row, 1 west of its first macro, 2 + N in the channel after macro N, and
# 1 + the macro count east of its last macro, so that places in the row count from west to east
proc place_of {x y} {
  if {$y < $::row_low || $y > $::row_high} {
    return 0
  }
  set index 1
  foreach macro $::row_macros {
    if {$x < [lindex $macro 0]} {
      return $index
    }
    incr index
  }
  return $index
}
proc places_of {sinks} {
  return [lsort -integer -unique [lmap entry $sinks {place_of [lindex $entry 1] [lindex $entry 2]}]]
}

# Find the tree's root: follow the port's net through the single-load repeaters that placement left
set port [$block findBTerm clk]
set net [$port getNet]
set repeaters {}
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} break
  lappend repeaters $inst
  set net [[$inst findITerm Y] getNet]
}
set root_net $net
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend root_loads [list $iterm $x $y]
  }
}
if {[llength $root_loads] < 2} {
  utl::error FLW 960 "The clock root net [$root_net getName] has [llength $root_loads] loads, not the leaf gates of the core"
}

# Take the repeaters off, and keep the port's net for the trunk
foreach inst $repeaters {
  foreach iterm [$inst getITerms] {
    set inner [$iterm getNet]
    $iterm disconnect
    if {$inner ne "NULL" && $inner ne [$port getNet] && ![llength [$inner getITerms]] && ![llength [$inner getBTerms]]} {
      odb::dbNet_destroy $inner
    }
  }
  odb::dbInst_destroy $inst
}
set trunk_net [$port getNet]

# Split the leaf gates into a west and an east half at the middle of their extent, the two taps.
# Halves of equal area get trees of the same wire lengths, where halves of equal count left the sparser east half 60 ps late.
set xs [lmap entry $root_loads {lindex $entry 1}]
set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set halves [list {} {}]
foreach entry $root_loads {
  lset halves [expr {[lindex $entry 1] < $middle ? 0 : 1}] end+1 $entry
}
set centres {}
foreach group $halves {
  set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]) / $dbu}]
  lappend centres [list $x $y]
}

# Place a strong buffer and drive a new net from it
set ::trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set ::trunk_nets {}
proc trunk_buffer {source name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_nets $output
  return $output
}

# Lay repeaters at the trunk pitch along a path north, then east, and return the net that arrives at the far point.
# The pitch of 140 um is the optimum of a BUFx16f at SS on M6 and M7 and costs 0.5% over M5's optimum of 120 um, derived
# in the specification's clocking section.
set ::trunk_pitch 140.0
proc trunk_leg {source prefix from to} {
  lassign $from x y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set segments [expr {max(1, int(ceil($length / $::trunk_pitch)))}]
  set step [expr {$length / $segments}]
  set rise [expr {abs($to_y - $y)}]
  for {set number 1} {$number < $segments} {incr number} {
    set travelled [expr {$number * $step}]
    if {$travelled <= $rise} {
      set point_x $x
      set point_y [expr {$y + ($to_y > $y ? $travelled : -$travelled)}]
    } else {
      set point_x [expr {$x + ($to_x > $x ? 1 : -1) * ($travelled - $rise)}]
      set point_y $to_y
    }
    set source [trunk_buffer $source "${prefix}_$number" $point_x $point_y]
  }
  return $source
}

# Run the trunk from the pin to the branch point midway between the taps, where one buffer for each leg drives its leg in parallel.
# Each leg's net ends at its tap, where the tree builder puts the root of that half's tree.
lassign [lindex [$port getBPins] 0] pin
set pin_box [$pin getBBox]
set pin_x [expr {double([$pin_box xMax]) / $dbu}]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
lassign $centres west east
set branch [list [expr {([lindex $west 0] + [lindex $east 0]) / 2}] [expr {([lindex $west 1] + [lindex $east 1]) / 2}]]

# Buffer the port beside the pin, since the constraints drive every input from an RVT BUFx4, which took 55 ps over the
# first 112 um of trunk
set pin_net [trunk_buffer $trunk_net clk_trunk_0 $pin_x $pin_y]
set branch_net [trunk_leg $pin_net clk_trunk [list $pin_x $pin_y] $branch]
set tap_nets {}
foreach side {west east} centre [list $west $east] {
  set leg_net [trunk_buffer $branch_net clk_leg_$side {*}$branch]
  lappend tap_nets [trunk_leg $leg_net clk_leg_$side $branch $centre]
}

# Build each half's tree below its tap from levels of four: each level halves its leaf gates across the longer side and
# halves each half again, at the middle of the extent on the upper levels, so that sibling branches have mirrored lengths,
# and at the median on the last, so that its groups hold the same number of gates. Each group of the last level is cut
# further, at the median, into parts of about fourteen leaf gates and at most 30 um of half perimeter, each with a leaf
# buffer. Levels of two cost a buffer's delay for every halving on wires far shorter than the buffer's best pitch, so
# levels of four take two buffers out of each path. Every path holds the same number of buffers, and no delay buffer is added.
proc tree_node {source sinks levels prefix {fans ""}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $sinks {lindex $entry 1}]] / double([llength $sinks]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $sinks {lindex $entry 2}]] / double([llength $sinks]) / $dbu}]
  # A buffer whose gates stand in more than one place, at a centroid in the row, stands 1 um below the row's lower
  # edge: from there each channel's gates are one climb away, where from a channel the far gates were a descent, a
  # run along the edge and a climb
  if {$y * $dbu >= $::row_low && [llength [places_of $sinks]] > 1} {
    set y [expr {double($::row_low) / $dbu - 1.0}]
    incr ::mouth_buffers
  }
  set net [trunk_buffer $source $prefix $x $y]
  set number 0
  if {$levels < 0} {
    foreach entry $sinks {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  if {$levels == 0} {
    # Cut the group between places before cutting it by count, so that every leaf buffer drives gates of one place
    set groups [split_places $sinks]
    if {[llength $groups] > 1} {
      incr ::place_cuts
    }
    foreach group $groups {
      set parts [expr {min([llength $group], max(1, int(round([llength $group] / double($::leaf_gates_per_buffer))), int(ceil([half_perimeter $group] / $::leaf_span))))}]
      foreach part [split_parts $group $parts] {
        tree_node $net $part -1 ${prefix}_$number
        incr number
      }
    }
    return
  }
  set by_count [expr {$levels == 1}]
  foreach half [split_sinks $sinks $by_count] {
    foreach quarter [split_sinks $half $by_count] {
      set child_source $net
      if {$fans ne ""} {
        set child_source [trunk_buffer $net ${fans}_$number $x $y]
      }
      tree_node $child_source $quarter [expr {$levels - 1}] ${prefix}_$number
      incr number
    }
  }
}

# Cut a group between places: at the row's lower edge when it holds gates both below the row and in it, and otherwise
# between two places of the row at the boundary nearest the middle by count, until each part holds one place
proc split_places {sinks} {
  set places [places_of $sinks]
  if {[llength $places] < 2} {
    return [list $sinks]
  }
  if {[lindex $places 0] == 0} {
    set low {}
    set high {}
    foreach entry $sinks {
      if {[place_of [lindex $entry 1] [lindex $entry 2]] == 0} { lappend low $entry } else { lappend high $entry }
    }
  } else {
    set sorted [lsort -integer -index 1 $sinks]
    set count [llength $sorted]
    set best -1
    for {set index 1} {$index < $count} {incr index} {
      set before [lindex $sorted [expr {$index - 1}]]
      set after [lindex $sorted $index]
      if {[place_of [lindex $before 1] [lindex $before 2]] != [place_of [lindex $after 1] [lindex $after 2]]} {
        if {$best < 0 || abs(2 * $index - $count) < abs(2 * $best - $count)} {
          set best $index
        }
      }
    }
    set low [lrange $sorted 0 [expr {$best - 1}]]
    set high [lrange $sorted $best end]
  }
  return [concat [split_places $low] [split_places $high]]
}

# Half-perimeter of a group's bounding box, in um
proc half_perimeter {sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap entry $sinks {lindex $entry 1}]
  set ys [lmap entry $sinks {lindex $entry 2}]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Move a cut by count to the widest gap between neighbouring gates within 15% of the count around it, when that gap
# is at least 5 um. The median alone fell inside the channels of the macro row, and the nets of both halves then
# crossed a macro pair (runs/clock_tree.rst).
set ::gap_least 5.0
proc count_cut {sorted index cut} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $sorted]
  set window [expr {max(1, int(round(0.15 * $count)))}]
  set best $cut
  set widest 0
  for {set position [expr {max(1, $cut - $window)}]} {$position <= min($count - 1, $cut + $window)} {incr position} {
    set gap [expr {[lindex $sorted $position $index] - [lindex $sorted [expr {$position - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set best $position
    }
  }
  return [expr {$widest >= $::gap_least * $dbu ? $best : $cut}]
}

# Cut a group into a number of parts of equal count, halving across the longer side
proc split_parts {sinks parts} {
  if {$parts <= 1 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap entry $sinks {lindex $entry 1}]
  set ys [lmap entry $sinks {lindex $entry 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set low_parts [expr {$parts / 2}]
  set cut [count_cut $sorted $index [expr {int(round([llength $sorted] * double($low_parts) / $parts))}]]
  return [concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] [split_parts [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

proc split_sinks {sinks {by_count 0}} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap entry $sinks {lindex $entry 1}]
  set ys [lmap entry $sinks {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  if {$by_count} {
    set sorted [lsort -integer -index $index $sinks]
    set half [count_cut $sorted $index [expr {[llength $sorted] / 2}]]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  set values [lmap entry $sinks {lindex $entry $index}]
  set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  set low {}
  set high {}
  foreach entry $sinks {
    if {[lindex $entry $index] < $middle} { lappend low $entry } else { lappend high $entry }
  }
  if {![llength $low] || ![llength $high]} {
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  return [list $low $high]
}

# Give both halves as many levels of four as the larger needs to end in groups of about four leaf buffers
set ::leaf_gates_per_buffer 14
set ::leaf_span 30.0
set largest [tcl::mathfunc::max {*}[lmap group $halves {llength $group}]]
set tree_levels [expr {max(0, int(round(log(double($largest) / (4 * $::leaf_gates_per_buffer)) / log(4.0))))}]
# Drive each child of a tap through a buffer of its own beside the tap, as the legs at the branch point. One tap buffer
# drove its four children and the macro taps over about 270 um of wire, and the child 77 um away in the macro row saw
# 165 ps of slew and 55 ps of wire delay in the predictor's extraction (runs/clock_tree.rst).
set ::mouth_buffers 0
set ::place_cuts 0
foreach group $halves net $tap_nets side {west east} {
  tree_node $net $group $tree_levels clk_tap_$side clk_leg_${side}_fan
}
utl::info FLW 962 [format "Clock tree: %d buffers at the macro row's lower edge, %d leaf groups cut between places" $::mouth_buffers $::place_cuts]
if {$root_net ne $trunk_net && ![llength [$root_net getITerms]] && ![llength [$root_net getBTerms]]} {
  odb::dbNet_destroy $root_net
}
utl::info FLW 961 [format "Clock trunk from the pin at (%.1f, %.1f) to the branch at (%.1f, %.1f), taps at (%.1f, %.1f) and (%.1f, %.1f) with %d and %d leaf gates, %d levels of four below each tap and a level of leaf buffers, %d clock buffers in all, in place of %d repeaters" \
  $pin_x $pin_y {*}$branch {*}$west {*}$east [llength [lindex $halves 0]] [llength [lindex $halves 1]] $tree_levels [llength $::trunk_nets] [llength $repeaters]]

# Give every net of the trunk and the tree above the leaf gates double spacing from M4 up, against coupling. The width stays the
# layers' own: M4 and M5 allow only 0.024, 0.12 um and wider steps (their width tables), and the doubled 0.048 um wires of the earlier
# rule left 342 rect-only violations on the tree's nets at M4 to M6 that detailed routing could not repair (runs/detailed_routing.rst)
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *1}
foreach trunk $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$trunk getName]
}
