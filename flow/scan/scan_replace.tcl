# Scan flop replacement

source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Find the shift enable net
set enable_port [$block findBTerm scan_enable]
if { $enable_port == "NULL" } {
  utl::error FLW 7101 "scan_replace: no scan_enable port"
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_enable]
  $enable_port connect $enable_net
}

# Tie every scan input low until the chains are stitched
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie_lo]
[$tie_inst findITerm $tie_pin] connect $tie_net

# Keep the constraints that name flop pins
set sdc_before [file join $::env(RESULTS_DIR) scan_replace_before.sdc]
set sdc_after [file join $::env(RESULTS_DIR) scan_replace_after.sdc]
write_sdc -no_timestamp $sdc_before

# Swap each plain flop for the scan flop of the same drive
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    if { [[$inst getMaster] isSequential] } {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 7102 "scan_replace: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $tie_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  if { $group != "NULL" } {
    $group addInst $scan_inst
  }
  $scan_inst setDoNotTouch $dont_touch

  set domain [scan_root_port [$scan_inst findITerm CLK]]
  if { $domain == "" } {
    set domain "(no clock port)"
  }
  dict incr swapped $domain
}

# Hide the tie net from placement-time repair
$tie_net setDoNotTouch 1

# Restore constraints that the swap dropped
write_sdc -no_timestamp $sdc_after
if { [catch { exec cmp -s $sdc_before $sdc_after }] } {
  puts "scan_replace: constraints on swapped flops were dropped, reading them again"
  read_sdc $sdc_before
}
file delete $sdc_before $sdc_after

# Report the counts
puts "scan_replace: scan flops by clock domain"
set total 0
foreach domain [lsort [dict keys $swapped]] {
  puts [format "  %-20s %6d" $domain [dict get $swapped $domain]]
  incr total [dict get $swapped $domain]
}
puts [format "  %-20s %6d" total $total]
puts "scan_replace: sequential cells kept out of scan"
foreach master [lsort [dict keys $kept]] {
  puts [format "  %-28s %6d" $master [dict get $kept $master]]
}
if { $total == 0 } {
  utl::error FLW 7103 "scan_replace: no flop was replaced"
}
if { [dict exists $swapped "(no clock port)"] } {
  utl::error FLW 7104 "scan_replace: scan flops whose clock reaches no port"
}
