# Extra register in the release loop, for the release_loop check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set port [expr {[info exists ::env(CHECK_PORT)] ? $::env(CHECK_PORT) : 3}]

# Find the port's ack valid register
set pattern [format {^u_sched\..*g_port\\?\[%d\\?\]\..*ack_valid_q} $port]
set ack ""
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    set ack $inst
  }
}
if {$ack eq ""} {
  error "release_loop_register: no ack valid register of port $port"
}

# Insert a flop of the same kind between the register and its loads
set output ""
foreach iterm [$ack getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set output $iterm
  }
}
set clock_net [[$ack findITerm CLK] getNet]
set old_net [$output getNet]
set extra [odb::dbInst_create $block [$ack getMaster] release_loop_extra_q]
set new_net [odb::dbNet_create $block release_loop_extra_net]
lassign [$ack getLocation] x y
$extra setLocation $x $y
$extra setPlacementStatus PLACED
foreach iterm [$old_net getITerms] {
  if {[$iterm getInst] ne $ack && [$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $new_net
  }
}
[$extra findITerm CLK] connect $clock_net
[$extra findITerm D] connect $old_net
[$extra findITerm [[$output getMTerm] getName]] connect $new_net
puts "release_loop_register: [$extra getName] inserted after [$ack getName]"
write_db $::env(CHECK_OUTPUT)
puts "release_loop_register: wrote $::env(CHECK_OUTPUT)"
