# Hand-off views of one corner

# Load one corner alone. With both loaded, the fast view takes the slow clock-to-output.
set corner $::env(FLOW_VIEW_CORNER)
set views $::env(FLOW_VIEWS)
set results $::env(FLOW_RESULTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
puts "views: writing the $corner views into $views"

# Read the cells of both flavours and the SRAM at this corner
define_corners $corner
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "views: expected one $group $flavour Liberty at $process, found [llength $found]"
    }
    read_liberty -corner $corner [lindex $found 0]
  }
}
read_liberty -corner $corner $lib_dir/fakeram_256x128.lib

# Read the routed block, its parasitics and the functional constraints against the built tree.
# The SDC here has no set_driving_cell, which would count the clock port's driver into every arc.
read_db $results/6_final.odb
set ::env(FLOW_MODE) func
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $views/kv_page_gather_views.sdc
read_spef $results/6_final.spef
set_clock_latency -source 0 [all_clocks]

# Write the timing model, and the abstract once
write_timing_model -library_name kv_page_gather_$corner -cell_name kv_page_gather $views/kv_page_gather_$corner.lib
puts "views: wrote $views/kv_page_gather_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/kv_page_gather.lef
  puts "views: wrote $views/kv_page_gather.lef"
}
