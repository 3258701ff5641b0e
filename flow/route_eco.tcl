# ECO on the detailed route: slew and hold on the extraction
#
# Reads 5_2_route.odb and its extraction 5_2_route_drt.spef, both written by route_names.tcl,
# and writes 5_2_route.odb again, from which the flow goes on to the filler cells. One round:
# clone the clock drivers of tree pins over the slew aim, then repair slew and hold on the
# extraction (eco_repair.tcl), legalize the new and resized cells
# with every other cell locked, route the changed nets again globally, then in detail, and
# report on a new extraction. Before the detailed route, the changed nets' slew is checked on
# the new global route and repaired there. Every net, the clock nets too, is routed again in
# detail from its guide, unless the round is small enough for the incremental mode below, which
# routes only the changed nets and falls back to the full route when it leaves violations. The
# database is written before the new extraction, because extract_parasitics takes the router's
# patches off the wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Read the constraints again against the built tree, as after the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/fastroute.tcl

# Give each corner the route's extracted view
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route_drt.spef
}
source $flow_dir/stage_report.tcl
report_stage 5_2_route_eco_before

source $flow_dir/clock_clone.tcl
source $flow_dir/eco_repair.tcl

# Remember every cell's master
set before_cells [eco_cell_snapshot]

# Repair inside an incremental global route, so that the changed nets get new guides
global_route -start_incremental

# Split each clock network net with a load pin over ECO_CLOCK_SLEW_AIM (54 ps, the tree and
# global-route stages' aim) at the slow corner on the extraction between its driver and a clone
# (clock_clone.tcl), ahead of the hold repair, so that hold is repaired on the new clock
# arrivals. The timer's slew report leaves the clock-path limit of 60 ps out, and no earlier
# stage sees the detailed route's wires: on pass-16 the extraction put one register's clock pin,
# 35 um from its leaf buffer (a BUFx24 with 12 loads), at 63.8 ps, and sign-off's own extraction
# put it at 64.2 ps at TT, over the limit. The two changed nets take placement estimates.
est::set_parasitics_src placement
set clock_aim 54.0
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW_AIM]} {
  set clock_aim $::env(ECO_CLOCK_SLEW_AIM)
}
set clock_clones [clock_clone_repair_nets [clock_clone_over $clock_aim $reports/5_2_route_eco_clock_slew_before.rpt]]
puts "route_eco: [llength $clock_clones] clock drivers cloned or moved"

# Port buffers, where a port meets logic directly, then slew (every pin over ECO_SLEW_AIM, below
# the limit, since the route that follows moves every net), then hold with the hold buffers,
# both on the extraction, with scan_enable free so that shift gets hold repair too. The route's setup slack is left as it stands; a hold
# buffer goes only where the endpoint's setup slack has room for it.
set hold_cell [lindex [exec cat $::env(FLOW_TECH_DIR)/hold_buffers.txt] 0]
eco_buffer_ports [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
eco_repair_slew $reports/5_2_route_eco_slew.rpt BUFx6f_ASAP7_75t_L 30.0 8 $::env(ECO_SLEW_AIM)
eco_repair_hold $hold_cell $::env(ECO_HOLD_MARGIN) 40.0
report_check_types -max_slew -max_capacitance -violators > $reports/5_2_route_eco_limits.rpt

# Legalize the new and resized cells only
set changed_insts [eco_cells_changed_since $before_cells]
puts "route_eco: [llength $changed_insts] new or resized cells"
eco_legalize $changed_insts

# A round that changes at most ECO_INCREMENTAL_NETS signal nets routes only those nets again,
# and every other net keeps its wires (the incremental mode). A larger round takes the wires
# off every net but the supplies, keeping the guides, and routes the block again in detail
# (the full mode): each new net is routed against wires that the router's first three passes
# may not move, so a round of 6,165 nets on drt-6 ended its first pass at 36,566 violations. The
# clock nets lose their wires as well in the full mode: on pass-6 they kept them without
# guides, and the route stalled at 1,177 violations for four passes.
set incremental_limit 0
if {[env_var_exists_and_non_empty ECO_INCREMENTAL_NETS]} {
  set incremental_limit $::env(ECO_INCREMENTAL_NETS)
}
set incremental [expr {[llength $changed_insts] > 0 && \
  [llength [eco_signal_nets_of $changed_insts]] <= $incremental_limit}]
puts "route_eco: [llength [eco_signal_nets_of $changed_insts]] changed signal nets, [expr {$incremental ? {incremental} : {full}}] route"
if {[llength $changed_insts] && !$incremental} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "route_eco: wires taken off $destroyed nets"
}

# Route the changed nets globally. The incremental route can stop on a maze-routing heap
# underflow (GRT-0183), as it did on a global-route probe of this block; the changed nets are
# then routed again with all others.
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt} message]} {
  puts "route_eco: incremental global route failed ($message), routing every net globally again"
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
}

# Check the changed nets' slew on the new global route before the detailed route. The round's
# cells crowd the channels, and the incremental route takes some changed nets far round: on
# pass-9 the guides of two write data nets below the macros grew from 91 and 94 um to 325 and
# 300 um, and their register pins went from 0.13 ns after the detailed route to 0.47 ns at SS,
# over the 0.32 ns data slew limit, where no check saw them until sign-off. A load pin of a
# changed net over 272 ps at the slow corner on the global-route estimate (the global-route
# stage's 15% slew margin) gets the slew repair, and the nets that it changes are routed
# globally again, in up to two rounds. Nets left over the aim are reported, and the new
# extraction below shows what the detailed route made of them.
if {[llength $changed_insts]} {
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    set over [eco_net_loads_over [eco_signal_nets_of [eco_cells_changed_since $before_cells]] 272.0 \
      $reports/5_2_route_eco_grt_slew_$round.rpt]
    if {![llength $over]} {
      break
    }
    # Every net is estimated from placement before the edits, so that the resizer's commands
    # keep to placement estimates inside the incremental route, as in the first repair, and
    # again after them, since a master swap leaves its net pending in the estimator and the
    # next resizer command would stop on it (EST-0104 on a probe of pass-9's ECO stage).
    set round_cells [eco_cell_snapshot]
    estimate_parasitics -placement
    global_route -start_incremental
    eco_repair_slew_pins $over BUFx6f_ASAP7_75t_L 30.0 8
    estimate_parasitics -placement
    set round_changed [eco_cells_changed_since $round_cells]
    puts "route_eco: slew round $round on the global route, [llength $round_changed] new or resized cells"
    eco_legalize $round_changed
    if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_eco_slew_$round.rpt} message]} {
      puts "route_eco: incremental global route failed ($message), routing every net globally again"
      global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion_eco_slew_$round.rpt
    }
  }
  estimate_parasitics -global_routing
  eco_net_loads_over [eco_signal_nets_of [eco_cells_changed_since $before_cells]] 272.0 \
    $reports/5_2_route_eco_grt_slew.rpt
}

# In the incremental mode, take the wires off the round's changed signal nets, the slew rounds'
# included, then keep the guides of the nets that keep their wires aside: the router lays
# tracks on every guide it reads, over the wires already there, which ran drt-6's first round
# to 1.66 million violations. A net whose pin the router finds without an access point
# (DRT-1231, which stopped both incremental rounds on drt-6 in their third pass) loses its wires
# and gets its guides back before the route is run again.
set ::kept_guides [dict create]
proc eco_restore_guides {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {![dict exists $::kept_guides $net_name]} {
    return 0
  }
  foreach guide [dict get $::kept_guides $net_name] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $created setIsConnectedToTerm $to_term
    $created setIsJumper $jumper
  }
  dict unset ::kept_guides $net_name
  return 1
}
if {$incremental} {
  set changed_nets [eco_signal_nets_of [eco_cells_changed_since $before_cells]]
  set destroyed 0
  foreach net_name $changed_nets {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set ::kept_guides [$net getName] $guides
    $net clearGuides
    incr kept
  }
  puts "route_eco: wires taken off $destroyed of [llength $changed_nets] changed nets, $kept nets keep their wires"
}

# Route in detail with the flow's own settings, unless nothing changed
if {[llength $changed_insts]} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      if {$incremental} continue
      error "route_eco: net [$net getName] still has its wire before the detailed route"
    }
    if {$incremental && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "route_eco: net [$net getName] has neither wires nor guides before the detailed route"
    }
    incr unrouted
  }
  puts "route_eco: $unrouted nets to route"

  set drt_args [list -output_drc $reports/5_route_eco_drc.rpt -output_maze $results/maze_eco.log -verbose 1]
  foreach {variable flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[env_var_exists_and_non_empty $variable]} {
      lappend drt_args $flag $::env($variable)
    }
  }

  # Give every call its pass limit, since the router keeps the last one it was given (seen on a
  # probe of the platform's gcd design); 64 is the router's own default
  set end_iteration 64
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
  }

  # Route again, up to twice, after taking the wires off the nets of any pin that the router
  # finds without an access point
  proc eco_detailed_route {drt_args} {
    set log_file [file join $::env(LOG_DIR) 5_2_route_eco.log]
    for {set attempt 1} {1} {incr attempt} {
      if {![catch {detailed_route {*}$drt_args} message]} {
        return
      }
      set stuck [eco_pins_without_access $log_file]
      if {$attempt > 2 || ![string match "*DRT-1231*" $message] || ![llength $stuck]} {
        error "route_eco: detailed route failed: $message"
      }
      set cleared 0
      foreach name $stuck {
        set iterm [eco_iterm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          eco_restore_guides [[$iterm getNet] getName]
          incr cleared
        }
      }
      if {!$cleared} {
        error "route_eco: detailed route failed on pins whose nets have no wires: $message"
      }
      puts "route_eco: [llength $stuck] pins without access points, their nets' wires taken off, routing again"
    }
  }

  # Stop the incremental route after 20 passes. Only the changed nets have guides there, so the
  # router can move no other net to clear a violation, and a round that has not converged by then
  # is routed again in the full mode below.
  if {$incremental} {
    eco_detailed_route [concat $drt_args -droute_end_iter [expr {min(20, $end_iteration)}]]
  } else {
    eco_detailed_route [concat $drt_args -droute_end_iter $end_iteration]
  }

  # Route the whole block again from the guides when the incremental route left violations
  if {$incremental && [detailed_route_num_drvs] > 0} {
    puts "route_eco: the incremental route left [detailed_route_num_drvs] violations, routing every net again from its guide"
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
      eco_restore_guides [$net getName]
    }
    puts "route_eco: wires taken off $destroyed nets"
    eco_detailed_route [concat $drt_args -droute_end_iter $end_iteration]
  }
  if {![design_is_routed]} {
    error "route_eco: the detailed route left nets unrouted"
  }
}

write_db $results/5_2_route.odb

# Time the repaired route on a new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_2_route_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_route_eco.spef
}
report_stage 5_2_route_eco
clock_clone_over 60.0 $reports/5_2_route_eco_clock_slew.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/5_2_route_eco_limits_routed.rpt
puts "route_eco: [sta::max_slew_violation_count] pins over the slew limit on the new extraction (report only)"
