# Hand-off view check

foreach name {VIEWS_CHECK VIEWS_DESIGN VIEWS_OUT VIEWS_WORK VIEWS_CORNER VIEWS_SDC VIEWS_PARASITICS} {
  if {![info exists ::env($name)]} {
    puts "check_views: $name is not set"
    exit 1
  }
}
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set part $::env(VIEWS_CHECK)
set failures 0

proc miss {text} {
  incr ::failures
  puts "check_views: MISS $text"
}

# Run a read-back command and count each warning it gives as a miss, since a name that the reader cannot match leaves
# its object untimed or unannotated
proc read_back {what command} {
  if {[info commands utl::redirectStringBegin] ne ""} {
    utl::redirectStringBegin
    set code [catch {uplevel #0 $command} result]
    set text [utl::redirectStringEnd]
  } else {
    sta::redirect_string_begin
    set code [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
  }
  if {[string trim $text] ne ""} {
    puts [string trimright $text]
  }
  if {$code} {
    miss "$what stopped: $result"
    return 0
  }
  set warnings [regexp -all -line {^(Warning|\[WARNING)} $text]
  if {$warnings} {
    miss "$what gave $warnings warnings"
    return 0
  }
  puts "check_views: $what read back without a warning"
  return 1
}

# Give each port's worst setup and hold slack for every clock, with input and output delays of zero on every port and
# paths between different clocks left out. The block and each model are measured alike.
proc port_slacks {} {
  set clocks [all_clocks]
  foreach from $clocks {
    foreach to $clocks {
      if {$from ne $to} {
        set_false_path -from $from -to $to
      }
    }
  }
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set figures {}
  foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port [concat $inputs $outputs] {
      foreach {kind property} {setup slack_max hold slack_min} {
        set slack [get_property $port $property]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          lappend figures [list [get_name $clock] [get_full_name $port] $kind $slack]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
  return $figures
}

# Give the drivers that the annotation report lists and that have a load, since a driver without one gets no parasitics
proc loaded_drivers {report} {
  set loaded {}
  foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net in {"" NULL}} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  return $loaded
}

# Read the corner's cell libraries, whose own warnings belong to the kit
proc read_cell_libraries {} {
  puts "check_views: reading the $::corner cell libraries"
  sta::redirect_string_begin
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  sta::redirect_string_end
}

# Link the netlist and annotate the corner's SPEF
proc read_block {} {
  global design corner
  read_cell_libraries
  set netlist $::env(VIEWS_OUT)/$design.v
  if {![file exists $netlist]} {
    miss "no $netlist"
    return 0
  }
  read_back "the netlist" [list read_verilog $netlist]
  if {![read_back "linking $design" [list link_design $design]]} {
    return 0
  }
  puts "check_views: the netlist links with [sta::network_leaf_instance_count] cells and [llength [get_ports *]] ports"

  if {$::env(VIEWS_PARASITICS) eq "placement"} {
    puts "check_views: the models rest on placement estimates, so no SPEF is read"
    return 1
  }
  set spef $::env(VIEWS_OUT)/${design}_$corner.spef
  if {![file exists $spef]} {
    miss "no $spef"
    return 0
  }
  read_back "the $corner SPEF" [list read_spef $spef]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    miss "no annotation report for $spef"
  } elseif {[llength [set missing [loaded_drivers $report]]]} {
    miss "$spef leaves [llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 4]"
  } else {
    puts "check_views: $spef annotates every loaded driver ($unannotated drivers without a load have none)"
  }
  return 1
}

set ::clock_tree_built 1

# Netlist, SPEF and one mode's SDC, as integration reads them
if {$part eq "readback"} {
  if {[read_block]} {
    if {[read_back "[file tail $::env(VIEWS_SDC)]" [list read_sdc $::env(VIEWS_SDC)]]} {
      set_propagated_clock [all_clocks]
      puts "check_views: at $corner with [file tail $::env(VIEWS_SDC)], for the record:"
      report_worst_slack -max -digits 1
      report_worst_slack -min -digits 1
    }
  }
}

# The block's own port timing, for the models to be compared with
if {$part eq "block" && $::env(VIEWS_PARASITICS) eq "placement"} {
  miss "the models rest on placement estimates, which OpenSTA cannot repeat, so write them from the routed database"
} elseif {$part eq "block"} {
  if {[read_block] && [read_back "[file tail $::env(VIEWS_SDC)]" [list read_sdc $::env(VIEWS_SDC)]]} {
    set_propagated_clock [all_clocks]
    set figures [port_slacks]
    set channel [open $::env(VIEWS_FIGURES) w]
    foreach figure $figures {
      puts $channel $figure
    }
    close $channel
    puts "check_views: [llength $figures] port slacks of the block at $corner in $::env(VIEWS_FIGURES)"
  }
}

# The abstract and the corner's model on a top that instantiates the block
if {$part eq "model"} {
  foreach name {VIEWS_TECH_LEF VIEWS_CORNERS VIEWS_SUPPLY_LAYERS VIEWS_FIGURES VIEWS_TOLERANCE} {
    if {![info exists ::env($name)]} {
      puts "check_views: $name is not set"
      exit 1
    }
  }
  set lef $::env(VIEWS_OUT)/$design.lef
  set liberty $::env(VIEWS_OUT)/${design}_$corner.lib
  set hold $::env(VIEWS_OUT)/${design}_${corner}_hold.lib
  foreach view [list $lef $liberty $hold $::env(VIEWS_FIGURES)] {
    if {![file exists $view]} {
      miss "no $view"
      exit 1
    }
  }
  read_lef $::env(VIEWS_TECH_LEF)
  read_back "the abstract" [list read_lef $lef]
  read_back "the $corner model" [list read_liberty -max $liberty]
  read_back "the $corner hold model" [list read_liberty -min $hold]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL" || [get_lib_cells -quiet ${design}_$corner/$design] eq ""} {
    miss "the abstract or the $corner model holds no $design"
    exit 1
  }

  # Require the supply pins on the supply layers
  foreach supply {POWER GROUND} {
    set layers {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne $supply} continue
      foreach mpin [$mterm getMPins] {
        lappend layers {*}[lmap box [$mpin getGeometry] {[$box getTechLayer] getName}]
      }
    }
    if {[lsort -unique $layers] ne [lsort $::env(VIEWS_SUPPLY_LAYERS)]} {
      miss "the abstract's $supply pins lie on {[lsort -unique $layers]}, not on {$::env(VIEWS_SUPPLY_LAYERS)}"
    }
  }

  # Write a top whose ports take the block's names
  set buses [dict create]
  set directions [dict create]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    lappend pins $name
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set top $::env(VIEWS_WORK)/views_top_$corner.v
  set channel [open $top w]
  puts $channel "module views_top ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    if {[llength $bits]} {
      puts $channel "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
    } else {
      puts $channel "  [dict get $directions $base] $base;"
    }
  }
  puts $channel "  $design u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_back "the top" [list read_verilog $top]
  if {![read_back "linking the top" {link_design views_top}]} {
    exit 1
  }

  # Require the model's pins to be the abstract's
  set names [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]
  set bits [lsort [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]]
  foreach bus [lsort -unique [lmap name [lsearch -all -inline $bits {*\[*}] {lindex [split $name "\["] 0}]] {
    set bits [lsearch -all -inline -not -exact $bits $bus]
  }
  if {$bits ne [lsort $pins]} {
    miss "the $corner model's [llength $bits] pins differ from the abstract's [llength $pins] signal pins"
  } else {
    puts "check_views: the $corner model and the abstract have the same [llength $pins] signal pins"
  }

  # Read the latest insertion of each clock pin from every corner's model
  set insertion [dict create]
  foreach other $::env(VIEWS_CORNERS) {
    set file $::env(VIEWS_OUT)/${design}_$other.lib
    if {![file exists $file]} {
      miss "no $file"
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach chunk [lrange [split [string map {pin( \x01} $text] \x01] 1 end] {
      if {[regexp {^"?([^")]+)"?\)} $chunk -> pin]
          && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $chunk -> latest]} {
        dict set insertion $pin $other $latest
      }
    }
  }
  if {![dict size $insertion]} {
    miss "the models give no clock pin an insertion delay"
  }
  dict for {pin corners} $insertion {
    puts "check_views: latest insertion at $pin [join [lmap {other latest} $corners {format "%s %.1f ps" $other $latest}] {, }]"
    # Require the slow corner's insertion above the others', which catches a model timed with the slow corner's libraries
    if {[dict exists $corners SS]} {
      dict for {other latest} $corners {
        if {$other ne "SS" && $latest >= [dict get $corners SS]} {
          miss "the $other model's insertion at $pin is not below the SS model's"
        }
      }
    }
  }

  # Time the top with the model as the block was timed, and compare port by port
  if {[read_back "[file tail $::env(VIEWS_SDC)] on the top" [list read_sdc $::env(VIEWS_SDC)]]} {
    set_propagated_clock [all_clocks]
    set model [dict create]
    set channel [open $::env(VIEWS_WORK)/model_$corner.txt w]
    foreach figure [port_slacks] {
      dict set model [lrange $figure 0 2] [lindex $figure 3]
      puts $channel $figure
    }
    close $channel
    set block [dict create]
    set channel [open $::env(VIEWS_FIGURES)]
    foreach line [split [string trim [read $channel]] "\n"] {
      dict set block [lrange $line 0 2] [lindex $line 3]
    }
    close $channel
    set tolerance $::env(VIEWS_TOLERANCE)
    set worst 0.0
    set worst_key {}
    set outside {}
    set absent {}
    dict for {key slack} $block {
      if {![dict exists $model $key]} {
        lappend absent $key
        continue
      }
      set difference [expr {[dict get $model $key] - $slack}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_key $key
      }
      if {abs($difference) > $tolerance} {
        lappend outside [list {*}$key [format %.1f $slack] [format %.1f [dict get $model $key]]]
      }
    }
    set extra [lmap key [dict keys $model] {expr {[dict exists $block $key] ? [continue] : $key}}]
    puts "check_views: $corner, [dict size $block] port slacks of the block, [dict size $model] of the model, worst difference [format %.2f $worst] ps ($worst_key)"
    if {[llength $absent]} {
      miss "the $corner model times [llength $absent] port checks less than the block, such as [lrange $absent 0 3]"
    }
    if {[llength $extra]} {
      miss "the $corner model times [llength $extra] port checks that the block does not, such as [lrange $extra 0 3]"
    }
    if {[llength $outside]} {
      miss "[llength $outside] port slacks of the $corner model differ from the block's by more than $tolerance ps (clock, port, check, block, model), such as [lrange $outside 0 3]"
    }
  }
}

if {$part ni {readback block model}} {
  miss "no part $part"
}
if {$failures} {
  puts "check_views: FAIL, $part at $corner, $failures misses"
  exit 1
}
puts "check_views: PASS, $part at $corner"
