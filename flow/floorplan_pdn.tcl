# Samoa-RCE power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the centre line of the first strap of two rails that alternate every half pitch, with VDD at vdd_at plus whole pitches (die coordinates)
proc first_strap {pitch vdd_at core_at} {
  set from_core [expr {fmod($vdd_at - $core_at + 10 * $pitch, $pitch)}]
  set rail [expr {$from_core < $pitch / 2 ? "POWER" : "GROUND"}]
  return [list -offset [expr {fmod($from_core, $pitch / 2)}] -starts_with $rail]
}

# Place each rail's bumps on its own 40 um grid, VDD at 20 um from the die origin and VSS 20 um further
set bump_pitch 40.0
set vdd_bump 20.0

# Cell grid: M1 and M2 rails, M5 to M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# Wide M8 rows every 10 um and an M9 column under each bump column
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 {*}[first_strap 20.0 $vdd_bump $core_y]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch $bump_pitch {*}[first_strap $bump_pitch $vdd_bump $core_x]

# Connect the layers. Vias between M6 and M7 and between M8 and M9 take a wider cut pitch, because pdngen's default arrays break the via spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid: M5 straps over the banks onto their M4 supply pins
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
