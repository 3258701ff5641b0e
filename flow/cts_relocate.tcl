# Clock buffers beside their loads

# Move each tree buffer that legalization left more than 10 um outside its loads back to their
# centre, then legalize again. The tree builder places buffers over the macros, and legalization
# had put some in the channel west of bank 1 while all their registers lay in the centre gap. Their
# nets then had to cross the macro on M6, where the score bus and the bank write data leave no
# room, and the global route took them round below the macro row, 100 ps late at the fast corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {10.0 * $dbu}]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst getSourceType] ne "TIMING" || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  lassign [$driver getAvgXY] found x y
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set outside [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
  if {$outside <= $reach} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {int(($x0 + $x1) / 2 - $width / 2)}] [expr {int(($y0 + $y1) / 2 - $height / 2)}]
  incr moved
}
puts "cts: moved $moved tree buffers back beside their loads"
detailed_placement
