# Outline frozen at RTL freeze, as written by flow/outline.tcl from the frozen netlist's 1_synth.odb
# (cells 7876.1 um2 + 8 macros 11235.8 um2, 46.3% of the core)
export DIE_AREA = 0.000 0.000 293.760 146.880
export CORE_AREA = 2.160 2.160 291.600 144.720
