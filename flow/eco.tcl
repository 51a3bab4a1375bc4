# Samoa-RCE engineering change on the routed database
#
# Reads the router's database, extracts it, and mends what timing still misses
# with the routed wires: setup first, then hold at both corners, each with the
# flow's margins. New and resized cells are legalised with every other cell
# locked, the touched nets lose their wires, and global and detailed routing
# run again incrementally. Writes a report of the slack before and after.
#
# Inputs (environment): ECO_IN, ECO_OUT, ECO_SDC, ECO_SLOW_LIBS, ECO_FAST_LIBS,
# ECO_REPORTS, FLOW_HOME; the thread count comes from openroad -threads.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
file mkdir $::env(ECO_REPORTS)
set report [open $::env(ECO_REPORTS)/eco.txt w]
proc note {text} {
  global report
  puts "eco: $text"
  puts $report $text
  flush $report
}

read_db $::env(ECO_IN)
define_corners SS FF
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner FF $lib }
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires once and give both corners the result, as the kit has one set of rules
proc extract {tag} {
  set spef $::env(ECO_REPORTS)/$tag.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}

proc slack_summary {tag} {
  foreach corner {SS FF} {
    note "$tag $corner: setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] TNS [format %.1f [sta::total_negative_slack -corner $corner -max]], hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] TNS [format %.1f [sta::total_negative_slack -corner $corner -min]] (ps)"
  }
}

extract before
slack_summary before
set hold_paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 50 -endpoint_path_count 1 -slack_max 0]
note "hold endpoints below zero before the change: [llength $hold_paths]"
foreach path $hold_paths {
  note "  [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}

# Note every instance and its master, to find what the repair adds or resizes
set block [ord::get_db_block]
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

source $platform/fastroute.tcl
global_route -start_incremental

repair_timing -setup -skip_pin_swap -verbose
repair_timing -hold -hold_margin 10 -verbose

# Lock every cell that the repair left alone, and legalise the rest
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
note "instances added or resized: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Drop the wires of every net on a changed instance, so that routing redoes them
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets rerouted: [llength $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1

extract after
slack_summary after
write_db $::env(ECO_OUT)
close $report
