# Samoa-RCE macro row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the banks by their RTL names: distance banks in the step loop, voxel banks in the voxel cache
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp {\[(\d+)\\?\][^\[]*$} $name -> number]} {
    utl::error FLW 910 "Macro $name carries no bank number"
  }
  if {[string match "*step_loop*" $name]} {
    dict set banks D$number $inst
  } elseif {[string match "*voxel_cache*" $name]} {
    dict set banks V$number $inst
  } else {
    utl::error FLW 911 "Macro $name is neither a distance nor a voxel bank"
  }
}
if {[dict size $banks] != 12} {
  utl::error FLW 912 "Found [dict size $banks] of the 12 banks: [dict keys $banks]"
}

# Order the voxel pairs by z then y parity, so that the y lerps sit between neighbouring pairs and the z lerp in the middle of the row
set row_order {D0 D1 D2 D3 V0 V4 V2 V6 V1 V5 V3 V7}

# Measure the row: mirrored pairs around 9 um channels, pairs 1 um apart
set macro_width [expr {double([[[dict get $banks D0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[dict get $banks D0] getMaster] getHeight]) / $dbu}]
set channel 9.0
set pair_gap 1.0
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {6 * $pair_width + 5 * $pair_gap}]
set core_width [expr {double([$core dx]) / $dbu}]
if {$row_width > $core_width} {
  utl::error FLW 913 [format "The macro row needs %.2f um and the core is %.2f um wide" $row_width $core_width]
}

# Center the row and make it flush with the north core edge
set site 0.054
set row_left [expr {double([$core xMin]) / $dbu + ($core_width - $row_width) / 2}]
set row_bottom [expr {double([$core yMax]) / $dbu - $macro_height}]
utl::info FLW 914 [format "Macro row %.2f um wide from x %.2f, bottom at y %.2f" $row_width $row_left $row_bottom]

# Place each pair: the west macro mirrored so that its pins face the channel, the east one upright
for {set pair 0} {$pair < 6} {incr pair} {
  set pair_left [expr {$row_left + $pair * ($pair_width + $pair_gap)}]
  set west [dict get $banks [lindex $row_order [expr {2 * $pair}]]]
  set east [dict get $banks [lindex $row_order [expr {2 * $pair + 1}]]]
  set west_x [expr {round($pair_left / $site) * $site}]
  set east_x [expr {round(($pair_left + $macro_width + $channel) / $site) * $site}]
  place_macro -macro_name [$west getName] -location [list $west_x $row_bottom] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $row_bottom] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}
