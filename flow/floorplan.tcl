# Samoa-RCE outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized area, counting each flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 900 [format "Synthesized area: %.0f um2 of cells with scan, %.0f um2 of macros" $cell_area $macro_area]

# Size the 3:2 core at the starting utilization, or at SAMOA_CORE_HEIGHT once the outline is frozen.
# The height stays on a 2.16 um grid, so that the rows and the macros' M4 pins share a grid with the north edge.
set row_grid 2.16
if {[info exists ::env(SAMOA_CORE_HEIGHT)] && $::env(SAMOA_CORE_HEIGHT) ne ""} {
  set core_height $::env(SAMOA_CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(SAMOA_UTILIZATION)}]
  set core_height [expr {round(sqrt($core_area / 1.5) / $row_grid) * $row_grid}]
}
set core_width [expr {1.5 * $core_height}]

# Keep the die at 3:2 too, with margins of 3.24 um east and west and 2.16 um north and south
set margin_x 3.24
set margin_y 2.16
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 901 [format "Core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um, %.1f%% utilization" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
