# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the core and the bottom of the macro row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set row_y0 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
    if {$row_y0 eq "" || $y < $row_y0} {
      set row_y0 $y
    }
  }
}
if {$row_y0 eq ""} {
  error "pdn: no macro row found"
}
set halo $::env(MACRO_ROWS_HALO_X)

# Align M8 and M9 with the bumps: the top's 8 um pitch, VDD centred 6 um and VSS 2 um past each
# multiple of 8 um from the die origin, so every 16 um pad on the 40 um bump grid covers two
# straps of each net. Offsets count from the core edge to the strap centre.
set top_pitch 8.0
set m9_offset [expr {fmod(6.0 - $core_x0 + 10 * $top_pitch, $top_pitch)}]
set m8_offset [expr {fmod(6.0 - $core_y0 + 10 * $top_pitch, $top_pitch)}]

# Rails and straps
# M6 lies under M8 of the same net, and M7 midway between the M5 pairs, so that the M5 to M8
# stacks over the macros cross no strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 1.944 -pitch 4.32 -offset 0.48 -snap_to_grid

# Place M7 without snapping. Snapped, its pitch became 8.704 um, the straps drifted onto the VSS
# M5 straps and pdngen dropped the VSS stacks over the middle of the macro row.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 1.56
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch $top_pitch -offset $m8_offset -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch $top_pitch -offset $m9_offset -snap_to_grid

# Keep M6 straps off the macro row, whose east-west tracks carry the score bus and the bank write data
set m6_pairs [expr {int(floor(($row_y0 - $halo - $core_y0 - $m8_offset - $top_pitch / 2 - 0.144) / $top_pitch)) + 1}]
puts "pdn: $m6_pairs M6 strap pairs below the macro row at $row_y0 um"
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 3.712 -pitch $top_pitch -offset $m8_offset -snap_to_grid \
  -number_of_straps $m6_pairs

# Connect the layers with cut pitches that the deck accepts (V6 and V7 cuts 45 nm apart, V8 57 nm).
# Over the macro row M5 meets M8 through one row of stacked cuts, whose small M6 pads leave the tracks free.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 1

# Reach the SRAM supply pins on M4 from the M5 straps over the macros
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo [lrepeat 4 $halo]
add_pdn_connect -grid sram -layers {M4 M5}
