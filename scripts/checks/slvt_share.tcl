# SLVT share of the standard cells

set check_name slvt_share
source [file join [file dirname [info script]] common.tcl]

set odb [option odb [file join $::results 6_final.odb]]
set limit [option limit 28.0]
read_db_file $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count standard cell instances by threshold voltage
# Fill, decap (class CORE SPACER) and tap cells are left out, as are macros.
set counts [dict create SL 0 L 0 R 0 other 0]
set areas [dict create SL 0.0 L 0.0 R 0.0 other 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    set flavor other
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  fail "no standard cells in $odb"
}
set area [tcl::mathop::+ {*}[dict values $areas]]
progress [format "%-6s %8s %7s %10s %7s" flavor cells share "area um2" share]
foreach flavor {SL L R other} {
  progress [format "%-6s %8d %6.2f%% %10.1f %6.2f%%" $flavor [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $cells}] [dict get $areas $flavor] \
    [expr {100.0 * [dict get $areas $flavor] / $area}]]
}

# Judge the share of instances
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set figure [format "%.2f%% SLVT (%d of %d cells, instances counted), limit %.1f%%" $share [dict get $counts SL] $cells $limit]
if {$share > $limit} {
  fail $figure
}
pass $figure
