# Samoa-RCE pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Find the span of the macro row and of its voxel part
set row_bottom $die_height
set voxel_left $die_width
set voxel_right 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, double([$box yMin]) / $dbu)}]
  if {[string match "*voxel_cache*" [$inst getName]]} {
    set voxel_left [expr {min($voxel_left, double([$box xMin]) / $dbu)}]
    set voxel_right [expr {max($voxel_right, double([$box xMax]) / $dbu)}]
  }
}

# Collect port names by pattern
proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Clock, resets and ring at the southwest corner
set corner_ports [ports_like $block {clk rst_n ring_*}]
set_io_pin_constraint -pin_names $corner_ports -region left:2-24

# Scan along the west half of the south edge
set scan_ports [ports_like $block {scan_*}]
set_io_pin_constraint -pin_names $scan_ports -region [format "bottom:4-%.2f" [expr {$die_width / 2}]]

# Ray packets on the west edge below the macro row
set ray_ports [ports_like $block {ray_*}]
set_io_pin_constraint -pin_names $ray_ports -region [format "left:26-%.2f" [expr {$row_bottom - 2}]]

# Brick fill over the voxel banks, requests over the second distance pair
set fill_ports [ports_like $block {fill_*}]
set_io_pin_constraint -pin_names $fill_ports -region [format "top:%.2f-%.2f" $voxel_left $voxel_right]
set request_ports [ports_like $block {req_*}]
set_io_pin_constraint -pin_names $request_ports -region [format "top:%.2f-%.2f" [expr {$voxel_left - 40}] [expr {$voxel_left - 2}]]

# Pixels on the east edge below the macro row
set pixel_ports [ports_like $block {pix_*}]
set_io_pin_constraint -pin_names $pixel_ports -region [format "right:4-%.2f" [expr {$row_bottom - 2}]]
