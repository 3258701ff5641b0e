# Global-route report

# Report timing on global-route parasitics. grt_map.tcl draws the congestion afterwards, and
# the router's own table in the log gives the overflow by layer.
source [file join [file dirname [info script]] stage_report.tcl]
report_stage 5_grt
