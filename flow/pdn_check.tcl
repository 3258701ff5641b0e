# Supply checks

# Stop on a supply net with a loose shape
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "pdn: $net has shapes that do not reach the grid"
  }
}

# Stop on a cell or macro whose supply pin is on no net
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open > 0} {
  error "pdn: $open supply pins are not connected"
}
puts "pdn: VDD and VSS connected, every supply pin on its net"
