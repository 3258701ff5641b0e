# Timing repair at the placed stage

# Repair setup after repair_design and before detailed placement, which legalizes the new cells.
# The 130 ps margin keeps the placed stage's 120 ps target through legalization. scan_enable is
# held at 0 as in the func mode: left free, repair spent itself on scan enable pins, whose 1 GHz
# setup belongs to no mode, and left the scheduler 50 ps short.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 130 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_enable]

# Connect the supplies of the cells that repair added
global_connect
