# Samoa-RCE arrivals at the top of the clk tree
#
# For the port's net and each trunk, leg and tap net of the built tree
# (flow/clock_trunk.tcl), prints the driver, its arrival, the latest load and
# its arrival, so that two routes of the tree can be compared net by net.
# Reads one corner's libraries, the database, the SDC and the extracted SPEF.
#
# Inputs (environment): TOP_LIBS, TOP_DB, TOP_SDC, TOP_SPEF.

foreach name {TOP_LIBS TOP_DB TOP_SDC TOP_SPEF} {
  if {![info exists ::env($name)]} {
    puts "clock_top: $name is not set"
    exit 1
  }
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

set names {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {$name eq "clk" || [regexp {^clk_(trunk|leg)_.*_net$|^clk_tap_(west|east)(_[0-9]+){0,2}_net$} $name]} {
    lappend names $name
  }
}
if {![llength $names]} {
  puts "clock_top: no trunk, leg or tap net in $::env(TOP_DB)"
  exit 1
}
puts [format "%-22s %-22s %9s %9s %9s  %s" net driver "arrival" "latest" "net" "latest load"]
foreach name [lsort $names] {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  set cell port
  set start 0.0
  if {[llength $driver]} {
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    set start [get_property $driver arrival_max_rise]
  }
  set latest 0.0
  set latest_pin ""
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set arrival [get_property $load arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $load]
    }
  }
  if {$latest_pin eq ""} {
    puts "clock_top: $name has no timed load"
    exit 1
  }
  puts [format "%-22s %-22s %9.1f %9.1f %9.1f  %s" $name $cell $start $latest [expr {$latest - $start}] $latest_pin]
}
