# Net names after the detailed route
#
# Reads 5_2_route_drt.odb, gives every net that shares its name with a cell a name of its own
# (net_names.tcl), writes 5_2_route.odb, then times the route on the kit's extraction for the
# stage record and writes that extraction for the ECO stage. The tree hooks name their nets
# apart already; this stage keeps any other clash out of the written netlist, which Yosys
# cannot read with one. The database is written before the extraction, because
# extract_parasitics takes the router's patches off the wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/net_names.tcl
rename_nets_apart_from_cells
write_db $::env(RESULTS_DIR)/5_2_route.odb

# Time the route against the built tree on the kit's extraction
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_drt.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}
source $::env(FLOW_DIR)/stage_report.tcl
report_stage 5_2_route_drt
