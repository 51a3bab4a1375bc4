# Timing model for one corner

foreach name {VIEWS_DB VIEWS_DESIGN VIEWS_SDC VIEWS_CORNER VIEWS_LIBS VIEWS_PARASITICS VIEWS_LIBRARY VIEWS_LIBERTY} {
  if {![info exists ::env($name)]} {
    puts "write_views_liberty: $name is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_DESIGN)

# Read this corner's libraries only, since with several corners loaded the fast model took the slow clock-to-output
puts "write_views_liberty: $corner libraries"
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

puts "write_views_liberty: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)

# Read the SDC with the tree taken as built, so that it propagates every clock.
# It comes ahead of the parasitics, because a load set after read_spef is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Take parasitics from the corner's SPEF, or estimate them from placement on a database without routing
if {$::env(VIEWS_PARASITICS) eq "placement"} {
  puts "write_views_liberty: parasitics estimated from placement"
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/setup.tcl
  estimate_parasitics -placement
} else {
  puts "write_views_liberty: parasitics from $::env(VIEWS_PARASITICS)"
  read_spef $::env(VIEWS_PARASITICS)
}

# Report the insertion delay that the model's arcs carry
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  puts "write_views_liberty: $::env(VIEWS_LIBRARY), [get_name $clock] from [get_full_name $port] reaches its registers after [format %.1f [mean_clock_arrival [get_name $clock]]] ps on average"
}

# Write the model, whose arcs count from the clock ports and so hold the insertion delay
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $design $::env(VIEWS_LIBERTY)
puts "write_views_liberty: wrote $::env(VIEWS_LIBERTY)"
if {![info exists ::env(VIEWS_LATEST)]} {
  exit 0
}

# Find each pin group of a model's text, by name, with its first and last character
proc pin_groups {text} {
  set groups [dict create]
  foreach {match name} [regexp -all -inline -indices {pin\("([^"]+)"\) \{} $text] {
    set depth 0
    for {set index [lindex $match 1]} {$index < [string length $text]} {incr index} {
      set character [string index $text $index]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}" && [incr depth -1] == 0} {
        break
      }
    }
    dict set groups [string range $text {*}$name] [list [lindex $match 0] $index]
  }
  return $groups
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Keep the latest model's clock and input pins, whose hold checks count the capture clock at the full pin
# capacitance as the block's own hold analysis does, and take only the output pins from this session
set latest [read_text $::env(VIEWS_LATEST)]
set earliest [read_text $::env(VIEWS_LIBERTY)]
set early_groups [pin_groups $earliest]
set replaced 0
set order {}
dict for {name span} [pin_groups $latest] {
  lappend order [list $name {*}$span]
}
# Replace from the end, so that the earlier spans stay where they were
foreach entry [lsort -integer -decreasing -index 1 $order] {
  lassign $entry name first last
  if {![regexp {^pin\("[^"]+"\) \{\s*direction : output;} [string range $latest $first $last]]} continue
  if {![dict exists $early_groups $name]} {
    puts "write_views_liberty: $::env(VIEWS_LIBERTY) has no pin $name"
    exit 1
  }
  set latest [string replace $latest $first $last [string range $earliest {*}[dict get $early_groups $name]]]
  incr replaced
}
if {![regsub {^library \([^)]+\)} $latest "library ($::env(VIEWS_LIBRARY))" latest]} {
  puts "write_views_liberty: $::env(VIEWS_LATEST) does not begin with its library name"
  exit 1
}
set channel [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $channel $latest
close $channel
puts "write_views_liberty: $::env(VIEWS_LIBERTY) takes $replaced output pins from this session and the rest from $::env(VIEWS_LATEST)"
