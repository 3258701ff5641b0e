# Slew repair on the ECO stage's route
#
# Reads 5_2_route.odb and its extraction 5_2_route_eco.spef, both written by route_eco.tcl. The
# ECO stage checks slew only on the nets that its round changes, and its route of the whole
# block moves every other net too: in pass-15 one load pin of an unchanged net came out at
# 322.95 ps at the slow corner, over the 320 ps data slew limit, on an 86 um net from a scan
# flop's QN. If the extraction shows no pin over the limit at either corner, this step changes
# nothing and writes nothing. Otherwise it repairs those nets (eco_repair_slew_pins: a stronger
# driver where one may be used, else a repeater halfway to the loads over the limit), legalizes
# the new and resized cells with every other cell locked, routes the changed nets globally, and
# routes only those nets again in detail while every other net keeps its wires and guides. It then writes
# 5_2_route.odb and times the result on a new extraction, 5_2_route_slew.spef. It stops with an
# error if a pin is still over the limit there, or if the incremental route leaves violations:
# a route of the whole block is the ECO stage's business.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/fastroute.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route_eco.spef
}
source $flow_dir/stage_report.tcl
source $flow_dir/eco_repair.tcl

set pins [eco_slew_pins $reports/5_2_route_slew_before.rpt]
puts "route_slew: [llength $pins] pins over the slew limit on the ECO stage's extraction"
if {![llength $pins]} {
  exit 0
}

# Repair on the extraction, inside an incremental global route so that the changed nets get
# new guides. A repeater sits halfway between the driver and the loads over the limit when
# they lie more than 30 um away; the ECO stage's values are kept.
set before_cells [eco_cell_snapshot]
global_route -start_incremental
est::set_parasitics_src placement
eco_repair_slew_pins $pins BUFx6f_ASAP7_75t_L 30.0 8
estimate_parasitics -placement
set changed_insts [eco_cells_changed_since $before_cells]
puts "route_slew: [llength $changed_insts] new or resized cells"
if {![llength $changed_insts]} {
  error "route_slew: the repair changed no cell for [llength $pins] pins over the slew limit"
}
eco_legalize $changed_insts
global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt

# Take the wires off the changed nets. Every other net keeps its wires and its guides. On
# pass-15's route, with the other nets' guides set aside as the ECO stage's incremental mode does,
# the router's first pass over the block found 1,381 violations (1,323 of them metal spacing on M1
# and M2) for six changed nets, and its second pass cleared only 30 of them in its first half. The
# guides are therefore kept, as in the ECO recipe of the sign-off command's closing notes.
set changed_nets [eco_signal_nets_of $changed_insts]
foreach net_name $changed_nets {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    error "route_slew: net [$net getName] has neither wires nor guides before the detailed route"
  }
  lappend unrouted [$net getName]
}
puts "route_slew: [llength $changed_nets] changed nets, [llength $unrouted] nets to route: $unrouted"

# Route in detail with the flow's own settings and a limit of 20 passes, stated on the call
# since the router keeps the last limit that it was given. A pin without an access point
# (DRT-1231, as in pass-14's incremental ECO route) takes the wires off its net, and the route
# runs again, at most twice.
set drt_args [list -output_drc $reports/5_route_slew_drc.rpt -output_maze $results/maze_slew.log -verbose 1 \
  -droute_end_iter 20]
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend drt_args $flag $::env($variable)
  }
}
set log_file [file join $::env(LOG_DIR) 5_2_route_slew.log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$drt_args} message]} {
    break
  }
  set stuck [eco_pins_without_access $log_file]
  if {$attempt > 2 || ![string match "*DRT-1231*" $message] || ![llength $stuck]} {
    error "route_slew: detailed route failed: $message"
  }
  set cleared 0
  foreach name $stuck {
    set iterm [eco_iterm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr cleared
  }
  if {!$cleared} {
    error "route_slew: detailed route failed on pins whose nets have no wires: $message"
  }
  puts "route_slew: [llength $stuck] pins without access points, their nets' wires taken off, routing again"
}
if {[detailed_route_num_drvs] > 0} {
  error "route_slew: the incremental route left [detailed_route_num_drvs] violations"
}
if {![design_is_routed]} {
  error "route_slew: the detailed route left nets unrouted"
}

write_db $results/5_2_route.odb

# Time the result on a new extraction; the database is written first, because
# extract_parasitics takes the router's patches off the wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route_slew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route_slew.spef
}
report_stage 5_2_route_slew
report_check_types -max_slew -max_capacitance -violators > $reports/5_2_route_slew_limits.rpt
set left [sta::max_slew_violation_count]
puts "route_slew: $left pins over the slew limit on the new extraction"
if {$left > 0} {
  error "route_slew: $left pins still over the slew limit"
}
