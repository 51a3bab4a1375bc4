# Placed timing by corner

foreach name {TIMING_DB TIMING_SDC SLOW_LIBS FAST_LIBS} {
  if {![info exists ::env($name)]} {
    puts "timing_report: $name is not set"
    exit 1
  }
}
if {![file exists $::env(TIMING_DB)]} {
  puts "timing_report: no database $::env(TIMING_DB)"
  exit 1
}

# Read both corners, the database and the constraints as the flow uses them
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
puts "timing_report: reading $::env(TIMING_DB)"
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/setup.tcl
estimate_parasitics -placement

# Give the worst slack of one corner and check, and the sum over its failing endpoints
proc slack_summary {corner delay} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 1e6 -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [format "worst %7.1f ps  TNS %10.1f ps  %6d failing endpoints" $worst $total $failing]
}

# Summary: setup and hold at both corners
puts "timing_report: summary"
foreach corner {slow fast} {
  puts "  $corner setup [slack_summary $corner max]"
  puts "  $corner hold  [slack_summary $corner min]"
}

# Count setup endpoints within 100 ps of failing at the slow corner by unit, keeping each unit's worst
puts "timing_report: setup endpoints under 100 ps of slack at the slow corner, by unit"
set by_unit [dict create]
set worst_of [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 100 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  set unit [lindex [split [get_full_name $pin] "/"] 0]
  dict incr by_unit $unit
  if {![dict exists $worst_of $unit]} {
    dict set worst_of $unit [list $pin [get_property $path slack]]
  }
}
foreach {unit count} [lsort -integer -decreasing -stride 2 -index 1 $by_unit] {
  lassign [dict get $worst_of $unit] pin slack
  puts [format "  %-28s %6d   worst %7.1f ps at %s" $unit $count $slack [get_full_name $pin]]
}

# Show the worst path of each unit near failing, and the worst paths into and out of the macros
foreach unit [dict keys $worst_of] {
  puts "timing_report: worst setup path of $unit"
  report_checks -path_delay max -scenes slow -to [lindex [dict get $worst_of $unit] 0] -fields {fanout} -digits 1
}
puts "timing_report: worst setup path into a macro"
report_checks -path_delay max -scenes slow -to [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] -fields {fanout} -digits 1
puts "timing_report: worst setup path out of a macro"
report_checks -path_delay max -scenes slow -from [get_cells -hierarchical *u_macro] -fields {fanout} -digits 1

puts "timing_report: worst hold paths"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
