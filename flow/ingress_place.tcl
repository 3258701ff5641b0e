# Ingress register heights

# Put each ingress data register at the height of the wd_in pin that its bit is written to, with
# its place across the centre gap kept. Global placement pulled them to the top of the gap, near
# the R channel's pins, and the 256 wires to the banks' write registers then crowded M6 at the
# gap's west edge before spreading to the pins' heights.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set row_height 0.27
set heights [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^wd_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    lassign [$iterm getAvgXY] found x y
    dict set heights $bit [expr {$y / double($dbu)}]
  }
  break
}
set macro_bits [dict size $heights]
if {$macro_bits == 0} {
  error "ingress: no SRAM write data pins found"
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_fetch\.ingress_data_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
  set y [dict get $heights [expr {$bit % $macro_bits}]]
  set y [expr {$core_y0 + $row_height * round(($y - $core_y0 - $row_height / 2) / $row_height)}]
  lassign [$inst getLocation] x old_y
  $inst setLocation $x [expr {round($y * $dbu)}]
  incr moved
}
puts "ingress: $moved ingress data registers placed at the heights of their SRAM pins"
if {$moved == 0} {
  error "ingress: found no ingress data register"
}
