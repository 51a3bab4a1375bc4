# Samoa-RCE scan stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers, inverters and clock gates to its port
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
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops for short scan wires: up the west half of their strip, down the east half
proc snake {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# Collect the scan flops with their centres, by clock
set by_clock [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 930 "[$inst getName] is clocked from '$clock', neither clk nor ring_clk"
  }
  set box [$inst getBBox]
  dict lappend by_clock $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep the flops of one clock gate together within a strip, gates in order of their centres from west to east.
# Neighbours in a chain then share a leaf tree, and only the joins between gates can need hold buffers for shift.
proc by_gate {flops} {
  set groups [dict create]
  foreach entry $flops {
    dict lappend groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
  }
  set centres {}
  dict for {net members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / double([llength $members])}]
    lappend centres [list $net $x]
  }
  set order [lmap centre [lsort -real -index 1 $centres] {lindex $centre 0}]

  # Start and end the chain with the two gates that reach furthest south, next to the scan pins,
  # so that the placer does not pull a chain's head or tail away from its gate's leaf tree
  set lowest {}
  dict for {net members} $groups {
    lappend lowest [list $net [tcl::mathfunc::min {*}[lmap entry $members {lindex $entry 2}]]]
  }
  set lowest [lmap entry [lsort -real -index 1 $lowest] {lindex $entry 0}]
  set first [lindex $lowest 0]
  set order [concat [list $first] [lsearch -all -inline -not -exact $order $first]]
  if {[llength $lowest] > 1} {
    set last [lindex $lowest 1]
    set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]
  }

  set ordered {}
  foreach net $order {
    lappend ordered {*}[snake [dict get $groups $net]]
  }
  return $ordered
}

# Cut the core flops into 20 strips of equal count from west to east; the ring flops make chain 20
set core_chains 20
set core_flops [lsort -real -index 1 [dict get $by_clock clk]]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [by_gate [lrange $core_flops $first $last]]
}
lappend chains [by_gate [dict get $by_clock ring_clk]]

# Keep a synchronizer's first stage off the end of a chain, since the scan output would then read a metastable flop
proc is_first_stage {inst} {
  return [regexp {(^|[/.])meta(\\?\[\d+\\?\])?(\$\w+)?$} [$inst getName]]
}

# Stitch each chain: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set flops [lmap entry [lindex $chains $chain] {lindex $entry 0}]
  if {![llength $flops]} {
    utl::error FLW 931 "Scan chain $chain has no flops"
  }
  if {[is_first_stage [lindex $flops end]]} {
    set index [lindex [lsearch -not -all [lmap flop $flops {is_first_stage $flop}] 1] end]
    if {$index eq ""} {
      utl::error FLW 933 "Scan chain $chain holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Move scan_out off its tie cell and onto the last QN, then drop a tie that drives nothing
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 932 "Scan chain $chain: [llength $flops] flops on [expr {$chain < $core_chains ? "clk" : "ring_clk"}]"
}
