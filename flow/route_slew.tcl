# Slew repair on the ECO stage's route
#
# Reads 5_2_route.odb and the extraction of that route: 5_2_route_eco.spef, written by
# route_eco.tcl, or the file that SLEW_SPEF names in the results folder (5_2_route_slew.spef
# when this step runs again on its own route). It first renames any net that carries the name
# of a port that it does not reach (net_names.tcl), and writes 5_2_route.odb if it did. The ECO
# stage checks slew only on the nets that its round changes, and its route of the whole block
# moves every other net too: in pass-15 one load pin of an unchanged net came out at 322.95 ps
# at the slow corner, over the 320 ps data slew limit, on an 86 um net from a scan flop's QN.
# If the extraction shows no pin over the limit at either corner, this step changes nothing
# else. Otherwise it repairs every net with a pin over ECO_SLEW_AIM (eco_repair_slew_pins: a
# stronger driver where one may be used, else a repeater halfway to the loads over the aim),
# since its own route moves the other nets as well, legalizes the new and resized cells with
# every other cell locked, routes the changed nets globally, and routes in detail again: only
# the changed nets, while every other net keeps its wires and guides, if SLEW_INCREMENTAL is 1,
# else every net from its guide, as the ECO stage does. It then writes 5_2_route.odb and times
# the result on a new extraction, 5_2_route_slew.spef. It stops with an error if the route
# leaves violations or a pin is still over the limit.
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
set input_spef 5_2_route_eco.spef
if {[env_var_exists_and_non_empty SLEW_SPEF]} {
  set input_spef $::env(SLEW_SPEF)
}
foreach corner {slow fast} {
  read_spef -corner $corner $results/$input_spef
}
source $flow_dir/stage_report.tcl
source $flow_dir/eco_repair.tcl

# No net may carry the name of a port that it does not reach (net_names.tcl). Renaming changes
# no wire; the database is written here, since the step may end below without a repair.
source $flow_dir/net_names.tcl
if {[rename_nets_apart_from_ports]} {
  write_db $results/5_2_route.odb
}

set over_limit [eco_slew_pins $reports/5_2_route_slew_before.rpt]
puts "route_slew: [llength $over_limit] pins over the slew limit on $input_spef"
if {![llength $over_limit]} {
  exit 0
}
set pins [eco_slew_pins $reports/5_2_route_slew_aim.rpt $::env(ECO_SLEW_AIM)]
puts "route_slew: [llength $pins] pins over the aim of $::env(ECO_SLEW_AIM) ps"

# Repair on the extraction, inside an incremental global route so that the changed nets get
# new guides. A repeater sits halfway between the driver and the loads over the aim when
# they lie more than 30 um away; the ECO stage's values are kept.
set before_cells [eco_cell_snapshot]
global_route -start_incremental
est::set_parasitics_src placement
eco_repair_slew_pins $pins BUFx6f_ASAP7_75t_L 30.0 8
estimate_parasitics -placement
set changed_insts [eco_cells_changed_since $before_cells]
puts "route_slew: [llength $changed_insts] new or resized cells"
if {![llength $changed_insts]} {
  error "route_slew: the repair changed no cell for [llength $pins] pins over the aim"
}
eco_legalize $changed_insts
global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt

# In the incremental mode, take the wires off the changed nets; every other net keeps its wires
# and its guides. In pass-15 the incremental route of six changed nets met violations far from
# those nets, mostly metal spacing on M1 and M2: with the other nets' guides set aside, 1,381
# after the first pass and 1,351 halfway through the second; with them kept, 477 at 40% of the
# first pass, where the other try had 483. flow/config.mk therefore sets the full mode, which
# takes the wires off every net but the supplies and routes the block again from the guides.
set incremental [expr {[env_var_exists_and_non_empty SLEW_INCREMENTAL] && $::env(SLEW_INCREMENTAL) == 1}]
set changed_nets [eco_signal_nets_of $changed_insts]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {$incremental && [$net getName] ni $changed_nets} continue
  set wire [$net getWire]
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
puts "route_slew: [llength $changed_nets] changed nets, [llength $unrouted] nets to route, [expr {$incremental ? {incremental} : {full}}] route"

# Route in detail with the flow's own settings. The pass limit is stated on every call, since the
# router keeps the last limit that it was given: 20 in the incremental mode, else the flow's own
# (64, the router's default, unless DETAILED_ROUTE_END_ITERATION is set). A pin without an
# access point (DRT-1231, as in pass-14's incremental ECO route) takes the wires off its net,
# and the route runs again, at most twice.
set end_iteration 64
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
}
if {$incremental} {
  set end_iteration [expr {min(20, $end_iteration)}]
}
set drt_args [list -output_drc $reports/5_route_slew_drc.rpt -output_maze $results/maze_slew.log -verbose 1 \
  -droute_end_iter $end_iteration]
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
  error "route_slew: the detailed route left [detailed_route_num_drvs] violations"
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
