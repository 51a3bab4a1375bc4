# Abstract and netlist

foreach name {VIEWS_DB VIEWS_DESIGN VIEWS_TECH_LEF VIEWS_SUPPLY_LAYERS VIEWS_LEF VIEWS_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "write_views: $name is not set"
    exit 1
  }
}
set design $::env(VIEWS_DESIGN)

puts "write_views: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "write_views: the database holds [$block getName], not $design"
  exit 1
}

# Write the block abstract, with each occupied layer covered
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "write_views: wrote $::env(VIEWS_LEF)"

# Read it back into a database of its own
set fresh [odb::dbDatabase_create]
odb::read_lef $fresh $::env(VIEWS_TECH_LEF)
set abstract [[odb::read_lef $fresh $::env(VIEWS_LEF)] findMaster $design]
if {$abstract eq "NULL"} {
  puts "write_views: $::env(VIEWS_LEF) holds no macro $design"
  exit 1
}

# Compare its outline and pins with the block's
set die [$block getDieArea]
set outline [list [$die dx] [$die dy]]
if {[list [$abstract getWidth] [$abstract getHeight]] ne $outline} {
  puts "write_views: the abstract measures [$abstract getWidth] x [$abstract getHeight], the die $outline (database units)"
  exit 1
}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set pins [lsort [lmap mterm [$abstract getMTerms] {$mterm getName}]]
if {$pins ne $ports} {
  puts "write_views: the abstract's [llength $pins] pins differ from the block's [llength $ports] ports"
  exit 1
}

# Give each shape as layer and box, in die coordinates from the lower left corner
proc pin_shapes {boxes x0 y0} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
      [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
  }
  return [lsort $shapes]
}

# Require every pin's shapes on the layers and at the places of the block's own, and note its edge
set width [$die dx]
set height [$die dy]
set wrong {}
set edges [dict create]
foreach mterm [$abstract getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  set shapes [pin_shapes $boxes 0 0]
  set bterm [$block findBTerm $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $shapes] || $shapes ne [pin_shapes $boxes [$die xMin] [$die yMin]]} {
    lappend wrong $name
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [lindex $shapes 0] layer x_min y_min x_max y_max
  set edge [expr {$x_min <= 0 ? "west" : $x_max >= $width ? "east" : $y_min <= 0 ? "south" : $y_max >= $height ? "north" : "inside"}]
  dict incr edges "$edge $layer"
}
if {[llength $wrong]} {
  puts "write_views: [llength $wrong] pins of the abstract differ from the block's in layer or place, such as [lrange $wrong 0 4]"
  exit 1
}
dict for {place count} $edges {
  puts "write_views: $count signal pins on the $place"
}
if {[dict exists $edges inside]} {
  puts "write_views: some signal pins are inside the outline"
  exit 1
}

# Require the supply pins on the supply layers and obstructions on every other occupied layer
foreach supply {POWER GROUND} {
  set layers {}
  foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] ne $supply} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [lsort $::env(VIEWS_SUPPLY_LAYERS)]} {
    puts "write_views: the abstract's $supply pins lie on {$layers}, not on {$::env(VIEWS_SUPPLY_LAYERS)}"
    exit 1
  }
  puts "write_views: $supply pins on $layers"
}
set obstructed [lsort -unique [lmap box [$abstract getObstructions] {[$box getTechLayer] getName}]]
if {![llength $obstructed]} {
  puts "write_views: the abstract has no obstructions"
  exit 1
}
puts "write_views: the abstract reads back with [llength $pins] pins and obstructions on $obstructed"

# Write the netlist without fill, taps or other cells that have no signal pin
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {![llength $signals] || [string match ENDCAP* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} {
    incr removed
  }
}
puts "write_views: wrote $::env(VIEWS_NETLIST) without $removed physical-only instances of [llength $physical_only] masters"

