# Late flop for the clock check

foreach name {CHECK_DB CHECK_COPY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_check_bad: cannot run: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "clock_check_bad: cannot run: no database $::env(CHECK_DB)"
  exit 1
}
puts "clock_check_bad: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Tell whether a clock pin is fed from the port clk through buffers, inverters and clock gates
proc on_core_clock {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# Find the first scan flop on clk
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [on_core_clock [$inst findITerm CLK]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "clock_check_bad: cannot run: no scan flop on clk"
  exit 1
}

# Find the first macro on clk
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [on_core_clock [$inst findITerm clk]]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  puts "clock_check_bad: cannot run: no macro on clk"
  exit 1
}

# Put a chain of twenty small buffers, placed on the cell, between a clock pin and its clock net
proc delay_clock {block inst pin_name prefix} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set clock_pin [$inst findITerm $pin_name]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$inst getLocation] x y
  for {set number 0} {$number < 20} {incr number} {
    set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$number"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_net_$number"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $clock_pin connect $net
}

# Delay the flop's clock, which must fail skew
delay_clock $block $flop CLK late_clock
puts "clock_check_bad: [$flop getName] now takes its clock through 20 BUFx2 buffers"
puts "clock_check_bad: late flop [string map {\\ ""} [$flop getName]]/CLK"

# Delay the macro's clock, which must fail hold at its inputs
delay_clock $block $macro clk late_macro_clock
puts "clock_check_bad: [$macro getName] now takes its clock through 20 BUFx2 buffers"
puts "clock_check_bad: late macro [string map {\\ ""} [$macro getName]]"
global_connect

write_db $::env(CHECK_COPY)
puts "clock_check_bad: wrote $::env(CHECK_COPY)"
