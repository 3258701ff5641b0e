# Timing repair at the placed stage

# Repair setup after repair_design and before detailed placement, which legalizes the new cells.
# The 130 ps margin keeps the placed stage's 120 ps target through legalization.
estimate_parasitics -placement
repair_timing -setup -setup_margin 130 -repair_tns 100 -verbose

# Connect the supplies of the cells that repair added
global_connect
