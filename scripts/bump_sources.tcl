# Bump pad footprints as sign-off power sources

# Read the database with the power grid
if {![info exists ::env(BUMP_DB)] || ![file exists $::env(BUMP_DB)] || ![info exists ::env(BUMP_TOML)]} {
  puts "bump_sources: set BUMP_DB to a database with the grid and BUMP_TOML to the output"
  exit 1
}
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# Place the bumps: each rail on its own 40 um grid, VDD rows from 20 um and VSS rows from 40 um, on the M9 straps of the rail
set bump_pitch 40.0
set pad_size 16.0
set step 2.0
set first_row [dict create VDD 20.0 VSS 40.0]

# Write points along the M9 strap under each pad, every 2 um of its 16 um footprint
set out [open $::env(BUMP_TOML) w]
foreach rail {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {double([$box yMin]) / $dbu}]
      set top [expr {double([$box yMax]) / $dbu}]
      for {set row [dict get $first_row $rail]} {$row < $die_height} {set row [expr {$row + $bump_pitch}]} {
        for {set y [expr {$row - $pad_size / 2}]} {$y <= $row + $pad_size / 2} {set y [expr {$y + $step}]} {
          if {$y >= $bottom && $y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  puts $out "sources.$rail = \[[join $points {, }]\]"
  puts "bump_sources: [llength $points] points on $rail"
}
close $out
