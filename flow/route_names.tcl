# Net names after the detailed route
#
# Reads 5_2_route_drt.odb, gives every net that shares its name with a cell a name of its own
# (net_names.tcl) and writes 5_2_route.odb, from which the flow goes on to the filler cells.
# The tree hooks name their nets apart already; this stage keeps any other clash out of the
# written netlist, which Yosys cannot read with one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/net_names.tcl
rename_nets_apart_from_cells
write_db $::env(RESULTS_DIR)/5_2_route.odb
