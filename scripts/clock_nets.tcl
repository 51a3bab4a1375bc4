# Clock nets one by one

foreach name {NETS_LIBS NETS_DB NETS_SDC NETS_PARASITICS NETS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_nets: cannot run: $name is not set"
    exit 1
  }
}

source scripts/clock_classes.tcl

# Read one corner's libraries, the database and the constraints with the clocks propagated
puts "clock_nets: reading $::env(NETS_DB)"
foreach lib $::env(NETS_LIBS) {
  read_liberty $lib
}
read_db $::env(NETS_DB)
set ::clock_tree_built 1
read_sdc $::env(NETS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the parasitics, or estimate them from the global routes and keep the estimate as SPEF
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
if {$::env(NETS_PARASITICS) eq "global_route"} {
  puts "clock_nets: estimating from the global routes, kept in $::env(NETS_OUT).spef"
  source flow/setup.tcl
  estimate_parasitics -global_routing -spef_file $::env(NETS_OUT).spef
} elseif {[file exists $::env(NETS_PARASITICS)]} {
  puts "clock_nets: reading $::env(NETS_PARASITICS)"
  read_spef $::env(NETS_PARASITICS)
} else {
  puts "clock_nets: cannot run: no parasitics $::env(NETS_PARASITICS)"
  exit 1
}
unset_timing_derate

# Take the wires from another database when NETS_WIRES names one, such as the predictor's routed clock nets
set wires_block $block
if {[info exists ::env(NETS_WIRES)] && $::env(NETS_WIRES) ne ""} {
  set wires_db [odb::dbDatabase_create]
  odb::read_db $wires_db $::env(NETS_WIRES)
  set wires_block [[$wires_db getChip] getBlock]
}

# Collect the clk nets from the port through buffers and clock gates
set nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Sum a routed net's wire length by layer and count its vias
proc wire_layers {net} {
  set net [$::wires_block findNet [$net getName]]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return [list - 0]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  set vias 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$last ne "" && [lindex $last 0] eq $layer} {
        set length [expr {abs([lindex $point 0] - [lindex $last 1]) + abs([lindex $point 1] - [lindex $last 2])}]
        dict incr lengths $layer $length
      }
      set last [list $layer {*}[lrange $point 0 1]]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      incr vias
      set last ""
    }
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text "$layer:[format %.1f [expr {[dict get $lengths $layer] / double($dbu)}]]"
  }
  return [list [join $text ,] $vias]
}

# Report each net: driver's input and output arrival, latest load, and the routed layers
set out [open $::env(NETS_OUT) w]
puts $out "net class driver input output latest cell_delay wire_delay stage_delay loads layers vias latest_load"
foreach net $nets {
  set name [$net getName]
  set driver [$net getFirstOutput]
  set input 0.0
  set output 0.0
  set cell port
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set output [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  set latest ""
  set latest_pin ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} continue
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$latest eq ""} continue
  lassign [wire_layers $net] layers vias
  puts $out [format "%s %s %s %.1f %.1f %.1f %.1f %.1f %.1f %d %s %d %s" $name [clock_net_class $net] $cell $input $output $latest \
    [expr {$output - $input}] [expr {$latest - $output}] [expr {$latest - $input}] $loads $layers $vias $latest_pin]
}
close $out
puts "clock_nets: wrote [llength $nets] nets to $::env(NETS_OUT)"
