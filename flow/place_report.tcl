# Placed timing at the slow corner

set report_dir $::env(REPORTS_DIR)
estimate_parasitics -placement

# Report the worst setup paths with derates and uncertainty from the SDC
report_checks -path_delay max -scenes slow -group_path_count 100 -sort_by_slack -format end -digits 1 \
  > $report_dir/3_place_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_dir/3_place_setup_slow.rpt
set slow [sta::find_scene slow]
set wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
puts [format "place: slow corner setup WNS %.1f ps, TNS %.1f ps" $wns $tns]

# Report utilization and the Vt mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "place: utilization %.1f%% (%.1f of %.1f um2), %d cells, %.1f%% SLVT" \
  $utilization $area $core_area $cells $slvt_share]

# Write the figures for the run table
set channel [open $report_dir/3_place_summary.txt w]
puts $channel [format "setup_wns_slow_ps %.1f\nsetup_tns_slow_ps %.1f\nutilization_pct %.2f\ncells %d\nslvt_pct %.2f" \
  $wns $tns $utilization $cells $slvt_share]
close $channel
