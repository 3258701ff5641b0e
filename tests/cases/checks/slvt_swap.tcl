# SLVT swap for the slvt_share check

read_db $::env(CHECK_ODB)
set share [expr {[info exists ::env(CHECK_SHARE)] ? $::env(CHECK_SHARE) : 40}]

# Swap that share of the LVT logic cells to their SLVT twins
set swapped 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
    continue
  }
  incr cells
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && 100 * $swapped < $share * $cells} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "slvt_swap: $swapped of $cells LVT cells swapped to SLVT"
write_db $::env(CHECK_OUTPUT)
puts "slvt_swap: wrote $::env(CHECK_OUTPUT)"
