# Clock tree routed alone

proc stop {message} {
  puts "clock_predict: cannot run: $message"
  exit 1
}

foreach name {PREDICT_DB PREDICT_LIBS PREDICT_SDC PREDICT_CLASSES PREDICT_SPEF PREDICT_RULES PREDICT_WORK PREDICT_WINDOW PREDICT_REPAIR_PASSES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {PREDICT_DB PREDICT_SDC PREDICT_RULES} {
  if {![file exists $::env($name)]} {
    stop "no file $::env($name)"
  }
}
set start [clock seconds]

# Read the database
puts "clock_predict: reading $::env(PREDICT_DB)"
read_db $::env(PREDICT_DB)
set block [ord::get_db_block]

# Collect the nets of a clock from its port through buffers, inverters and clock gates
proc clock_nets {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no clock port $port_name"
  }
  set queue [list [$bterm getNet]]
  set nets {}
  set repeaters 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
      if {[string match BUF* [$master getName]]} {
        incr repeaters
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $nets $repeaters]
}

# Refuse a database without a built tree, since routing the port's net to every gate would predict nothing
lassign [clock_nets clk] core_nets core_repeaters
if {$core_repeaters == 0} {
  stop "clk reaches its gates through no buffer in $::env(PREDICT_DB); give a database with the clock tree built"
}
lassign [clock_nets ring_clk] ring_nets ring_repeaters
set keep [dict create]
foreach net [concat $core_nets $ring_nets] {
  dict set keep [$net getName] 1
}
puts "clock_predict: clk has [llength $core_nets] nets through $core_repeaters buffers, ring_clk [llength $ring_nets] nets"

# List each clk net's class for the correction of the extracted SPEF
source scripts/clock_classes.tcl
set classes [open $::env(PREDICT_CLASSES) w]
puts $classes "net class"
foreach net $core_nets {
  puts $classes "[$net getName] [clock_net_class $net]"
}
close $classes

# Route the whole design globally when the clock nets have no global routes yet (4_cts.odb), with the flow's layers and
# constraints, so that the clock nets go round the other nets' congestion as in the flow; a globally routed database
# keeps its own routes. Clock nets routed globally alone took the shortest paths, and on the tree of commit 51e3910 the
# leaf gates behind three nets that the flow had detoured then came 25 ps early.
set guided 0
foreach net [concat $core_nets $ring_nets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided == 0} {
  foreach lib $::env(PREDICT_LIBS) {
    read_liberty $lib
  }
  read_sdc $::env(PREDICT_SDC)
  source flow/route_layers.tcl
  puts "clock_predict: no global routes in the database, routing every net globally"
  # Find the pins' access points first, as the flow's stage does: without them the global route of 4_cts.odb of commit
  # 51e3910 kept its overflow after 30 extra iterations (GRT-0116), where the flow's needed 14
  pin_access
  global_route -congestion_iterations 30 -verbose
  puts "clock_predict: global route done at [expr {[clock seconds] - $start}] s"
} elseif {$guided < [llength $core_nets] + [llength $ring_nets]} {
  stop "only $guided of [expr {[llength $core_nets] + [llength $ring_nets]}] clock nets have global routes in $::env(PREDICT_DB)"
} else {
  puts "clock_predict: keeping the global routes of the database"
}

# Remove every other signal net and clear the clock nets' wires, so that only the clock nets are routed and extracted
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} continue
  odb::dbNet_destroy $net
  incr removed
}
foreach name [dict keys $keep] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Remove the cells that no clock net reaches, whose pins would only block the router
set cells 0
foreach inst [$block getInsts] {
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $keep [[$iterm getNet] getName]]} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    odb::dbInst_destroy $inst
    incr cells
  }
}
puts "clock_predict: removed $removed other signal nets and $cells cells that no clock net reaches"

# Route them in detail in one pass over the die, in windows of PREDICT_WINDOW global-routing cells, then repair violations
# in at most PREDICT_REPAIR_PASSES passes of the stock seven-cell window. Every window costs the router about the same
# with or without the other nets, about 15 minutes a pass at four threads, so the stock schedule's three passes over the
# die would take most of an hour; the first pass already sets the layers and lengths that extraction reads.
set window $::env(PREDICT_WINDOW)
set repair_passes $::env(PREDICT_REPAIR_PASSES)
detailed_route -single_step_dr -output_drc $::env(PREDICT_WORK)/route_drc.rpt -verbose 1
drt::step_dr $window 0 3 8 0 8 0.95 1 1
puts "clock_predict: routing pass over the die done at [expr {[clock seconds] - $start}] s with [drt::detailed_route_num_drvs] violations"
for {set pass 1} {$pass <= $repair_passes && [drt::detailed_route_num_drvs] > 0} {incr pass} {
  drt::step_dr 7 [expr {-($pass % 7)}] 8 8 32 16 0.95 0 0
  puts "clock_predict: repair pass $pass left [drt::detailed_route_num_drvs] violations"
}
set violations [drt::detailed_route_num_drvs]
drt::step_end
puts "clock_predict: detailed route done at [expr {[clock seconds] - $start}] s with $violations violations"

set unrouted 0
foreach name [dict keys $keep] {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  stop "$unrouted clock nets have no wires after detailed routing"
}

# Keep the routed clock nets for a look at their layers; written ahead of extraction, which reorders the wires in memory
if {[info exists ::env(PREDICT_ROUTED)] && $::env(PREDICT_ROUTED) ne ""} {
  write_db $::env(PREDICT_ROUTED)
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PREDICT_RULES)
set missing 0
foreach name [dict keys $keep] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && [$net getCapNodeCount] == 0} {
    incr missing
  }
}
if {$missing} {
  stop "extraction left $missing routed clock nets without parasitics"
}
write_spef $::env(PREDICT_SPEF)
puts "clock_predict: wrote $::env(PREDICT_SPEF) at [expr {[clock seconds] - $start}] s"
