# Samoa-RCE engineering change by threshold voltage on the routed database
#
# Mends the last slew, capacitance, setup and hold misses without moving a cell
# or a wire. In the kit's cell LEFs each of the 212 cells has the same outline,
# pins and obstructions in LVT, SLVT and RVT but for the threshold-voltage
# layers, so a swap between the flavours needs no placement or routing, only a
# new GDS. The drivers of pins over the slew or capacitance limit take SLVT
# first. Setup misses at SS take SLVT cells on their data paths, a round at a
# time; a swap of the round that pushes a hold path at SS or FF below where it
# stood is undone. Hold misses at FF and SS then give SLVT cells on their data
# paths back to LVT where the setup slack through the cell leaves room, and
# hold misses left after that make the cells on their paths one flavour
# slower, down to the kit's RVT, which has the same footprints again. Clock
# cells, clock gates and macros are left alone.
#
# Inputs (environment): ECO_IN, ECO_OUT, ECO_SDC, ECO_SLOW_LIBS, ECO_FAST_LIBS,
# ECO_REPORTS, FLOW_HOME, ECO_SPEF (the routed database's parasitics, from
# flow/eco_extract.tcl, read for both corners); ECO_SETUP_MARGIN
# and ECO_HOLD_MARGIN in ps (default 2 and 2), ECO_RVT_HOLD_MARGIN in ps (default 7).

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
file mkdir $::env(ECO_REPORTS)
set report [open $::env(ECO_REPORTS)/eco_vt.txt w]
proc note {text} {
  global report
  puts "eco_vt: $text"
  puts $report $text
  flush $report
}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2.0}]

read_db $::env(ECO_IN)
# The kit's RVT cells for the hold rounds, whose LEF the flow's stages before this one do not read
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
define_corners SS FF
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner FF $lib }
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source flow/setup.tcl
set_propagated_clock [all_clocks]

# The parasitics come from a session of its own (flow/eco_extract.tcl): extracting here would order the
# wires of every net in memory, and this session writes the database
set spef $::env(ECO_SPEF)
read_spef -corner SS $spef
read_spef -corner FF $spef
note "parasitics from $spef"

proc slack_summary {tag} {
  foreach corner {SS FF} {
    note "$tag $corner: setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] TNS [format %.1f [sta::total_negative_slack -corner $corner -max]], hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] TNS [format %.1f [sta::total_negative_slack -corner $corner -min]] (ps)"
  }
}
slack_summary before

set db [ord::get_db]
set block [ord::get_db_block]

# The master of another flavour (SL, L or R) with the same cell, or "" where the kit has none in the database
proc twin {master_name to} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base from] || $from eq $to} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# The logic cells on a path's data arrival, launch register included; clock cells, clock gates and macros stay
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} continue
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Read every path's cells before any swap, since a swap changes the timing graph under the paths found
proc cells_of_paths {paths} {
  set cells {}
  foreach path $paths {
    lappend cells [path_cells $path]
  }
  return $cells
}

proc endpoints_below {kind corner margin count} {
  return [find_timing_paths -path_delay $kind -corner $corner -slack_max [expr {$margin}] \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
}

proc worst {kind corner} {
  return [sta::worst_slack -corner $corner -$kind]
}

# Each changed cell's master before the change
set original [dict create]
proc swap {inst to} {
  global original
  set master [twin [[$inst getMaster] getName] $to]
  if {$master eq ""} {
    return 0
  }
  if {![dict exists $original [$inst getName]]} {
    dict set original [$inst getName] [[$inst getMaster] getName]
  }
  $inst swapMaster $master
  return 1
}

# Slew and capacitance: the driver of each pin over its limit at either corner takes SLVT, whose stronger
# drive sharpens the edges of the same wire. The violators come from the report, parsed line by line.
proc limit_violators {} {
  set path $::env(ECO_REPORTS)/eco_vt_limits.txt
  sta::redirect_file_begin $path
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set handle [open $path]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)$} $line -> pin]} {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "eco_vt: unparsed line of the limit report: $line"
    }
  }
  close $handle
  return $pins
}
set violators [limit_violators]
set drivers {}
foreach name $violators {
  set pin [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ne "NULL" && [lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
}
set count 0
foreach inst $drivers {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  incr count [swap $inst SL]
}
note "limits: [llength $violators] pins over the slew or capacitance limit, [llength $drivers] drivers, $count to SLVT, [llength [limit_violators]] pins over after"

# Setup at SS: take SLVT on the failing paths, worst first, a round at a time, while hold at both corners stays where it was
set hold_floor_ss [expr {min([worst min SS], $hold_margin)}]
set hold_floor_ff [expr {min([worst min FF], $hold_margin)}]
for {set round 1} {$round <= 12} {incr round} {
  set paths [endpoints_below max SS $setup_margin 400]
  if {![llength $paths]} break
  set count 0
  set round_cells {}
  foreach cells [cells_of_paths $paths] {
    foreach inst $cells {
      if {[swap $inst SL]} {
        incr count
        lappend round_cells $inst
      }
    }
  }
  sta::delays_invalid
  note "setup round $round: [llength $paths] endpoints under $setup_margin ps at SS, $count cells to SLVT, setup WNS at SS now [format %.1f [worst max SS]] ps"
  if {!$count} break
  # Undo the round's swaps on any hold path that they pushed under its floor
  foreach corner {SS FF} floor [list $hold_floor_ss $hold_floor_ff] {
    set undone 0
    foreach cells [cells_of_paths [endpoints_below min $corner [expr {$floor - 0.05}] 200]] {
      foreach inst $cells {
        if {[lsearch -exact $round_cells $inst] >= 0 && [string match *_SL [[$inst getMaster] getName]]} {
          swap $inst L
          incr undone
        }
      }
    }
    if {$undone} {
      sta::delays_invalid
      note "  $undone of the round's swaps undone for hold at $corner"
    }
  }
}

# Hold at FF and SS: give SLVT cells on the failing paths back to LVT where the setup slack through them leaves room
foreach corner {FF SS} {
  for {set round 1} {$round <= 6} {incr round} {
    set paths [endpoints_below min $corner $hold_margin 400]
    if {![llength $paths]} break
    set count 0
    set candidates {}
    foreach cells [cells_of_paths $paths] {
      foreach inst $cells {
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
        }
        if {$output eq ""} continue
        set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
        set room [get_property $pin slack_max]
        if {$room ne "" && $room > $setup_margin + 10.0 && [string match *_SL [[$inst getMaster] getName]]} {
          lappend candidates $inst
        }
      }
    }
    foreach inst [lsort -unique $candidates] {
      incr count [swap $inst L]
    }
    sta::delays_invalid
    note "hold round $round at $corner: [llength $paths] endpoints under $hold_margin ps, $count cells to LVT, hold WNS at $corner now [format %.1f [worst min $corner]] ps"
    if {!$count} break
  }
}

# Hold still under its margin at FF or SS: the cells on the failing paths take the next slower flavour, SLVT cells
# LVT and LVT cells the kit's RVT, whose cells have the same outline, pins and obstructions as LVT's but for the
# threshold-voltage layers. Launching flip-flops count, since their clock-to-output grows; clock gates and latches
# do not. A swap stands only where the setup slack through the cell at SS stays at least the round's margin and
# the cell's output keeps within its slew and capacitance limits. That margin, for hold and setup alike, is the own
# macro rule's 5 ps at the macro inputs with 2 ps for the difference between this session's timing and sign-off's.
set rvt_margin [expr {[info exists ::env(ECO_RVT_HOLD_MARGIN)] ? $::env(ECO_RVT_HOLD_MARGIN) : 7.0}]
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}
set limits_before [llength [limit_violators]]
set kept_back [dict create]
foreach corner {FF SS} {
  for {set round 1} {$round <= 6} {incr round} {
    set paths [endpoints_below min $corner $rvt_margin 400]
    if {![llength $paths]} break
    set candidates {}
    foreach cells [cells_of_paths $paths] {
      foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {([[$inst getMaster] isSequential] && ![regexp {^(SDF|DFF)} $master_name]) || [string match *_R $master_name] || [dict exists $kept_back [$inst getName]]} continue
        lappend candidates $inst
      }
    }
    set swapped {}
    foreach inst [lsort -unique $candidates] {
      set from [expr {[string match *_SL [[$inst getMaster] getName]] ? "SL" : "L"}]
      if {[output_pin $inst] ne "" && [swap $inst [expr {$from eq "SL" ? "L" : "R"}]]} {
        lappend swapped [list $inst $from]
      }
    }
    if {![llength $swapped]} {
      note "RVT round $round at $corner: [llength $paths] endpoints under $rvt_margin ps, no SLVT or LVT logic cell left on them"
      break
    }
    # Swap the round as a whole and recompute every delay before reading the slack through the cells: in this OpenROAD,
    # reading a pin's slack between single swaps left the timing graph stale (setup at SS read -1,183.3 ps after the
    # round, where a fresh session and a full recomputation read +3.5 ps)
    sta::delays_invalid
    set refused 0
    foreach entry $swapped {
      lassign $entry inst from
      set room [get_property [output_pin $inst] slack_max]
      if {$room eq "" || $room < $rvt_margin} {
        swap $inst $from
        dict set kept_back [$inst getName] 1
        incr refused
      }
    }
    sta::delays_invalid
    set count [expr {[llength $swapped] - $refused}]
    set round_from [dict create]
    foreach entry $swapped {
      lassign $entry inst from
      if {![string match *_$from [[$inst getMaster] getName]]} {
        dict set round_from [$inst getName] $from
      }
    }
    # Give back any swap whose output now breaks a slew or capacitance limit
    set undone 0
    foreach name [limit_violators] {
      set pin [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
      if {![llength $pin]} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst ne "NULL" && [dict exists $round_from [$inst getName]]} {
          swap $inst [dict get $round_from [$inst getName]]
          dict unset round_from [$inst getName]
          dict set kept_back [$inst getName] 1
          incr undone
          incr count -1
        }
      }
    }
    sta::delays_invalid
    note "RVT round $round at $corner: [llength $paths] endpoints under $rvt_margin ps, $count cells one flavour slower, $refused refused for setup, $undone given back for slew or capacitance, hold WNS at $corner now [format %.1f [worst min $corner]] ps"
    if {$count <= 0} break
  }
}
note "limits: $limits_before pins over the slew or capacitance limit before the RVT rounds, [llength [limit_violators]] after"

sta::delays_invalid
slack_summary after
set to_slvt 0
set to_lvt 0
set to_rvt 0
dict for {name from} $original {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now eq $from} continue
  if {[string match *_SL $now]} {
    incr to_slvt
  } elseif {[string match *_R $now]} {
    incr to_rvt
  } else {
    incr to_lvt
  }
}
note "cells changed: $to_slvt to SLVT, $to_lvt to LVT, $to_rvt to RVT"
foreach corner {SS FF} {
  foreach kind {max min} {
    foreach path [endpoints_below $kind $corner 0 20] {
      note "  left $corner [expr {$kind eq "max" ? "setup" : "hold"}] [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
    }
  }
}
write_db $::env(ECO_OUT)
close $report
