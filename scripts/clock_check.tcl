# Clock tree check at one corner

proc stop {message} {
  puts "clock_check: cannot run: $message"
  exit 1
}

foreach name {CHECK_DB CHECK_CORNER CHECK_LIBS CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
  stop "corner $corner is none of SS, TT and FF"
}

# Read the corner's libraries alone, since arrivals of several corners mix in one session
foreach lib $::env(CHECK_LIBS) {
  if {![file exists $lib]} {
    stop "no $corner library $lib"
  }
}
puts "clock_check: reading [llength $::env(CHECK_LIBS)] libraries at $corner"
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# Read the database and the functional constraints with the clocks propagated
if {![file exists $::env(CHECK_DB)]} {
  stop "no database $::env(CHECK_DB)"
}
puts "clock_check: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Read the corner's parasitics, or estimate them from the global routes or the placement
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ni {"" placement global_route}} {
  stop "parasitics '$::env(CHECK_PARASITICS)' are neither placement nor global_route"
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    stop "no parasitics $::env(CHECK_SPEF)"
  }
  puts "clock_check: reading $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
  set parasitics "from $::env(CHECK_SPEF)"
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "global_route"} {
  if {![grt::have_routes]} {
    stop "the database holds no global routes"
  }
  source flow/setup.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  source flow/setup.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Read the project's own open items: keys without a colon in signoff/pending
set pending_keys {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && [string index $key 0] ne "#" && [string first ":" $key] < 0} {
      lappend pending_keys $key
    }
  }
  close $handle
}

# Judge one item and count it; a miss under a listed key stays open
set failures 0
set open_items 0
proc verdict {ok {key ""}} {
  global failures open_items pending_keys
  if {$ok} {
    return PASS
  }
  if {$key ne "" && $key in $pending_keys} {
    incr open_items
    return "OPEN ($key)"
  }
  incr failures
  return FAIL
}

proc judge {ok label figure limit {key ""}} {
  puts [format "  %-40s %-24s %-12s %s" $label $figure $limit [verdict $ok $key]]
}

# Tell a macro by its master
proc is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# Trace a clock from its port through buffers, inverters and gates, counting cells with an unconnected output as dummy loads.
# Each driver pin records the pin that drives its input, its inversions and its gate levels, so that common paths can be found later.
proc trace_clock {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no clock port $port_name"
  }
  set trace [dict create parent {} parity {} levels {} node {} repeaters 0 gates 0 gate_masters {} dummy_loads 0 flops {} macros {} others {}]
  dict set trace node $port_name [get_ports $port_name]
  dict set trace parity $port_name 0
  dict set trace levels $port_name 0
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set queue [list [list [get_nets [[$bterm getNet] getName]] $port_name]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver
    set parity [dict get $trace parity $driver]
    set levels [dict get $trace levels $driver]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      set cell [get_cells -of_objects $load]
      set library_cell [get_lib_cells -of_objects $cell]
      dict set trace parent $name $driver
      dict set trace parity $name $parity
      dict set trace levels $name $levels
      dict set trace node $name $load
      if {[dict exists $registers $name] && ![is_macro $cell]} {
        dict lappend trace flops $name
        continue
      }
      if {[is_macro $cell]} {
        dict lappend trace macros $name
        continue
      }
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $outputs] != 1} {
        dict lappend trace others $name
        continue
      }
      set output [lindex $outputs 0]
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net in {"" NULL}} {
        dict incr trace dummy_loads
        continue
      }
      set output_name [get_full_name $output]
      dict set trace parent $output_name $name
      dict set trace node $output_name $output
      if {[get_property $library_cell is_buffer]} {
        dict incr trace repeaters
        dict set trace parity $output_name $parity
        dict set trace levels $output_name $levels
      } elseif {[get_property $library_cell is_inverter]} {
        dict incr trace repeaters
        dict set trace parity $output_name [expr {1 - $parity}]
        dict set trace levels $output_name $levels
      } else {
        dict incr trace gates
        dict lappend trace gate_masters [get_property $library_cell name]
        dict set trace parity $output_name $parity
        dict set trace levels $output_name [expr {$levels + 1}]
      }
      lappend queue [list $output_net $output_name]
    }
  }
  return $trace
}

# Give a pin's arrival on the edge that becomes a rising edge at the sink; the clock port counts as time zero
proc arrival {trace name side sink} {
  if {![dict exists $trace parent $name]} {
    return 0.0
  }
  set edge [expr {([dict get $trace parity $name] + [dict get $trace parity $sink]) % 2 ? "fall" : "rise"}]
  set value [get_property [dict get $trace node $name] arrival_${side}_$edge]
  if {$value eq "" || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# Summarize arrivals at sinks: maximum, minimum, mean, count and the latest sink
proc arrival_summary {trace sinks} {
  set values {}
  set latest ""
  set latest_sink ""
  foreach name $sinks {
    set value [arrival $trace $name max $name]
    if {$value eq ""} continue
    if {$latest eq "" || $value > $latest} {
      set latest $value
      set latest_sink $name
    }
    lappend values $value
  }
  if {![llength $values]} {
    return {}
  }
  return [list $latest [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] $latest_sink]
}

# Trace both clocks and count the clock-gate levels above each flop
puts "clock_check: corner $corner, parasitics $parasitics"
puts "clock_check: tracing clk and ring_clk"
set core_trace [trace_clock clk]
set ring_trace [trace_clock ring_clk]
set flop_count [llength [dict get $core_trace flops]]
set macro_count [llength [dict get $core_trace macros]]
set gate_levels [dict create]
foreach name [dict get $core_trace flops] {
  dict incr gate_levels [dict get $core_trace levels $name]
}
puts "clock_check: clk reaches $flop_count flops and $macro_count macros through [dict get $core_trace repeaters] buffers and inverters and [dict get $core_trace gates] gates, with [dict get $core_trace dummy_loads] dummy loads"
set masters [dict create]
foreach master [dict get $core_trace gate_masters] {
  dict incr masters $master
}
puts "clock_check: clk gates by master: $masters"
foreach {levels count} [lsort -integer -stride 2 -index 0 $gate_levels] {
  puts "clock_check: clk has $levels gate levels above $count flops"
}
if {[llength [dict get $core_trace others]]} {
  puts "clock_check: clk also reaches [llength [dict get $core_trace others]] other pins, e.g. [lindex [dict get $core_trace others] 0]"
}

# Time the macros' inputs with ideal clocks when the database has no tree yet, since one clock net to every register means nothing
if {![dict get $core_trace repeaters]} {
  unset_propagated_clock [all_clocks]
  set macro_clocks ideal
} else {
  set macro_clocks propagated
}

# Measure the worst setup and hold slack over each macro's inputs, with the constraints' uncertainty and derates.
# The 10% macro derate scales the macro's delays but not its setup and hold checks, so the margin widens them by the same 10%.
set macro_margin 5.0
puts "clock_check: timing the macro inputs with $macro_clocks clocks"
set macros {}
foreach macro_pin [lsort [dict get $core_trace macros]] {
  set clock_node [dict get $core_trace node $macro_pin]
  set macro [get_cells -of_objects $clock_node]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs $clock_node]
  set timed 0
  set setup ""
  set setup_pin ""
  set hold ""
  set hold_pin ""
  foreach pin $inputs {
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if {$pin_setup eq "" || $pin_hold eq "" || abs($pin_setup) > 1e9 || abs($pin_hold) > 1e9} continue
    incr timed
    if {$setup eq "" || $pin_setup < $setup} {
      set setup $pin_setup
      set setup_pin [get_name $pin]
    }
    if {$hold eq "" || $pin_hold < $hold} {
      set hold $pin_hold
      set hold_pin [get_name $pin]
    }
  }
  lappend macros [list $macro_pin [llength $inputs] $timed $setup $setup_pin $hold $hold_pin]
}
if {$macro_clocks eq "ideal"} {
  set_propagated_clock [all_clocks]
}

# Measure the nominal arrivals without derates
unset_timing_derate
set core_summary [arrival_summary $core_trace [dict get $core_trace flops]]
set ring_summary [arrival_summary $ring_trace [dict get $ring_trace flops]]

# Report the flops
puts "clock_check: flops at $corner, nominal"
puts [format "  %-40s %-24s %-12s %s" item figure limit result]
judge [expr {[dict get $core_trace repeaters] > 0}] "clk tree" \
  [expr {[dict get $core_trace repeaters] ? "[dict get $core_trace repeaters] buffers" : "no built tree"}] "built"
judge [expr {$flop_count > 0}] "clk flops" $flop_count "some"
if {[llength $core_summary]} {
  lassign $core_summary latest earliest mean count latest_sink
  judge [expr {$latest <= 350}] "clk insertion delay, maximum" [format "%.1f ps" $latest] "350 ps" clock_insertion
  puts [format "  %-40s %s" "clk latest flop" $latest_sink]
  puts [format "  %-40s %-24s" "clk insertion delay, minimum" [format "%.1f ps" $earliest]]
  puts [format "  %-40s %-24s" "clk insertion delay, mean" [format "%.1f ps" $mean]]
  judge [expr {$latest - $earliest <= 80}] "clk skew" [format "%.1f ps" [expr {$latest - $earliest}]] "80 ps" clock_skew
}
if {[llength $ring_summary]} {
  lassign $ring_summary latest earliest mean count
  puts [format "  %-40s %-24s" "ring_clk flops" $count]
  puts [format "  %-40s %-24s" "ring_clk insertion delay, maximum" [format "%.1f ps" $latest]]
  puts [format "  %-40s %-24s" "ring_clk insertion delay, minimum" [format "%.1f ps" $earliest]]
  puts [format "  %-40s %-24s" "ring_clk insertion delay, mean" [format "%.1f ps" $mean]]
  puts [format "  %-40s %-24s" "ring_clk skew" [format "%.1f ps" [expr {$latest - $earliest}]]]
}
set macro_total [llength [get_cells -hierarchical -filter "is_memory"]]
judge [expr {$macro_count == $macro_total}] "macros on clk" "$macro_count of $macro_total" "all"

# Report the macros: nominal clock arrival, then the worst setup and hold slack over the inputs against the margin
puts "clock_check: macro inputs at $corner, arrivals nominal, slack with $macro_clocks clocks, uncertainty and derates"
puts [format "  %-48s %8s %9s %-30s %-30s %-12s %s" macro arrival "pins" "setup slack, worst pin" "hold slack, worst pin" limit result]
foreach row $macros {
  lassign $row macro_pin inputs timed setup setup_pin hold hold_pin
  set macro_name [get_full_name [get_cells -of_objects [dict get $core_trace node $macro_pin]]]
  set macro_arrival [arrival $core_trace $macro_pin max $macro_pin]
  set arrival_text [expr {$macro_arrival eq "" || $macro_clocks eq "ideal" ? "-" : [format "%.1f" $macro_arrival]}]
  if {!$timed} {
    puts [format "  %-48s %8s %9s %-30s %-30s %-12s %s" $macro_name $arrival_text "0 of $inputs" - - "timed pins" [verdict 0]]
    continue
  }
  set result [verdict [expr {$setup >= $macro_margin && $hold >= $macro_margin}] macro_clock_lead]
  puts [format "  %-48s %8s %9s %-30s %-30s %-12s %s" $macro_name $arrival_text "$timed of $inputs" \
    [format "%.1f ps %s" $setup $setup_pin] [format "%.1f ps %s" $hold $hold_pin] [format "%.0f ps least" $macro_margin] $result]
}

if {$failures} {
  puts "clock_check: $corner FAIL, $failures items failed, $open_items open"
  exit 1
}
puts "clock_check: $corner PASS, $open_items items open"
