# Stage timing report

# Write the worst setup endpoints at the slow corner, the worst hold endpoints at the fast
# corner and a summary, once as the flow times (scan_enable free) and once with scan_enable
# held at 0, as the functional mode is signed off.
proc report_stage {stage} {
  set report_dir $::env(REPORTS_DIR)
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set lines {}
  foreach view {flow func} {
    if {$view eq "func"} {
      set_case_analysis 0 [get_ports scan_enable]
    }
    report_checks -path_delay max -scenes slow -group_path_count 100 -sort_by_slack -format end -digits 1 \
      > $report_dir/${stage}_setup_slow_$view.rpt
    report_checks -path_delay min -scenes fast -group_path_count 100 -sort_by_slack -format end -digits 1 \
      > $report_dir/${stage}_hold_fast_$view.rpt
    set wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
    set hold_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
    set hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps at the slow corner; hold WNS %.1f ps at the fast corner, %.1f ps at the slow, TNS %.1f ps" \
      $stage $view $wns $tns $hold_fast $hold_slow $hold_tns]
    lappend lines [format "%s_setup_wns_slow_ps %.1f\n%s_setup_tns_slow_ps %.1f\n%s_hold_wns_fast_ps %.1f\n%s_hold_wns_slow_ps %.1f\n%s_hold_tns_fast_ps %.1f" \
      $view $wns $view $tns $view $hold_fast $view $hold_slow $view $hold_tns]
    if {$view eq "func"} {
      unset_case_analysis [get_ports scan_enable]
    }
  }

  # Count the area and the cells, without fill and taps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
  puts [format "%s: %d cells and macros, %.1f um2, %.1f%% of the core" $stage $cells $area $utilization]
  lappend lines [format "cells %d\narea_um2 %.1f\nutilization_pct %.2f" $cells $area $utilization]

  set channel [open $report_dir/${stage}_summary.txt w]
  puts $channel [join $lines "\n"]
  close $channel
}
