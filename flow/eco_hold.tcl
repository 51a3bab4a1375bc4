# Samoa-RCE engineering change: hold buffers on the routed database
#
# Runs after the threshold-voltage ECO (flow/eco_vt.tcl). An endpoint that
# still misses the hold target at FF there has no logic cell left to slow, so
# it gets buffers in front of it: each one is an RVT BUFx2 beside the endpoint's
# pin, on a net of its own, chained until the endpoint meets the target at FF.
# An endpoint takes a buffer only where its setup slack at SS leaves
# ECO_HOLD_SETUP_ROOM ps per buffer, and the stage fails if setup at SS ends
# below zero. New cells are legalised with every other cell locked, the nets
# whose pins changed lose their wires, and the incremental global route routes
# them again with the other nets' routes kept; flow/eco_route.tcl then routes
# them in detail. This is the ECO recipe of the sign-off tool's closing notes
# ('signoff help closing', ECOs).
#
# Sign-off times each corner in a session of its own with the modes' own
# constraints, whose port delays take another reference pin than this
# session's two corners do. ECO_HOLD_LISTS names flow/eco_timing.tcl's
# reports at FF, one per mode: an endpoint that reads lower there than here
# has its target raised by the difference, and an endpoint that only those
# constraints put under the target is added.
#
# Inputs (environment): ECO_IN, ECO_OUT, ECO_SDC, ECO_SLOW_LIBS, ECO_FAST_LIBS,
# ECO_REPORTS, ECO_SPEF, FLOW_HOME; ECO_HOLD_TARGET in ps (default 7, the
# threshold-voltage ECO's RVT target), ECO_HOLD_SETUP_ROOM in ps (default 40,
# about three times a BUFx2's delay at SS with its wire), ECO_HOLD_CHAIN
# (default 5, buffers at most on one endpoint; a BUFx2 gave about 11 ps at FF
# on a scan input, and three left -5.6 ps on an endpoint at -39.3 ps after the
# clock ECO, runs/seventh_full_run.rst) and ECO_HOLD_LISTS (optional).
# Writes ECO_OUT, and ECO_REPORTS/eco_hold.txt whose last line counts the
# hold buffers and limit repeaters together.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
file mkdir $::env(ECO_REPORTS)
set report [open $::env(ECO_REPORTS)/eco_hold.txt w]
proc note {text} {
  global report
  puts "eco_hold: $text"
  puts $report $text
  flush $report
}
proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set target [env_or ECO_HOLD_TARGET 7.0]
set setup_room [env_or ECO_HOLD_SETUP_ROOM 40.0]
set chain_max [env_or ECO_HOLD_CHAIN 5]
set buffer_cell BUFx2_ASAP7_75t_R

read_db $::env(ECO_IN)
if {[[ord::get_db] findMaster $buffer_cell] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
define_corners SS FF
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner FF $lib }
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source flow/setup.tcl
set_propagated_clock [all_clocks]

# The routed wires' parasitics, extracted in a session of their own (flow/eco_extract.tcl); nets that the buffers
# change are estimated from their placement with the platform's layer values
read_spef -corner SS $::env(ECO_SPEF)
read_spef -corner FF $::env(ECO_SPEF)
source $platform/setRC.tcl
est::set_parasitics_src placement
note "parasitics from $::env(ECO_SPEF)"

proc slack_summary {tag} {
  foreach corner {SS FF} {
    note "$tag $corner: setup WNS [format %.1f [sta::worst_slack -corner $corner -max]], hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] (ps)"
  }
}
proc pin_slack {pin kind corner} {
  set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}
slack_summary before

# The incremental global route keeps every route and reroutes the nets that the edits mark
source $platform/fastroute.tcl
source flow/route_layers.tcl
global_route -start_incremental

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set paths [find_timing_paths -path_delay min -corner FF -slack_max $target -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
note "endpoints under $target ps of hold at FF: [llength $paths]"
set own [dict create]
foreach path $paths {
  dict set own [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# Read the lowest slack of each endpoint under sign-off's constraints
set signoff [dict create]
foreach file [env_or ECO_HOLD_LISTS ""] {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set header [dict create]
  set count 0
  foreach line $lines {
    if {[regexp {^hold (-?[0-9.]+) (\S+)$} $line -> slack name]} {
      incr count
      if {![dict exists $signoff $name] || $slack < [dict get $signoff $name]} {
        dict set signoff $name $slack
      }
    } elseif {[regexp {^(mode|corner|hold target|hold endpoints) (\S+)$} $line -> key value]} {
      dict set header $key $value
    }
  }
  foreach key {mode corner {hold target} {hold endpoints}} {
    if {![dict exists $header $key]} {
      error "$file has no '$key' line"
    }
  }
  if {[dict get $header corner] ne "FF"} {
    error "$file is timed at [dict get $header corner], not at FF"
  }
  if {[dict get $header {hold target}] < $target} {
    error "$file lists endpoints under [dict get $header {hold target}] ps, below the target of $target ps"
  }
  if {$count != [dict get $header {hold endpoints}]} {
    error "$file announces [dict get $header {hold endpoints}] endpoints and lists $count"
  }
  note "sign-off constraints, [dict get $header mode] at FF: $count endpoints under [dict get $header {hold target}] ps ($file)"
}

# Raise an endpoint's target by what sign-off's constraints read lower, and add the endpoints that only they list
set endpoints {}
set untimed 0
foreach name [lsort -unique [concat [dict keys $own] [dict keys $signoff]]] {
  if {[dict exists $own $name]} {
    set slack [dict get $own $name]
  } else {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      incr untimed
      note "  $name: listed by sign-off's constraints, no pin of that name here"
      continue
    }
    set slack [pin_slack $pin min FF]
    if {$slack >= 1e6} {
      incr untimed
      note "  $name: listed by sign-off's constraints, no hold path here"
      continue
    }
  }
  # Leave differences within the lists' 0.1 ps rounding
  set goal $target
  if {[dict exists $signoff $name] && [dict get $signoff $name] < $slack - 0.1} {
    set goal [expr {$target + $slack - [dict get $signoff $name]}]
    note "  $name: [format %.1f [dict get $signoff $name]] ps under sign-off's constraints, [format %.1f $slack] ps here, target [format %.1f $goal] ps"
  }
  if {$slack < $goal} {
    lappend endpoints [list $name $slack $goal [expr {$slack - $goal}]]
  }
}
set endpoints [lsort -real -index 3 $endpoints]
note "endpoints short of their target: [llength $endpoints], [expr {[llength $endpoints] - [dict size $own]}] of them added by sign-off's constraints; untimed here: $untimed"

set added {}
set touched {}
set refused 0
set ports 0
set index 0
foreach entry $endpoints {
  lassign $entry name slack goal
  if {[llength [get_ports -quiet $name]]} {
    incr ports
    note "  $name: [format %.1f $slack] ps at FF against [format %.1f $goal], an output port, which takes no buffer here"
    continue
  }
  set pin [get_pins $name]
  set setup [pin_slack $pin max SS]
  set inserted 0
  while {$slack < $goal && $inserted < $chain_max} {
    if {$setup < $setup_room} {
      incr refused
      note "  $name: hold [format %.1f $slack] ps at FF, setup [format %.1f $setup] ps at SS leaves no room for a buffer"
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      # A macro's pins lie on its left edge: stand the buffer 2 um outside it
      set x [expr {double([$box xMin]) / $dbu - 2.0}]
    } else {
      set x [expr {double([$box xMin]) / $dbu}]
    }
    set y [expr {double([$box yMin]) / $dbu}]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[lsearch -exact $touched $db_net] < 0} {
      lappend touched $db_net
    }
    incr index
    # Without -buffer_name the command crashed in odb::dbBlock::makeNewInstName (signal 11)
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list $x $y] \
      -buffer_name eco_hold -net_name eco_hold_net]]
    # Flat names without a divider, since OpenSTA did not find nets with a '/' in a name of the flow's own when
    # it read the hand-off SPEF back (STA-1650), and the buffer takes its load's module path
    if {![$buffer rename eco_hold_$index] || ![[[$buffer findITerm Y] getNet] rename eco_hold_net_$index]} {
      error "eco_hold_$index or eco_hold_net_$index is taken"
    }
    lappend added $buffer
    foreach term [$buffer getITerms] {
      set term_net [$term getNet]
      if {$term_net ne "NULL" && ![$term_net isSpecial] && [lsearch -exact $touched $term_net] < 0} {
        lappend touched $term_net
      }
    }
    incr inserted
    sta::delays_invalid
    set slack [pin_slack $pin min FF]
    set setup [pin_slack $pin max SS]
  }
  note "  $name: [format %.1f [lindex $entry 1]] ps at FF against [format %.1f $goal], $inserted buffers, now [format %.1f $slack] ps at FF and [format %.1f $setup] ps of setup at SS"
}
note "endpoints refused for setup: $refused"
note "output ports left: $ports"

# Split the nets still over the slew or capacitance limit at either corner. Detailed routing lengthens some wires
# past what the repair on the final global routes allowed, and their drivers are SLVT already after the
# threshold-voltage ECO: a net with one load gets a repeater halfway along, and a net with several hands its
# farther half of loads to a buffer at their centre.
proc limit_violators {} {
  set path $::env(ECO_REPORTS)/eco_hold_limits.txt
  sta::redirect_file_begin $path
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set handle [open $path]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)$} $line -> pin]} {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "eco_hold: unparsed line of the limit report: $line"
    }
  }
  close $handle
  return $pins
}
proc pin_location {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set repeater_cell BUFx12f_ASAP7_75t_SL
set violators [limit_violators]
set split_nets {}
foreach name $violators {
  set pin [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  if {![llength $pin]} {
    error "eco_hold: no pin $name of the limit report"
  }
  set net [get_nets -of_objects $pin]
  if {[lsearch -exact $split_nets [get_full_name $net]] < 0} {
    lappend split_nets [get_full_name $net]
  }
}
set repeaters 0
foreach net_name $split_nets {
  set net [get_nets $net_name]
  set db_net [sta::sta_to_db_net $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "eco_hold: net $net_name over its limit has [llength $drivers] drivers"
  }
  lassign [pin_location [sta::sta_to_db_pin $drivers]] driver_x driver_y
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    lassign [pin_location [sta::sta_to_db_pin $load]] x y
    lappend loads [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
  }
  if {![llength $loads]} {
    error "eco_hold: net $net_name over its limit has no load pin"
  }
  set loads [lsort -real -index 1 $loads]
  if {[llength $loads] == 1} {
    set far $loads
    lassign [lindex $loads 0] load distance x y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  } else {
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 3}]] / [llength $far]}]
  }
  if {[lsearch -exact $touched $db_net] < 0} {
    lappend touched $db_net
  }
  incr index
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeater_cell -load_pins [lmap entry $far {lindex $entry 0}] \
    -location [list $x $y] -buffer_name eco_limit -net_name eco_limit_net]]
  if {![$buffer rename eco_limit_$index] || ![[[$buffer findITerm Y] getNet] rename eco_limit_net_$index]} {
    error "eco_limit_$index or eco_limit_net_$index is taken"
  }
  lappend added $buffer
  foreach term [$buffer getITerms] {
    set term_net [$term getNet]
    if {$term_net ne "NULL" && ![$term_net isSpecial] && [lsearch -exact $touched $term_net] < 0} {
      lappend touched $term_net
    }
  }
  incr repeaters
  note "  $net_name: [llength $loads] loads, [llength $far] of them behind eco_limit_$index at [format %.1f $x], [format %.1f $y]"
}
sta::delays_invalid
note "limits: [llength $violators] pins over the slew or capacitance limit on [llength $split_nets] nets, $repeaters repeaters, [llength [limit_violators]] pins over after on the placement estimate of the changed nets"

# Legalise the new buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  note "  [$inst getName] at [format %.2f [expr {double($x) / $dbu}]], [format %.2f [expr {double($y) / $dbu}]]"
}
check_placement -verbose

# The nets whose pins changed lose their wires, and the incremental global route routes them again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets unwired: [llength $touched]"
global_route -end_incremental -allow_congestion -verbose

sta::delays_invalid
slack_summary after
if {[sta::worst_slack -corner SS -max] < 0} {
  error "the hold buffers left setup at SS below zero"
}
write_db $::env(ECO_OUT)
note "buffers: [llength $added]"
close $report
