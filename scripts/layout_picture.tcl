# Placed shapes for the layout picture

if {![info exists ::env(PICTURE_DB)] || ![file exists $::env(PICTURE_DB)]} {
  puts "layout_picture: no database"
  exit 1
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]

# Write the die, the cells by kind, the macros and the pins in database units
proc box_line {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
box_line $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$inst getBBox]
  } elseif {[string match SDFH* [$master getName]]} {
    box_line $out flop [$inst getBBox]
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    box_line $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9}} continue
      box_line $out pin $box
    }
  }
}

# Write the wide supply straps
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        box_line $out [string tolower $supply] $box
      }
    }
  }
}
close $out
puts "layout_picture: wrote $::env(PICTURE_SHAPES)"
