# Floorplan and scan check

set failures 0
set checked 0
set open_items 0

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

# Print one judgement and count it; a miss under a listed key stays open
proc judge {ok message {key ""}} {
  global failures checked open_items pending_keys
  incr checked
  if {$ok} {
    puts "  pass  $message"
  } elseif {$key ne "" && $key in $pending_keys} {
    puts "  OPEN  $message (listed as $key)"
    incr open_items
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

proc stop {message} {
  puts "check_floorplan: cannot run: $message"
  exit 1
}

# Read the flow settings and the files they include; any other line that is not a comment or an assignment stops the check
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set settings [dict create]
proc read_settings {file} {
  if {![file exists $file]} {
    stop "no settings file $file"
  }
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {[regexp {^include\s+(\S+)\s*$} $line -> included]} {
      read_settings $included
      continue
    }
    if {![regexp {^(?:export\s+)?([A-Za-z_]\w*)\s*[?:+]?=\s*(.*?)\s*$} $line -> name value]} {
      stop "$file:$number is not an assignment: $line"
    }
    dict set ::settings $name $value
  }
  close $handle
}
read_settings $config_file
foreach name {SAMOA_UTILIZATION MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {![dict exists $settings $name]} {
    stop "$config_file sets no $name"
  }
}
puts "check_floorplan: settings from $config_file"

# Read the placed database
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  stop "no database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "(CHECK_DB unset)"}]"
}
puts "check_floorplan: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline
puts "check_floorplan: outline"
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($die_ratio - 1.5) < 0.01}] [format "die %.2f x %.2f um is 3:2 and long east to west (%.4f)" [um [$die dx]] [um [$die dy]] $die_ratio]
judge [expr {abs($core_ratio - 1.5) < 0.01}] [format "core %.2f x %.2f um is 3:2 (%.4f)" [um [$core dx]] [um [$core dy]] $core_ratio]

# Utilization over the core: cells, taps and macros
puts "check_floorplan: utilization"
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set target [dict get $settings SAMOA_UTILIZATION]
judge [expr {abs($utilization - $target) <= 1.0}] [format "utilization %.2f%% is within 1 point of %s%% (cells %.0f um2, macros %.0f um2)" $utilization $target $cell_area $macro_area]

# Macro row: twelve banks flush with the north core edge, mirrored pairs around channels, pairs back to back
puts "check_floorplan: macros"
judge [expr {[llength $macros] == 12}] "[llength $macros] macros, 12 expected"
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set order {}
foreach macro $row {
  set name [$macro getName]
  regexp {\[(\d+)\\?\][^\[]*$} $name -> number
  lappend order [expr {[string match "*step_loop*" $name] ? "D" : "V"}]$number
  set box [$macro getBBox]
  set flush [expr {[$box yMax] == [$core yMax]}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]}]
  set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
  judge [expr {$flush && $inside && $fixed}] "$name is inside the core, flush with its north edge and fixed ([$macro getPlacementStatus])"
}
judge [expr {$order eq "D0 D1 D2 D3 V0 V4 V2 V6 V1 V5 V3 V7"}] "row order from west: $order"
for {set pair 0} {$pair < [llength $row] / 2} {incr pair} {
  set west [lindex $row [expr {2 * $pair}]]
  set east [lindex $row [expr {2 * $pair + 1}]]
  judge [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] "pair $pair is MY then R0 ([$west getOrient] [$east getOrient])"
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  judge [expr {$channel >= 8.0 && $channel <= 10.0}] [format "pair %d channel %.2f um lies in 8 to 10 um" $pair $channel]
  if {$pair > 0} {
    set gap [um [expr {[[$west getBBox] xMin] - [[[lindex $row [expr {2 * $pair - 1}]] getBBox] xMax]}]]
    judge [expr {$gap >= 0.5 && $gap <= 1.5}] [format "pairs %d and %d stand %.2f um apart" [expr {$pair - 1}] $pair $gap]
  }
}

# Macros overlap nothing and lie on the manufacturing grid
set grid [expr {round([$tech getManufacturingGrid])}]
set overlaps 0
set off_grid 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    incr off_grid
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      incr overlaps
    }
  }
}
judge [expr {!$overlaps && !$off_grid}] "macros overlap nothing and lie on the manufacturing grid ($overlaps overlaps, $off_grid off the grid)"

# Supplies: every supply pin on its net, and each grid in one piece
puts "check_floorplan: supplies"
set loose 0
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr loose
    }
  }
}
judge [expr {!$loose}] "every supply pin of cells and macros is on VDD or VSS ($loose not)"
foreach supply {VDD VSS} {
  judge [expr {![catch {check_power_grid -net $supply} connected] && $connected}] "$supply grid is connected"
}

# Keep-outs: no cell and no row within the macros' halos
puts "check_floorplan: keep-outs"
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set zones {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
judge [expr {![llength $intruders]}] "no cell within the halos ([llength $intruders] found[expr {[llength $intruders] ? ", e.g. [lindex $intruders 0]" : ""}])"
set rows_inside 0
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr rows_inside
      break
    }
  }
}
judge [expr {!$rows_inside}] "no row within the halos ($rows_inside found)"
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge [expr {!$unplaced}] "every cell is placed ($unplaced unplaced)"

# Pins by edge and layer
puts "check_floorplan: pins"
set row_bottom [$core yMax]
foreach macro $macros {
  set row_bottom [expr {min($row_bottom, [[$macro getBBox] yMin])}]
}
set corner_reach [expr {30 * $dbu}]
set horizontal [dict get $settings IO_PLACER_H]
set vertical [dict get $settings IO_PLACER_V]
set wrong [dict create]
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  incr pins
  set box ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box $shape
    }
  }
  if {$box eq ""} {
    dict lappend wrong "unplaced" $name
    continue
  }
  set layer [[$box getTechLayer] getName]
  set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match ray_* $name]} {
    set ok [expr {$edge eq "west" && $layer in {M4 M6} && $y < $row_bottom}]
  } elseif {[string match fill_* $name] || [string match req_* $name]} {
    set ok [expr {$edge eq "north" && $layer eq "M5"}]
  } elseif {[string match pix_* $name]} {
    set ok [expr {$edge eq "east" && $y < $row_bottom}]
  } elseif {$name in {clk rst_n} || [string match ring_* $name]} {
    set ok [expr {($edge eq "west" && $y - [$die yMin] < $corner_reach) || ($edge eq "south" && $x - [$die xMin] < $corner_reach)}]
  } elseif {[string match scan_* $name]} {
    set ok [expr {$edge eq "south" && $x < ([$die xMin] + [$die xMax]) / 2}]
  } else {
    set ok 0
  }
  set layer_ok [expr {($edge in {west east} && $layer in $horizontal) || ($edge in {north south} && $layer in $vertical)}]
  if {!$ok || !$layer_ok} {
    dict lappend wrong "$edge $layer" $name
  }
}
judge [expr {![dict size $wrong]}] "all $pins signal pins on their edges and layers[expr {[dict size $wrong] ? ": misplaced [dict map {key names} $wrong {lrange $names 0 2}]" : ""}]"

# Routing and supply layers: signals on M1 to M7, supply pins on the wide M8 and M9 straps
puts "check_floorplan: layers"
judge [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] "signal routing ends at M7 ([dict get $settings MAX_ROUTING_LAYER])"
judge [expr {[dict get $settings MIN_ROUTING_LAYER] in {M1 M2}}] "signal routing starts at [dict get $settings MIN_ROUTING_LAYER]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {M8 M9 Pad}} {
      incr high_wires
      break
    }
  }
}
judge [expr {!$high_wires}] "no signal net is routed above M7 ($high_wires found)"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  judge [expr {[lsort [dict keys $layers]] eq {M8 M9}}] "$supply pins on M8 and M9 ([lsort [dict keys $layers]])"
  set widths {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      lappend widths [um [expr {$layer eq "M8" ? [$box getDY] : [$box getDX]}]]
    }
  }
  judge [expr {[llength $widths] && [tcl::mathfunc::min {*}$widths] >= 1.5 && [tcl::mathfunc::max {*}$widths] <= 2.0}] \
    "$supply straps on M8 and M9 are about 1.6 um wide ([llength $widths] straps)"
}

# Scan chains: trace each from scan_in through buffers, SI and QN to scan_out
puts "check_floorplan: scan chains"
proc through_buffers {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[through_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set on_chain [dict create]
set scan_flops 0
set other_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend other_flops [$inst getName]
  }
}
judge [expr {![llength $other_flops]}] "every flop is a scan flop ([llength $other_flops] others[expr {[llength $other_flops] ? ", e.g. [lindex $other_flops 0]" : ""}])"
set chain_total 21
set chain_limit 1100
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} {
    incr scan_ports
  }
}
judge [expr {$scan_ports == 2 * $chain_total}] "$scan_ports scan_in and scan_out ports for $chain_total chains"
set chain_count 0
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    judge 0 "scan_in\[$chain\] exists"
    continue
  }
  set next [through_buffers [$scan_in getNet]]
  set length 0
  set clocks [dict create]
  set last ""
  set broken ""
  while {1} {
    if {[llength $next] != 1} {
      set broken "[llength $next] successors after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        set broken "ends on $item"
      }
      break
    }
    if {[dict exists $on_chain [$item getName]]} {
      set broken "meets [$item getName] twice"
      break
    }
    dict set on_chain [$item getName] $chain
    dict set clocks [clock_port [$item findITerm CLK]] 1
    incr length
    set last $item
    set next [through_buffers [[$item findITerm QN] getNet]]
  }
  if {$broken ne ""} {
    judge 0 "chain $chain: $broken"
    continue
  }
  incr chain_count
  set expected [expr {$chain < $chain_total - 1 ? "clk" : "ring_clk"}]
  judge [expr {[dict keys $clocks] eq $expected && $length > 0}] "chain $chain: flops on [dict keys $clocks] alone ($expected)"
  judge [expr {$length < $chain_limit}] "chain $chain: $length flops (under $chain_limit)" scan_chain_length
  if {$last ne ""} {
    judge [expr {![regexp {(^|[/.])meta(\\?\[\d+\\?\])?(\$\w+)?$} [$last getName]]}] "chain $chain does not end on a synchronizer's first stage ([$last getName])"
  }
}
judge [expr {$chain_count == $chain_total}] "$chain_count of $chain_total chains traced"
judge [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops lie on a chain"

puts "check_floorplan: $checked checks, $failures failed, $open_items open"
if {$failures} {
  puts "check_floorplan: FAIL"
  exit 1
}
puts "check_floorplan: PASS"
