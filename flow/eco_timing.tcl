# Samoa-RCE ECO timing by mode and corner

set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set sdc constraints/samoa_rce_$mode.sdc
set spef $::env(ECO_SPEF)
set target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 7.0}]
set output $::env(ECO_TIMING_OUT)
puts "eco_timing: $mode at $corner on $::env(ECO_IN)"

# Check the inputs before the long reads
foreach file [concat $::env(ECO_IN) $spef $sdc $::env(ECO_LIBS)] {
  if {![file readable $file]} {
    error "eco_timing: $file is missing"
  }
}

# Load one corner as sign-off does, libraries first
suppress_message STA 1212
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_db $::env(ECO_IN)

# Read the SPEF before the constraints, because the port delays take their reference pin from the extracted clock
# arrivals, and again after them, because the timer keeps the nets' reduced models from the first reading
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
sta::set_path_divider /
puts "eco_timing: parasitics from $spef"

# Count the nets the SPEF leaves unannotated
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "eco_timing: no count in the annotation report: $annotation"
}

# Write to a scratch file and rename it at the end, so that a failed session leaves no report
set scratch $output.partial
set report [open $scratch w]
proc fail {text} {
  global report scratch
  close $report
  file delete $scratch
  error "eco_timing: $text"
}
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "database $::env(ECO_IN)"
puts $report "parasitics $spef"
puts $report "unannotated drivers $unannotated"

# Name the register clock pins that the port delays count from
if {![llength [array names ::clock_arrival::chosen]]} {
  fail "the constraints took no reference pin for the port delays"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  puts $report "reference $clock $pin"
}

# Find the worst setup and hold paths
foreach kind {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no $check path in $mode at $corner"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no finite $check slack in $mode at $corner ($slack)"
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $report [format "worst %s %.1f %s %s" $check $slack $from $to]
  puts [format "eco_timing: worst %s %.1f ps, %s to %s" $check $slack $from $to]
}

# List every endpoint under the hold target
set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
puts $report [format "hold target %.1f" $target]
puts $report "hold endpoints [llength $paths]"
foreach path $paths {
  puts $report [format "hold %.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "eco_timing: [llength $paths] endpoints under $target ps of hold"

close $report
file rename -force $scratch $output
puts "eco_timing: wrote $output"
