# Before global placement

# Hold scan_enable at 0 for the timing-driven net weights, as in the func mode. Left free, the
# scan enable pins are the flow view's worst endpoints (-761 ps at the end of pass-14's global
# placement, against -211 ps for the allocation path in func), so the weights went to the scan
# enable tree rather than to the allocation path. global_place_post.tcl frees the port again.
set_case_analysis 0 [get_ports scan_enable]

# Fix the core copies of the group maps and limits in the middle of the centre gap
# Only descriptor intake reads them, beside the tracker and the fetch in the gap, and they load
# from the register block through a handshake that leaves them a whole period. Left free, global
# placement pulled them to the register block's command registers in the west column, and the
# allocation logic and the descriptor group registers followed them there (pass-14, trials t1
# and t2). global_place_post.tcl frees them again for legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]] : [continue]}
}]]
if {[llength $macros] < 2} {
  error "copy_place: found [llength $macros] macros"
}
set widest 0
for {set i 1} {$i < [llength $macros]} {incr i} {
  set space [expr {[lindex $macros $i 0] - [lindex $macros [expr {$i - 1}] 1]}]
  if {$space > $widest} {
    set widest $space
    set gap_x [expr {([lindex $macros $i 0] + [lindex $macros [expr {$i - 1}] 1]) / 2}]
    set gap_y [expr {([lindex $macros $i 2] + [lindex $macros $i 3]) / 2}]
  }
}

# Stack each group's clock gate, map and limit in a column, one column a group
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_pitch [expr {48 * $site_width}]
set copy_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.u_core\.g_copy\\?\[(\d+)\\?\]\.(u_copy_gate|mask_q|limit_q)} [$inst getName] -> group]} {
    dict lappend copy_cells $group $inst
  }
}
if {[dict size $copy_cells] != 8} {
  error "copy_place: found the copies of [dict size $copy_cells] groups, expected 8"
}
set fixed 0
dict for {group insts} $copy_cells {
  set x [expr {$gap_x + ($group - 3.5) * $column_pitch}]
  set x [expr {$site_width * round($x / double($site_width))}]
  set y [expr {$gap_y - [llength $insts] / 2 * $row_height}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set y [expr {$y + $row_height}]
    incr fixed
  }
}
puts [format "copy_place: %d copy cells fixed in 8 columns about (%.1f, %.1f) um" $fixed \
  [expr {$gap_x / double($dbu)}] [expr {$gap_y / double($dbu)}]]
