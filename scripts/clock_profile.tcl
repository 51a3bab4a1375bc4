# Clock arrival profile

proc stop {message} {
  puts "clock_profile: cannot run: $message"
  exit 1
}

# Check the inputs
foreach name {PROFILE_DB PROFILE_SPEF PROFILE_CORNER PROFILE_LIBS PROFILE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(PROFILE_CORNER)
foreach file [list $::env(PROFILE_DB) $::env(PROFILE_SPEF) $::env(PROFILE_SDC) {*}$::env(PROFILE_LIBS)] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}

# Read the corner's libraries alone, then the database, the constraints and the extracted parasitics
puts "clock_profile: reading [llength $::env(PROFILE_LIBS)] libraries at $corner"
foreach lib $::env(PROFILE_LIBS) {
  read_liberty $lib
}
puts "clock_profile: reading $::env(PROFILE_DB)"
read_db $::env(PROFILE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROFILE_SDC)
set_propagated_clock [all_clocks]
puts "clock_profile: reading $::env(PROFILE_SPEF)"
read_spef $::env(PROFILE_SPEF)

# Take nominal arrivals, as the clock check does
unset_timing_derate
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace clk from its port through buffers and gates down to the registers.
# Every pin records the pin above it, so that a register's path can be read back to the port.
puts "clock_profile: tracing clk"
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "no clock port clk"
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set parent [dict create clk ""]
set node [dict create clk [get_ports clk]]
set registers {}
set drivers {}
set queue [list [list [get_nets [[$port getNet] getName]] clk]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net driver
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    set cell [get_cells -of_objects $load]
    dict set parent $name $driver
    dict set node $name $load
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    if {[dict exists $clock_pins $name]} {
      lappend registers $name
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} continue
    set output [lindex $outputs 0]
    set output_net [get_nets -quiet -of_objects $output]
    if {$output_net in {"" NULL}} continue
    set output_name [get_full_name $output]
    dict set parent $output_name $name
    dict set node $output_name $output
    lappend drivers $output_name
    lappend queue [list $output_net $output_name]
  }
}
if {![llength $registers]} {
  stop "clk reaches no registers"
}

# List the macros' outlines, which the tree's wires in the macro row must pass
set macro_floor ""
puts "clock_profile: macros, outline in um"
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  puts [format "  %-48s x %6.1f to %6.1f  y %6.1f to %6.1f" [$instance getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {$macro_floor eq "" || [$box yMin] < $macro_floor} {
    set macro_floor [$box yMin]
  }
}

# Read every register's arrival and sort them
proc arrival {name} {
  set value [get_property [dict get $::node $name] arrival_max_rise]
  if {$value eq "" || abs($value) > 1e9} {
    return ""
  }
  return $value
}
set arrivals {}
set untimed 0
foreach name $registers {
  set value [arrival $name]
  if {$value eq ""} {
    incr untimed
    continue
  }
  lappend arrivals [list $name $value]
}
if {![llength $arrivals]} {
  stop "no register on clk has an arrival"
}
set arrivals [lsort -real -index 1 $arrivals]
set count [llength $arrivals]
set values [lmap entry $arrivals {lindex $entry 1}]
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
puts "clock_profile: clk reaches $count timed registers at $corner, $untimed untimed"

# Report the histogram
proc point {fraction} {
  set index [expr {max(0, int(ceil($fraction * $::count)) - 1)}]
  return [lindex $::values $index]
}
set bin 5.0
set first [expr {floor([lindex $values 0] / $bin) * $bin}]
set bins [dict create]
foreach value $values {
  dict incr bins [expr {int(floor(($value - $first) / $bin))}]
}
set widest [tcl::mathfunc::max {*}[dict values $bins]]
puts "clock_profile: arrivals on clk at $corner, nominal, $bin ps bins"
puts [format "  %-17s %7s  %s" "bin, ps" registers ""]
set last [expr {int(floor(([lindex $values end] - $first) / $bin))}]
for {set index 0} {$index <= $last} {incr index} {
  set number [expr {[dict exists $bins $index] ? [dict get $bins $index] : 0}]
  set low [expr {$first + $index * $bin}]
  puts [format "  %6.1f to %6.1f %7d  %s" $low [expr {$low + $bin}] $number [string repeat "#" [expr {int(round(50.0 * $number / $widest))}]]]
}
puts [format "  %-24s %d" count $count]
puts [format "  %-24s %.1f ps" mean $mean]
foreach {label fraction} {earliest 0.0 "1% point" 0.01 "50% point" 0.5 "99% point" 0.99 latest 1.0} {
  puts [format "  %-24s %.1f ps" $label [point $fraction]]
}

# Read a path from the port down to a pin, as a list of pin names
proc path_to {name} {
  set path {}
  while {$name ne ""} {
    set path [linsert $path 0 $name]
    set name [dict get $::parent $name]
  }
  return $path
}

# Measure a net's routed wire in um, in all and on the layers below M4, where the flow does not route clock nets globally.
# One decoder serves every net and is never deleted, because deleting it corrupted the heap in this OpenROAD build.
set ::decoder [odb::dbWireDecoder]
set ::clock_level [[[ord::get_db_tech] findLayer M4] getRoutingLevel]
proc wire_lengths {net} {
  set wire [$net getWire]
  if {$wire in {"" NULL}} {
    return {0.0 0.0}
  }
  $::decoder begin $wire
  set length 0
  set low 0
  set previous ""
  set level 0
  while {[set code [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
      set level [[$::decoder getLayer] getRoutingLevel]
    } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set level [[$::decoder getLayer] getRoutingLevel]
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$::decoder getPoint]
      if {$previous ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        incr length $step
        if {$level < $::clock_level} {
          incr low $step
        }
      }
      set previous $point
    }
  }
  return [list [expr {double($length) / $::dbu}] [expr {double($low) / $::dbu}]]
}

# Describe the net that a driver pin drives: fanout, load in fF, half perimeter, routed length and length below M4 in um,
# and the loads that are neither tree cells, leaf gates nor registers (macro taps, delay, hold and repair buffers)
set net_facts [dict create]
proc net_facts {driver} {
  if {[dict exists $::net_facts $driver]} {
    return [dict get $::net_facts $driver]
  }
  set net [get_nets -of_objects [dict get $::node $driver]]
  set db_net [sta::sta_to_db_net $net]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set box [$db_net getTermBBox]
  set half_perimeter [expr {double([$box dx] + [$box dy]) / $::dbu}]
  set extra {}
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    set instance [get_full_name $cell]
    if {![regexp {^clk_(trunk|leg|tap)_} $instance] && ![string match ICG* [get_property $cell ref_name]] && ![dict exists $::clock_pins [get_full_name $load]]} {
      lappend extra $instance
    }
  }
  set facts [list [llength $loads] [expr {[$net capacitance $::scene max] * 1e15}] $half_perimeter {*}[wire_lengths $db_net] $extra]
  dict set ::net_facts $driver $facts
  return $facts
}

# Split a register's path into cells: instance, master, kind, input pin, output pin and the cell itself.
# Kinds come from the names that flow/clock_trunk.tcl gives: trunk, leg and tap buffers, leaf gates by master.
proc path_cells {register} {
  set path [path_to $register]
  set cells {}
  foreach {input output} [lrange $path 1 end-1] {
    set cell [get_cells -of_objects [dict get $::node $output]]
    set instance [get_full_name $cell]
    set master [get_property $cell ref_name]
    set kind other
    if {[string match ICG* $master]} {
      set kind gate
    } else {
      regexp {^clk_(trunk|leg|tap)_} $instance -> kind
    }
    lappend cells [list $instance $master $kind $input $output $cell]
  }
  return $cells
}

# Find a register's leaf gate and leaf buffer: the last gate on the path and the cell that drives it
proc leaf_cells {cells} {
  set gate ""
  set buffer ""
  for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $cells $index 2] eq "gate"} {
      set gate [lindex $cells $index]
      if {$index > 0} {
        set buffer [lindex $cells [expr {$index - 1}]]
      }
      break
    }
  }
  return [list $gate $buffer]
}

# Split a register's arrival into the parts of the budget, as a list of part and ps.
# The trunk part ends at the input of the first leg buffer, the leg at the input of the tap buffer; below the tap every
# cell down to the leaf buffer is one H-tree level, with its buffer and its wire apart.
proc budget {register} {
  set cells [path_cells $register]
  lassign [leaf_cells $cells] gate buffer
  set parts {}
  set branch ""
  set tap ""
  foreach cell $cells {
    lassign $cell instance master kind input output
    if {$kind eq "leg" && $branch eq ""} {
      set branch [arrival $input]
    }
    if {$kind eq "tap" && $tap eq ""} {
      set tap [arrival $input]
    }
  }
  if {$branch eq "" || $tap eq ""} {
    return {}
  }
  lappend parts "port driver and trunk" $branch "leg" [expr {$tap - $branch}]
  set level 0
  set started 0
  foreach cell $cells next [lrange $cells 1 end] {
    lassign $cell instance master kind input output
    if {$kind eq "tap"} {
      set started 1
    }
    if {!$started} continue
    set cell_delay [expr {[arrival $output] - [arrival $input]}]
    set wire_end [expr {$next eq "" ? $register : [lindex $next 3]}]
    set wire_delay [expr {[arrival $wire_end] - [arrival $output]}]
    if {$cell eq $gate} {
      lappend parts "leaf gate" $cell_delay "leaf wire" $wire_delay
    } elseif {$cell eq $buffer} {
      lappend parts "leaf buffer" $cell_delay "leaf buffer wire" $wire_delay
    } elseif {$kind eq "tap"} {
      incr level
      lappend parts "H-tree level $level buffer" $cell_delay "H-tree level $level wire" $wire_delay
    } else {
      lappend parts "other $instance" $cell_delay "other $instance wire" $wire_delay
    }
  }
  lappend parts total [arrival $register]
  return $parts
}

# Give a cell's location in um
proc position {cell} {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc location {cell} {
  return [format "(%.1f, %.1f)" {*}[position $cell]]
}

# Tell whether a cell stands at the height of the macro row, at or above the macros' lowest edge
proc in_macro_row {cell} {
  if {$::macro_floor eq ""} {
    return 0
  }
  return [expr {[lindex [position $cell] 1] * $::dbu >= $::macro_floor}]
}

# Report the latest 1%: each register's leaf gate and leaf buffer
set tail_count [expr {max(1, int(ceil(0.01 * $count)))}]
set tail [lrange $arrivals end-[expr {$tail_count - 1}] end]
set tail [lreverse $tail]
puts "clock_profile: latest 1% at $corner, $tail_count registers, leaf gate and leaf buffer"
puts [format "  %-44s %7s  %-44s %-20s %6s %4s %6s %7s  %-32s %4s %6s %7s" register arrival "leaf gate" master "fF" fan "hpwl" "slew" "leaf buffer" fan "fF" "arrival"]
set tail_buffers {}
foreach entry $tail {
  lassign $entry register value
  lassign [leaf_cells [path_cells $register]] gate buffer
  lassign $gate gate_name gate_master kind gate_input gate_output
  lassign [net_facts $gate_output] gate_fanout gate_load gate_span
  lassign $buffer buffer_name buffer_master kind buffer_input buffer_output
  lassign [net_facts $buffer_output] buffer_fanout buffer_load
  if {$buffer_output ni $tail_buffers} {
    lappend tail_buffers $buffer_output
  }
  puts [format "  %-44s %7.1f  %-44s %-20s %6.1f %4d %6.1f %7.1f  %-32s %4d %6.1f %7.1f" $register $value $gate_name [string map {_ASAP7_75t ""} $gate_master] \
    $gate_load $gate_fanout $gate_span [get_property [dict get $node $register] slew_max_rise] $buffer_name $buffer_fanout $buffer_load [arrival $buffer_output]]
}

# Report the path above each of their leaf buffers, level by level, with the net that each cell drives
puts "clock_profile: paths above the [llength $tail_buffers] leaf buffers of the latest 1%, arrivals at each cell's input and output"
puts [format "  %-34s %-16s %-14s %7s %7s %6s %4s %6s %7s %7s %6s  %s" cell master location "in" "out" "slew" fan "fF" "hpwl" "routed" "<M4" "other loads"]
foreach buffer_output $tail_buffers {
  set path [path_to $buffer_output]
  puts "  leaf buffer [get_full_name [get_cells -of_objects [dict get $node $buffer_output]]], [expr {[llength $path] / 2}] cells from the port"
  foreach {input output} [lrange $path 1 end] {
    set cell [get_cells -of_objects [dict get $node $output]]
    set instance [get_full_name $cell]
    lassign [net_facts $output] fanout load span length low extra
    puts [format "    %-32s %-16s %-14s %7.1f %7.1f %6.1f %4d %6.1f %7.1f %7.1f %6.1f  %s" $instance [string map {_ASAP7_75t ""} [get_property $cell ref_name]] \
      [location $cell] [arrival $input] [arrival $output] [get_property [dict get $node $output] slew_max_rise] $fanout $load $span $length $low $extra]
  }
}

# Compare the latest 1% with as many registers around the mean
set middle_index 0
foreach value $values {
  if {$value >= $mean} break
  incr middle_index
}
set middle_start [expr {max(0, min($count - $tail_count, $middle_index - $tail_count / 2))}]
set middle [lrange $arrivals $middle_start [expr {$middle_start + $tail_count - 1}]]
proc group_figures {group} {
  set sums [dict create]
  set order {}
  set gates {}
  set buffers {}
  set sides [dict create]
  foreach entry $group {
    set register [lindex $entry 0]
    set cells [path_cells $register]
    lassign [leaf_cells $cells] gate buffer
    set gate_facts [net_facts [lindex $gate 4]]
    set buffer_facts [net_facts [lindex $buffer 4]]
    if {[lindex $gate 0] ni $gates} {
      lappend gates [lindex $gate 0]
    }
    if {[lindex $buffer 0] ni $buffers} {
      lappend buffers [lindex $buffer 0]
    }
    foreach cell $cells {
      if {[lindex $cell 2] eq "tap" && [regexp {^clk_tap_([a-z]+)$} [lindex $cell 0] -> side]} {
        dict incr sides $side
      }
    }
    set figures [concat [budget $register] \
      [list "leaf gate fanout" [lindex $gate_facts 0] "leaf gate load, fF" [lindex $gate_facts 1] "leaf gate net, hpwl um" [lindex $gate_facts 2] \
        "leaf gate net, routed um" [lindex $gate_facts 3] "leaf gate net, below M4 um" [lindex $gate_facts 4] \
        "leaf buffer fanout" [lindex $buffer_facts 0] "leaf buffer load, fF" [lindex $buffer_facts 1] \
        "leaf buffer net, hpwl um" [lindex $buffer_facts 2] "leaf buffer net, routed um" [lindex $buffer_facts 3] \
        "slew at the leaf gate, ps" [get_property [dict get $::node [lindex $gate 3]] slew_max_rise] \
        "slew at the register, ps" [get_property [dict get $::node $register] slew_max_rise] \
        "registers in the macro row, count" [in_macro_row [get_cells -of_objects [dict get $::node $register]]]]]

    # Add each tap buffer's distance to the cell that it drives on this path, and its net's wire below M4
    set level 0
    foreach cell $cells next [lrange $cells 1 end] {
      if {[lindex $cell 2] ne "tap" || $next eq ""} continue
      lassign [position [lindex $cell 5]] x y
      lassign [position [lindex $next 5]] next_x next_y
      set label [expr {$cell eq $buffer ? "leaf buffer" : "H-tree level [incr level]"}]
      lappend figures "$label, um to the next cell" [expr {abs($next_x - $x) + abs($next_y - $y)}] \
        "$label net, below M4 um" [lindex [net_facts [lindex $cell 4]] 4]
    }
    foreach {label value} $figures {
      if {![dict exists $sums $label]} {
        lappend order $label
        dict set sums $label [list 0.0 0]
      }
      lassign [dict get $sums $label] sum number
      dict set sums $label [list [expr {$sum + $value}] [incr number]]
    }
  }
  set result [list order $order means {} gates [llength $gates] buffers [llength $buffers] sides $sides]
  foreach label $order {
    lassign [dict get $sums $label] sum number
    dict set result means $label [list [expr {$label eq "registers in the macro row, count" ? $sum : $sum / $number}] $number]
  }
  return $result
}
set tail_figures [group_figures $tail]
set middle_figures [group_figures $middle]
puts "clock_profile: latest 1% against the $tail_count registers around the mean ([format %.1f [lindex $middle 0 1]] to [format %.1f [lindex $middle end 1]] ps), means over each group"
puts [format "  %-38s %10s %10s %10s" figure "latest 1%" "mean 1%" difference]
set labels [dict get $tail_figures order]
foreach label [dict get $middle_figures order] {
  if {$label ni $labels} {
    lappend labels $label
  }
}
foreach label $labels {
  set row {}
  foreach figures [list $tail_figures $middle_figures] {
    if {[dict exists $figures means $label]} {
      lassign [dict get $figures means $label] value number
      lappend row [format "%.1f" $value] $number
    } else {
      lappend row - 0
    }
  }
  lassign $row tail_value tail_number middle_value middle_number
  set difference [expr {$tail_value ne "-" && $middle_value ne "-" ? [format "%+.1f" [expr {$tail_value - $middle_value}]] : "-"}]
  set note [expr {$tail_number != $tail_count || $middle_number != $tail_count ? "  on $tail_number and $middle_number registers" : ""}]
  puts [format "  %-38s %10s %10s %10s%s" $label $tail_value $middle_value $difference $note]
}
foreach {label key} {"leaf gates" gates "leaf buffers" buffers "registers by tap" sides} {
  puts [format "  %-38s %10s %10s" $label [dict get $tail_figures $key] [dict get $middle_figures $key]]
}

# Report each level of the tree below the taps: its buffers' delay and the nets that they drive.
# The wire figure is the delay from a driver to its latest load, and a leaf buffer is a tap buffer that drives leaf gates.
puts "clock_profile: levels below the taps at $corner, mean and largest over each level's nets"
set levels [dict create]
foreach driver $drivers {
  set cell [get_cells -of_objects [dict get $node $driver]]
  set instance [get_full_name $cell]
  if {[string match ICG* [get_property $cell ref_name]]} {
    set level "leaf gates"
  } elseif {[regexp {^clk_tap_[a-z]+((_[0-9]+)*)$} $instance -> suffix]} {
    set level "level [expr {1 + [regexp -all {_[0-9]+} $suffix]}]"
    set first_load [lindex [get_pins -of_objects [get_nets -of_objects [dict get $node $driver]] -filter "direction == input"] 0]
    if {[string match ICG* [get_property [get_cells -of_objects $first_load] ref_name]]} {
      set level "leaf buffers"
    }
  } else {
    continue
  }
  lassign [net_facts $driver] fanout load span length low
  set start [arrival $driver]
  set latest $start
  foreach pin [get_pins -of_objects [get_nets -of_objects [dict get $node $driver]] -filter "direction == input"] {
    set value [arrival [get_full_name $pin]]
    if {$value ne "" && $value > $latest} {
      set latest $value
    }
  }
  dict lappend levels $level [list [expr {$start - [arrival [dict get $parent $driver]]}] [expr {$latest - $start}] $fanout $load $span $length $low]
}
puts [format "  %-13s %5s  %-11s %-11s %-9s %-11s %-13s %-13s %-11s" level nets "buffer, ps" "wire, ps" fanout fF "hpwl, um" "routed, um" "<M4, um"]
set order [lsort -dictionary [lsearch -all -inline -glob [dict keys $levels] "level *"]]
foreach level {"leaf buffers" "leaf gates"} {
  if {[dict exists $levels $level]} {
    lappend order $level
  }
}
foreach level $order {
  set rows [dict get $levels $level]
  set text {}
  for {set column 0} {$column < 7} {incr column} {
    set column_values [lmap row $rows {lindex $row $column}]
    lappend text [format "%.1f %.1f" [expr {[tcl::mathop::+ {*}$column_values] / [llength $column_values]}] [tcl::mathfunc::max {*}$column_values]]
  }
  puts [format "  %-13s %5d  %-11s %-11s %-9s %-11s %-13s %-13s %-11s" $level [llength $rows] {*}$text]
}

# Report the budget of the latest register and of the register nearest the mean
set latest_register [lindex $arrivals end 0]
set nearest [lindex $arrivals 0]
foreach entry $arrivals {
  if {abs([lindex $entry 1] - $mean) < abs([lindex $nearest 1] - $mean)} {
    set nearest $entry
  }
}
set mean_register [lindex $nearest 0]
set latest_parts [budget $latest_register]
set mean_parts [budget $mean_register]
if {![llength $latest_parts] || ![llength $mean_parts]} {
  stop "the path of $latest_register or $mean_register has no leg or tap buffer"
}
puts "clock_profile: budget at $corner, ps"
puts "  latest register $latest_register"
puts "  mean register $mean_register"
puts [format "  %-32s %8s %8s" part latest mean]
set labels [dict keys $latest_parts]
foreach label [dict keys $mean_parts] {
  if {$label ni $labels} {
    set labels [linsert $labels end-1 $label]
  }
}
foreach label $labels {
  set row {}
  foreach parts [list $latest_parts $mean_parts] {
    lappend row [expr {[dict exists $parts $label] ? [format "%.1f" [dict get $parts $label]] : "-"}]
  }
  puts [format "  %-32s %8s %8s" $label {*}$row]
}
puts "clock_profile: $corner done, latest [format %.1f [lindex $values end]] ps, mean [format %.1f $mean] ps"
