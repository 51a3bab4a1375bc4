# Clock net classes

# Name a clk net's class from its name and its driver: port, trunk, leg, htree_<level> below each tap, leaf_buffer
# (an H-tree net that drives leaf gates), leaf_gate (a gate's net to its registers) or macro
proc clock_net_class {net} {
  set name [$net getName]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return port
  }
  if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return leaf_gate
  }
  if {[regexp {^clk(net|delay)_macro} $name]} {
    return macro
  }
  if {[regexp {^clk_trunk_} $name]} {
    return trunk
  }
  if {[regexp {^clk_leg_} $name]} {
    return leg
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return leaf_buffer
    }
  }
  if {[regexp {^clk_tap_(west|east)((_[0-9]+)*)_net$} $name -> side digits]} {
    return "htree_[regexp -all {_} $digits]"
  }
  return other
}
