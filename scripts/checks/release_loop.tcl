# Release loop in one cycle

set check_name release_loop
source [file join [file dirname [info script]] common.tcl]

set odb [option odb [file join $::results 6_final.odb]]
set ack_pattern [option ack_pattern {^u_sched\..*g_port\\?\[([0-9]+)\\?\]\..*ack_(valid_q|slot)}]
set busy_pattern [option busy_pattern {^u_tracker\..*(busy_q|slot_busy)}]

read_corners
read_db_file $odb
set tree_built [option tree_built [clock_tree_built]]
read_layer_rc

# Take sign-off's extraction of this database, or else estimate from the placement
# The constraints are read after the parasitics, or again after the estimate, because port
# budgets count from the mean clock arrival.
set spef [option spef [signoff_spef $odb SS]]
if {$spef ne ""} {
  read_spef_file $spef
  read_constraints func $tree_built
} else {
  read_constraints func $tree_built
  progress "estimating parasitics from the placement"
  estimate_parasitics -placement
  if {$tree_built} {
    read_constraints func $tree_built
  }
}

# Find the ack and slot-free registers by name
set acks [dict create]
set busy {}
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
    continue
  }
  set name [get_full_name $cell]
  if {[regexp $ack_pattern $name -> port]} {
    dict lappend acks $port $cell
  } elseif {[regexp $busy_pattern $name]} {
    lappend busy $cell
  }
}
set busy_data [get_pins -quiet -of_objects $busy -filter "lib_pin_name == D"]
progress "[llength $busy] slot-free registers, [llength $busy_data] data pins"
if {![llength $busy_data]} {
  fail "no slot-free register matches $busy_pattern"
}

# Expect every port's ack valid and slot bits
set ports [llength [get_ports -quiet egress*_ack_valid]]
set slot_bits [llength [get_ports -quiet egress0_ack_slot*]]
set expected [expr {1 + $slot_bits}]
if {$ports == 0} {
  fail "no egress<p>_ack_valid port"
}
set failures {}
set misses {}
for {set port 0} {$port < $ports} {incr port} {
  set found [expr {[dict exists $acks $port] ? [llength [dict get $acks $port]] : 0}]
  if {$found != $expected} {
    lappend failures "port $port has $found ack registers, not $expected"
  }
}

# Trace each ack register to the slot-free registers
set worst ""
set traced 0
progress [format "%-4s %-60s %-40s %8s" port "ack register" "slot-free register" "slack ps"]
foreach port [lsort -integer [dict keys $acks]] {
  foreach cell [dict get $acks $port] {
    set paths [find_timing_paths -from $cell -to $busy_data -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      lappend failures "no path from [get_full_name $cell] to a slot-free register"
      progress [format "%-4s %-60s %-40s %8s" $port [get_full_name $cell] none ""]
      continue
    }
    set path_end [lindex $paths 0]
    set start [[[[$path_end path] start_path] pin] instance]
    set end [[$path_end pin] instance]
    set slack [ps [$path_end slack]]
    progress [format "%-4s %-60s %-40s %8.1f" $port [get_full_name $start] [get_full_name $end] $slack]
    if {[get_full_name $start] ne [get_full_name $cell] || [get_full_name $end] ni [lmap cell $busy { get_full_name $cell }]} {
      lappend failures "the path from [get_full_name $cell] starts or ends at another register"
      continue
    }
    if {$slack < 0.0} {
      lappend misses [format "%s misses setup by %.1f ps" [get_full_name $cell] [expr {-$slack}]]
    }
    incr traced
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
}

set failures [concat $failures $misses]
if {[llength $failures]} {
  fail "[join [lrange $failures 0 4] {; }][expr {[llength $failures] > 5 ? "; and [expr {[llength $failures] - 5}] more" : ""}]"
}
pass [format "%d ack registers of %d ports reach the slot-free registers in one cycle, worst slack %.1f ps" \
  $traced $ports $worst]
