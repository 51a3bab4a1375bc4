# Samoa-RCE scan chain reorder

set block [ord::get_db_block]

# Trace a pin's driver back through buffers to a flop or a port
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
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
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Order flops by nearest neighbour from a starting point, optionally keeping one for the end
proc nearest_order {flops start {last ""}} {
  set left [lsearch -all -inline -not -exact $flops $last]
  set order {}
  set here $start
  while {[llength $left]} {
    set best ""
    set best_distance 1e18
    foreach flop $left {
      set gap [distance $here $flop]
      if {$gap < $best_distance} {
        set best $flop
        set best_distance $gap
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here $best
  }
  if {$last ne ""} {
    lappend order $last
  }
  return $order
}

# Find each flop's successor in its chain
set successor [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    utl::error FLW 970 "Cannot trace the scan input of [$inst getName] to a flop or a port"
  }
  lassign $source kind object
  if {$kind eq "port"} {
    dict set heads $object $inst
  } else {
    dict set successor [$object getName] $inst
  }
}

# Reorder each chain on clk by leaf gate: the gates' groups in nearest-neighbour order, each group's flops likewise,
# with the chain's first and last flop kept, so that links are short and few of them join two leaf nets
set links_before 0
set links_after 0
set length_before 0
set length_after 0
set chains 0
dict for {port head} $heads {
  set chain [list $head]
  while {[dict exists $successor [[lindex $chain end] getName]]} {
    lappend chain [dict get $successor [[lindex $chain end] getName]]
  }
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set previous [lindex $chain [expr {$index - 1}]]
    set flop [lindex $chain $index]
    incr length_before [distance $previous $flop]
    if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr links_before
    }
  }

  set first [lindex $chain 0]
  set last [lindex $chain end]
  set groups [dict create]
  foreach flop $chain {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set first_group [[$first findITerm CLK] getNet]
  set last_group [[$last findITerm CLK] getNet]
  set ordered {}
  set here $first
  set remaining [dict keys $groups]
  while {[llength $remaining]} {
    if {![llength $ordered]} {
      set group $first_group
    } else {
      set group ""
      set best_distance 1e18
      foreach candidate $remaining {
        if {$candidate eq $last_group && [llength $remaining] > 1} continue
        foreach flop [dict get $groups $candidate] {
          set gap [distance $here $flop]
          if {$gap < $best_distance} {
            set group $candidate
            set best_distance $gap
          }
        }
      }
    }
    set members [dict get $groups $group]
    set keep [expr {$group eq $last_group ? $last : ""}]
    if {$group eq $first_group} {
      set members [lsearch -all -inline -not -exact $members $first]
      set part [concat [list $first] [nearest_order $members $first $keep]]
      if {$keep ne "" && [lindex $part end] ne $last} {
        set part [concat [lsearch -all -inline -not -exact $part $last] [list $last]]
      }
    } else {
      set part [nearest_order $members $here $keep]
    }
    lappend ordered {*}$part
    set here [lindex $ordered end]
    set remaining [lsearch -all -inline -not -exact $remaining $group]
  }
  if {[llength $ordered] != [llength $chain] || [lindex $ordered 0] ne $first || [lindex $ordered end] ne $last} {
    utl::error FLW 971 "Reorder of the chain from $port lost its ends or flops"
  }

  # Connect each scan input to its new predecessor's output
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set previous [lindex $ordered [expr {$index - 1}]]
    set flop [lindex $ordered $index]
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect [[$previous findITerm QN] getNet]
    incr length_after [distance $previous $flop]
    if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr links_after
    }
  }
  incr chains
}

# Remove buffers that drove only scan inputs and now drive nothing
set removed 1
set buffers_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    incr buffers_removed
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 972 [format "Reordered %d scan chains: links between leaf nets %d to %d, scan wire %.0f to %.0f um, %d buffers removed" \
  $chains $links_before $links_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $buffers_removed]
