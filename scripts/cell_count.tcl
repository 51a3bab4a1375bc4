# Synthesized cell count by unit

set database $::env(COUNT_DB)
if {![file exists $database]} {
  puts "cell_count: no database $database"
  exit 1
}
puts "cell_count: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count instances and area under each top-level instance
set counts [dict create]
set areas [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [lindex [split [$inst getName] "/"] 0]
  if {$unit eq [$inst getName]} {
    set unit "(top)"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $unit
  dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}

# Print the table, largest unit first
puts [format "%-28s %8s %10s" unit cells "area um2"]
foreach {unit count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
  puts [format "%-28s %8d %10.1f" $unit $count [dict get $areas $unit]]
}
puts [format "%-28s %8d %10.1f" total $total $total_area]
