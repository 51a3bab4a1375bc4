# Scan chain trace

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scan_chains.tcl NETLIST TABLE ORDER"
  exit 2
}
lassign $argv netlist_file table_file order_file
set chains 21

# Give the net on a pin, or "open"
proc pin_net {pins pin} {
  if {[dict exists $pins $pin]} {
    return [dict get $pins $pin]
  }
  return "open"
}

# Read the drivers of the cells that a chain or its clock passes through
if {![file readable $netlist_file]} {
  puts stderr "scan_chains: cannot read $netlist_file"
  exit 1
}
puts "scan_chains: reading $netlist_file"
set channel [open $netlist_file r]
set statement ""
set driver [dict create]
set cells 0
set flop_count 0
while {[gets $channel line] >= 0} {
  if {$statement eq ""} {
    if {![regexp {^\s*(SDFH|BUF|HB|INV|CKINV|ICG|TIE)\S*\s} $line]} continue
  }
  append statement $line " "
  if {![string match {*);} [string trimright $line]]} continue
  regexp {^\s*(\S+)\s+(\\\S+\s|\S+)} $statement -> master name
  set pins [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $statement] {
    dict set pins $pin $net
  }
  set name [string trim $name]
  if {[string match SDFH* $master]} {
    incr flop_count
  }

  # Skip cells with an open output, such as the clock tree's dummy loads
  set output ""
  foreach pin {QN Y GCLK} {
    if {[dict exists $pins $pin]} {
      set output [dict get $pins $pin]
    }
  }
  if {$output eq "" && ![string match TIE* $master]} {
    set statement ""
    continue
  }
  switch -regexp $master {
    {^SDFH} {
      dict set driver $output [list flop $name [pin_net $pins SI] [pin_net $pins CLK]]
    }
    {^(BUF|HB)} {
      dict set driver $output [list buffer $name [pin_net $pins A]]
    }
    {^(INV|CKINV)} {
      dict set driver $output [list inverter $name [pin_net $pins A]]
    }
    {^ICG} {
      dict set driver $output [list gate $name [pin_net $pins CLK]]
    }
    {^TIE} {
      dict for {pin net} $pins {
        dict set driver $net [list constant $name]
      }
    }
  }
  incr cells
  set statement ""
}
close $channel
puts "scan_chains: $cells scan, buffer, inverter, clock gate and tie cells"

# Follow a clock pin back through buffers, inverters and clock gates to its port
set clock_of [dict create]
proc clock_port {net} {
  global driver clock_of
  set path {}
  while {![dict exists $clock_of $net]} {
    lappend path $net
    if {[regexp {^(clk|ring_clk)$} $net]} {
      dict set clock_of $net $net
      break
    }
    if {![dict exists $driver $net]} {
      dict set clock_of $net "none"
      break
    }
    set entry [dict get $driver $net]
    if {[lindex $entry 0] ni {buffer inverter gate}} {
      dict set clock_of $net "none"
      break
    }
    set net [lindex $entry 2]
  }
  set port [dict get $clock_of $net]
  foreach visited $path {
    dict set clock_of $visited $port
  }
  return $port
}

# Walk each chain from its scan output back to where it starts
set table [open $table_file w]
set order [open $order_file w]
set failures 0
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  set flops {}
  set parity 0
  set clocks {}
  set seen [dict create]
  set start ""
  while {$start eq ""} {
    if {[dict exists $seen $net]} {
      set start "a loop at $net"
      break
    }
    dict set seen $net 1
    if {[regexp {^scan_in\[\d+\]$} $net]} {
      set start $net
      break
    }
    if {[regexp {^\d*'[bh][01]$} $net]} {
      set start "constant $net"
      break
    }
    if {![dict exists $driver $net]} {
      set start "$net, driven by no scan, buffer or inverter cell"
      break
    }
    set entry [dict get $driver $net]
    switch [lindex $entry 0] {
      flop {
        lappend flops [lindex $entry 1]
        set parity [expr {!$parity}]
        dict set clocks [clock_port [lindex $entry 3]] 1
        set net [lindex $entry 2]
      }
      buffer {
        set net [lindex $entry 2]
      }
      inverter {
        set parity [expr {!$parity}]
        set net [lindex $entry 2]
      }
      default {
        set start "[lindex $entry 0] [lindex $entry 1]"
      }
    }
  }

  # Judge where it starts, its length and its clock
  set length [llength $flops]
  incr chained $length
  set clock [lindex [dict keys $clocks] 0]
  set own [expr {$start eq "scan_in\[$chain\]"}]
  set notes {}
  if {!$own} {
    lappend notes "starts at $start"
  }
  if {$length == 0} {
    lappend notes "holds no flop"
  }
  if {[dict size $clocks] > 1} {
    lappend notes "mixes clocks [dict keys $clocks]"
  }
  if {$length > 0 && $clock ni {clk ring_clk}} {
    lappend notes "clocked from $clock"
    set clock clk
  }
  set good [expr {![llength $notes]}]
  if {!$good} {
    incr failures
  }
  puts $table "$chain $length $parity [expr {$clock eq "ring_clk"}] $good"
  set index 0
  foreach flop [lreverse $flops] {
    puts $order "$chain $index $flop"
    incr index
  }
  puts [format "scan_chains: chain %2d  %5d flops  on %-8s  %s  %s" $chain $length $clock \
    [expr {$parity ? "inverting" : "in phase "}] [expr {$good ? "from scan_in\[$chain\]" : [join $notes ", "]}]]
}

# Count the flops that no chain reaches
set missing [expr {$flop_count - $chained}]
puts $table "$chains $missing 0 0 [expr {$missing == 0}]"
close $table
close $order
puts "scan_chains: $failures of $chains chains malformed, $chained of $flop_count scan flops on a chain"
