# Setup slack of one stage's database

set check_name stage_margins
source [file join [file dirname [info script]] common.tcl]

set stage [option stage place]
set odb [option odb ""]
if {$stage ni {place cts grt}} {
  fail "unknown stage '$stage'"
}
if {$odb eq ""} {
  fail "no database given for $stage"
}

read_corners
read_db_file $odb
read_layer_rc

# Estimate the wires as the flow does at this stage
# After the tree, the constraints are read again so that port budgets count from the mean clock
# arrival with the estimated wires in place. The margins are those of the func mode, which holds
# scan_enable at 0 as sign-off does. The flow leaves scan_enable free only to repair hold on the
# shift paths, whose 1 GHz setup figures belong to no mode.
set tree_built [expr {$stage ne "place"}]
read_constraints func $tree_built
if {$stage eq "grt"} {
  progress "estimating parasitics from the global routes"
  estimate_parasitics -global_routing
} else {
  progress "estimating parasitics from the placement"
  estimate_parasitics -placement
}
if {$tree_built} {
  read_constraints func $tree_built
}

# Report the worst setup paths and slack at each corner
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1
foreach corner {slow fast} {
  set slack [ps [sta::worst_slack_scene [sta::find_scene $corner] max]]
  if {abs($slack) > 1e6} {
    fail "$stage: no constrained setup path at the $corner corner"
  }
  progress [format "STAGE %s %s %.1f" $stage $corner $slack]
}
exit 0
