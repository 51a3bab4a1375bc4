# Samoa-RCE detailed routing in steps, within the machine's memory
#
# The router works the die in windows of a few global-routing cells and keeps
# every finished window of a batch (up to 1,024 windows, a quarter of the die
# in a checkerboard) in memory until the batch ends. Most of what a finished
# window keeps does not shrink with the window: on this block, stock
# seven-cell windows held 31 GB at a fifth of the first pass and 46.6 GB at
# four fifths, on a 47 GB machine, whatever the thread count; three-cell
# windows held 25 GB before the first tenth; fourteen-cell windows held
# 21.7 GB at two fifths and did the same work in the same thread time
# (runs/detailed_routing.rst). The flow therefore starts the router with
# -single_step_dr (flow/config_route.mk) and steps it here through the
# router's own schedule of passes, with wider windows wherever a pass works on
# many windows at once:
#   - every pass that rips up all nets takes ROUTE_WINDOW cells;
#   - a pass that repairs violations takes the stock window once fewer than
#     ROUTE_WIDE_BELOW violations are left, since it then opens only the
#     windows that hold one, and ROUTE_WINDOW cells before that.
# The stock schedule also widens a repair window when a pass finds
# congestion; the stepped schedule does not.

set window $::env(ROUTE_WINDOW)
set wide_below $::env(ROUTE_WIDE_BELOW)
set last_pass $::env(ROUTE_LAST_PASS)

# The router's stock costs and its schedule: window, offset, maze passes,
# route-shape cost, marker cost, fixed-shape cost, marker decay, rip-up mode
# (0 violations only, 1 all nets, 2 near violations) and guide following
set s 8
set m 32
set schedule [list \
  [list 7  0  3 $s 0 $s 0.95 1 1] \
  [list 7 -2  3 $s $s $s 0.95 1 1] \
  [list 7 -5  3 $s $s $s 0.95 1 1]]
foreach offset {0 -1 -2 -3 -4 -5 -6} {
  lappend schedule [list 7 $offset 8 $s $m [expr {2 * $s}] 0.95 0 0]
}
foreach offset {0 -1 -2 -3 -4 -5 -6} fixed {3 3 3 3 3 4 4} {
  lappend schedule [list 7 $offset 8 [expr {2 * $s}] $m [expr {$fixed * $s}] 0.95 0 0]
}
lappend schedule [list 7 -3 8 $s $m [expr {4 * $s}] 0.95 1 0]
foreach offset {0 -1 -2 -3 -4} fixed {4 4 10 10 10} {
  lappend schedule [list 7 $offset 8 [expr {4 * $s}] $m [expr {$fixed * $s}] 0.95 0 0]
}
lappend schedule [list 7 -5 8 $s $m [expr {10 * $s}] 0.95 2 0]
lappend schedule [list 7 -6 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0 0]
lappend schedule [list 5 -2 8 $s $m [expr {10 * $s}] 0.95 1 0]
foreach offset {0 -1 -2 -3} {
  lappend schedule [list 7 $offset 8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.95 0 0]
}
lappend schedule [list 7 -4 8 $s $m [expr {50 * $s}] 0.95 2 0]
foreach offset {-5 -6} {
  lappend schedule [list 7 $offset 8 [expr {8 * $s}] [expr {2 * $m}] [expr {50 * $s}] 0.95 0 0]
}
lappend schedule [list 3 -1 8 $s $m [expr {50 * $s}] 0.95 1 0]
foreach offset {0 -1 -2} {
  lappend schedule [list 7 $offset 8 [expr {16 * $s}] [expr {4 * $m}] [expr {50 * $s}] 0.95 0 0]
}
lappend schedule [list 7 -3 8 $s $m [expr {50 * $s}] 0.95 2 0]
foreach offset {-4 -5} {
  lappend schedule [list 7 $offset 8 [expr {16 * $s}] [expr {4 * $m}] [expr {50 * $s}] 0.95 0 0]
}
lappend schedule [list 7 -6 8 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.99 0 0]
lappend schedule [list 3 -2 8 $s $m [expr {100 * $s}] 0.99 1 0]
foreach offset {0 -1 -2 -3 -4 -5 -6} mode {0 0 2 0 0 0 0} {
  if {$mode == 2} {
    lappend schedule [list 7 $offset 16 $s $m [expr {100 * $s}] 0.99 2 0]
  } else {
    lappend schedule [list 7 $offset 16 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.99 0 0]
  }
}
lappend schedule [list 3 0 8 $s $m [expr {100 * $s}] 0.99 1 0]
foreach offset {0 -1 -2 -3 -4 -5 -6} mode {0 2 0 0 0 0 0} {
  if {$mode == 2} {
    lappend schedule [list 7 $offset 32 $s $m [expr {100 * $s}] 0.999 2 0]
  } else {
    lappend schedule [list 7 $offset 32 [expr {32 * $s}] [expr {8 * $m}] [expr {100 * $s}] 0.999 0 0]
  }
}
lappend schedule [list 3 -1 8 $s $m [expr {100 * $s}] 0.999 1 0]
foreach offset {0 -1 -2 -3 -4 -5 -6} mode {2 0 0 0 0 0 0} {
  if {$mode == 2} {
    lappend schedule [list 7 $offset 64 $s $m [expr {100 * $s}] 0.999 2 0]
  } else {
    lappend schedule [list 7 $offset 64 [expr {64 * $s}] [expr {16 * $m}] [expr {100 * $s}] 0.999 0 0]
  }
}
if {[llength $schedule] != 65} {
  error "route_steps: the schedule has [llength $schedule] passes, not 65"
}

# Step through the passes until no violation is left after the third
set pass 0
foreach step $schedule {
  if {$pass > $last_pass} {
    break
  }
  lassign $step size offset maze shape_cost marker_cost fixed_cost decay mode guide
  # The router has no count before its first pass
  set before -1
  if {$pass > 0} {
    set before [drt::detailed_route_num_drvs]
  }
  if {$mode == 1 || $before < 0 || $before >= $wide_below} {
    set size $window
  }
  # Keep the offset inside the window
  if {-$offset >= $size} {
    set offset [expr {-(-$offset % $size)}]
  }
  puts "route_steps: pass $pass, window $size offset $offset, rip-up mode $mode, $before violations before"
  drt::step_dr $size $offset $maze $shape_cost $marker_cost $fixed_cost $decay $mode $guide
  set after [drt::detailed_route_num_drvs]
  puts "route_steps: pass $pass left $after violations"
  incr pass
  if {$pass >= 3 && $after == 0} {
    break
  }
}
drt::step_end
puts "route_steps: stepped routing ended after $pass passes with [drt::detailed_route_num_drvs] violations"

# Repair antennas as the stock flow does, for at most ROUTE_ANTENNA_ROUNDS rounds, each rerouting incrementally;
# stop when the repair inserts nothing, since the kit has no diode cell and a reroute would change nothing
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
set antenna_rounds 0
while {$antenna_rounds < $::env(ROUTE_ANTENNA_ROUNDS) && [check_antennas]} {
  incr antenna_rounds
  if {![repair_antennas]} {
    puts "route_steps: antenna round $antenna_rounds inserted nothing, so the violations above stand"
    break
  }
  puts "route_steps: antenna round $antenna_rounds, rerouting"
  detailed_route {*}$route_args
}

