# Clock trunk repeater pitch

foreach name {PITCH_DB PITCH_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "trunk_pitch: cannot run: $name is not set"
    exit 1
  }
}
foreach lib $::env(PITCH_LIBS) {
  read_liberty $lib
}
read_db $::env(PITCH_DB)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/setup.tcl

# Estimate the clock wires on the trunk's layer, M5 unless PITCH_LAYER names another
set layer [expr {[info exists ::env(PITCH_LAYER)] && $::env(PITCH_LAYER) ne "" ? $::env(PITCH_LAYER) : "M5"}]
set_wire_rc -clock -layer $layer
puts "trunk_pitch: clock wires at $layer's resistance and capacitance"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# Lay a chain of eight BUFx16f along the south of the core at each pitch, clocked from its first input
set core [$block getCoreArea]
set results {}
foreach pitch {20 40 60 80 100 120 140 160 200} {
  set source [odb::dbNet_create $block "pitch_${pitch}_in"]
  set names {}
  for {set number 0} {$number < 8} {incr number} {
    set name "pitch_${pitch}_$number"
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block "${name}_out"]
    $source setSigType CLOCK
    [$buffer findITerm Y] connect $source
    $buffer setLocation [expr {[$core xMin] + round($number * $pitch * $dbu)}] [expr {[$core yMin] + round(2 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend names $name
  }
  create_clock -name pitch_$pitch -period 1000 [get_pins [lindex $names 0]/A]
  lappend results [list $pitch $names]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure two stages in the middle of each chain, where the input slew is the chain's own
puts "trunk_pitch: pitch (um), stage delay (ps), delay per length (ps/um), slew (ps)"
set best ""
foreach entry $results {
  lassign $entry pitch names
  set early [get_property [get_pins [lindex $names 3]/A] arrival_max_rise]
  set late [get_property [get_pins [lindex $names 5]/A] arrival_max_rise]
  set stage [expr {($late - $early) / 2}]
  set slew [get_property [get_pins [lindex $names 5]/A] slew_max_rise]
  puts [format "trunk_pitch: %4d %6.1f %6.3f %6.1f" $pitch $stage [expr {$stage / $pitch}] $slew]
  if {$best eq "" || $stage / $pitch < [lindex $best 1]} {
    set best [list $pitch [expr {$stage / $pitch}]]
  }
}
puts [format "trunk_pitch: fastest pitch %d um at %.3f ps/um" {*}$best]
