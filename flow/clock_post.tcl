# Samoa-RCE after the clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Put a chain of delay buffers ahead of a clock pin
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set step_delay 19.0
proc delay_branch {pin count master} {
  set block [ord::get_db_block]
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set source [$pin getNet]
  $pin disconnect
  for {set step 0} {$step < $count} {incr step} {
    set name "clkdelay_${::balance_round}_${::balance_count}_$step"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $output
  }
  $pin connect $source
  incr ::balance_count
}

# Find the clock inputs of the core's leaf gates, which the tap trees feed
set gate_inputs {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  if {"clk" ni [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_full_name $clock}]} continue
  lappend gate_inputs [list $pin {*}[$pin getAvgXY]]
}

# Group the macros' clock pins by the channel that they face: pins less than 12 um apart
set channels {}
set group {}
set last_x ""
foreach entry [lsort -integer -index 1 [lmap entry $::samoa_macro_clocks {
    set pin [lindex $entry 0]
    lassign [$pin getAvgXY] found x y
    list $pin $x $y
  }]] {
  if {$last_x ne "" && [lindex $entry 1] - $last_x > 12 * $dbu} {
    lappend channels $group
    set group {}
  }
  lappend group $entry
  set last_x [lindex $entry 1]
}
lappend channels $group

# Drive each channel's pair from a buffer between its clock pins, fed from the nearest clock gate's input.
# The macros are then clocked a gate and a leaf tree ahead of the flops, which gives their inputs the hold margin they need.
set buffer_master [$db findMaster BUFx8_ASAP7_75t_SL]
set number 0
foreach pins $channels {
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 1}]] / [llength $pins])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 2}]] / [llength $pins])}]
  set source ""
  set best 1e18
  foreach gate $gate_inputs {
    lassign $gate pin found gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set source [$pin getNet]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$number"]
  set output [odb::dbNet_create $block "clknet_macro_$number"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  foreach entry $pins {
    [lindex $entry 0] connect $output
  }
  utl::info FLW 941 "Macro clock buffer $number drives [llength $pins] clock pins from [$source getName]"
  incr number
}
global_connect
detailed_placement

# Clock each macro pair 45 ps at SS ahead of the earliest register that drives it, the lead that its inputs' 50 ps hold needs at FF.
# Take the macro buffer's input from the latest net on the way up to the port that is early enough, then pad it with delay buffers.
set macro_lead 45.0
set tap_delay 20.0
set ::balance_round macro
set ::balance_count 0
proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival $iterm]
    }
  }
  return 0.0
}
for {set buffer_number 0} {$buffer_number < $number} {incr buffer_number} {
  estimate_parasitics -placement
  set buffer [$block findInst "clkbuf_macro_$buffer_number"]
  set macro_pins {}
  set data_pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend macro_pins $iterm
    set macro_name [[$iterm getInst] getName]
    foreach pattern {addr_in* wd_in* we_in ce_in} {
      lappend data_pins {*}[get_pins "$macro_name/$pattern"]
    }
  }
  set earliest 1e9
  foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {[llength $clock_pin]} {
      set earliest [expr {min($earliest, [get_property $clock_pin arrival_max_rise])}]
    }
  }
  set buffer_delay [expr {[pin_arrival [lindex $macro_pins 0]] - [pin_arrival [$buffer findITerm A]]}]
  set wanted [expr {$earliest - $macro_lead - $buffer_delay}]
  set source [[$buffer findITerm A] getNet]
  while {[net_arrival $source] + $tap_delay > $wanted} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set source [[[$driver getInst] findITerm A] getNet]
  }

  # Tap the source through a buffer beside its driver, so that the wire to the macro row loads the H-tree with one pin only
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set tap [odb::dbInst_create $block $buffer_master "clkbuf_macro_tap_$buffer_number"]
  set tap_net [odb::dbNet_create $block "clknet_macro_tap_$buffer_number"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $source
  [$tap findITerm Y] connect $tap_net
  lassign [$driver getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap_net
  estimate_parasitics -placement
  set count [expr {int(floor(($wanted - [net_arrival $tap_net]) / $step_delay))}]
  if {$count > 0} {
    delay_branch [$buffer findITerm A] $count $delay_master
  }
  utl::info FLW 944 [format "Macro clock buffer %d: earliest driving register at %.1f ps, tapped from %s at %.1f ps, %d delay buffers" \
    $buffer_number $earliest [$source getName] [net_arrival $source] [expr {max($count, 0)}]]
}
detailed_placement

# Reorder the chains by leaf gate, now that the gates are placed
source flow/scan_reorder.tcl

# Fix every clock cell where it stands, so that hold repair and legalisation move only the logic around the tree
set fixed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {[string match ICG* [$master getName]] || ($output ne "" && [$output getSigType] eq "CLOCK")} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::info FLW 947 "Fixed $fixed clock cells in place"

# Read the constraints again with the tree built, so that port budgets count from the mean arrival
set ::clock_tree_built 1
source $::env(SAMOA_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold against the built tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
