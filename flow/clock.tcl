# Samoa-RCE clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the macros' clock pins off the net before the tree is built, because the tree builder would give them a macro tree of their own and clock them far from the flops
set ::samoa_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::samoa_macro_clocks [list $pin [$pin getNet]]
  $pin disconnect
}
utl::info FLW 940 "Took [llength $::samoa_macro_clocks] macro clock pins off the tree"

# Split every clock gate into clones that drive their registers straight, with no tree below them.
# A group is halved across its longer side until its estimated load fits one ICGx5 at about 40 ps of slew at TT,
# so every register sits one gate below the tap trees and the leaf level is balanced by structure, not by delay buffers.
set ::leaf_cap_limit 26.0
set ::leaf_count_limit 32
# Keep each leaf net within 30 um of half perimeter, since a few sparse groups under the load limit spread over 100 um,
# and their routed leaf nets reached 600 ps of slew at SS
set ::leaf_extent_limit 30.0
set ::wire_cap_per_um 0.172
set ::register_pin_cap 0.63

proc leaf_load {group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap entry $group {lindex $entry 1}]
  set ys [lmap entry $group {lindex $entry 2}]
  set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set count [llength $group]
  # Steiner length of n points in a box: a trunk across the box and a stub to each point
  set wire [expr {max($width, $height) + 0.5 * $count * min($width, $height) / sqrt($count) + 1.0 * $count}]
  return [expr {$wire * $::wire_cap_per_um + $count * $::register_pin_cap}]
}

proc register_groups {pins} {
  set xs [lmap entry $pins {lindex $entry 1}]
  set ys [lmap entry $pins {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set extent [expr {double($width + $height) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $pins] <= 1 || ([llength $pins] <= $::leaf_count_limit && [leaf_load $pins] <= $::leaf_cap_limit && $extent <= $::leaf_extent_limit)} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]]] [register_groups [lrange $sorted $half end]]]
}

# Size a clone so that its delay matches an ICGx5 at the load limit, from the masters with the small 2.4 fF clock pin
set ::gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5}
proc gate_master {load} {
  set ratio [expr {$load / $::leaf_cap_limit}]
  foreach size $::gate_sizes drive {2 3 4 5} {
    if {$ratio <= $drive / 5.0 + 0.05} {
      return [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    }
  }
  return [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
}

# Give a tied enable its own tie cell beside the clone, since one tie cell across the die leaves the enables with a slow edge
proc own_tie {gate pin_name} {
  set block [ord::get_db_block]
  set pin [$gate findITerm $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} return
  set tie_master [[$driver getInst] getMaster]
  set name [string map {/ _} "[$gate getName]_tie"]
  set tie [odb::dbInst_create $block $tie_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm [[$driver getMTerm] getName]] connect $output
  $pin disconnect
  $pin connect $output
  lassign [$gate getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  incr ::tie_count
}

# Take a clone's test enable from the scan enable net of one of its registers, which is buffered near them
proc local_scan_enable {gate group} {
  foreach entry $group {
    set enable [[[lindex $entry 0] getInst] findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      [$gate findITerm SE] disconnect
      [$gate findITerm SE] connect [$enable getNet]
      return
    }
  }
}

set ::tie_count 0
set ::leaf_gates {}
set clone_count 0
set gates {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend gates $gate
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm $x $y]
  }
  if {![llength $pins]} continue

  set groups [register_groups $pins]
  set base [string map {/ _} [$gate getName]]
  set number 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
    set master [gate_master [leaf_load $group]]
    if {$number == 0} {
      set clone $gate
      $clone swapMaster $master
    } else {
      set clone [odb::dbInst_create $block $master "${base}_clone$number"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "[string map {/ _} [$gated getName]]_clone$number"]
      $output setSigType CLOCK
      [$clone findITerm GCLK] connect $output
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr clone_count
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    own_tie $clone ENA
    local_scan_enable $clone $group
    lappend ::leaf_gates $clone
    incr number
  }
}
utl::info FLW 942 "Split [llength $gates] clock gates into [llength $::leaf_gates] leaf gates ($clone_count clones), $::tie_count with a tie cell of their own"

# Check that every register of the core sits below a leaf gate, since the tap trees reach registers only through them
set direct {}
foreach clock_port {clk ring_clk} {
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend direct [[$iterm getInst] getName]
    }
  }
}
if {[llength $direct]} {
  utl::warn FLW 945 "[llength $direct] registers hang on a clock port without a gate: [lrange $direct 0 9]"
}

source flow/clock_trunk.tcl

# Find the ring clock's root through any single-load repeaters
set ring_net [[$block findBTerm ring_clk] getNet]
while {1} {
  set loads {}
  foreach iterm [$ring_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
  set ring_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Leave the tool the ring clock's small tree only, so that the core's tree stays as laid and the leaf gates drive their registers straight
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 14 -sink_clustering_max_diameter 40 \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [list [$ring_net getName]]]
utl::info FLW 946 "Tree builder arguments: $::env(CTS_ARGS)"

global_connect
detailed_placement
