# Flow settings for kv_page_gather

export PLATFORM    = asap7
export DESIGN_NAME = kv_page_gather

# Design and constraints
# The flow times func with scan_enable left free, so that repair also sees the shift paths.
export VERILOG_FILES          = $(FLOW_VERILOG_FILES)
export SDC_FILE               = $(FLOW_SDC)
export FLOW_MODE              = func
export FLOW_SCAN_ENABLE_FREE  = 1
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Technology
# LVT is the base. SLVT is loaded for repair only: flow.mk bars it in synthesis.
export ASAP7_USE_VT          = LVT SLVT
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(FLOW_SRAM_LIB)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(FLOW_SRAM_LIB)
export ADDITIONAL_LIBS       = $(FLOW_SRAM_LIB)
export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
# The same layers under names that every stage keeps, for the global route inside the tree stage
export FLOW_SIGNAL_LAYERS    = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export FLOW_CLOCK_LAYERS     = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Synthesis
# No adder map and no ABC pass inside Yosys's synth, so the flow's ABC maps the adders for delay.
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# Floorplan
# A committed flow/outline.mk freezes the outline; until then outline.tcl computes it.
ifneq ($(wildcard $(FLOW_DIR)/outline.mk),)
include $(FLOW_DIR)/outline.mk
else
-include $(FLOW_BUILD)/outline.mk
endif
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = $(MACRO_ROWS_HALO_X)
export MACRO_PLACE_HALO    = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_X)
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan/scan_replace.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_check.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl

# Placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/global_place_pre.tcl
export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl

# Clock tree
# cts_prepare.tcl takes the SRAM clock pins off and gives each column beside the macro row a
# clock buffer of its own. Small clusters and level balancing keep the leaves alike. The tree
# step's own repair is skipped: cts_post.tcl joins the SRAMs, balances the tree and repairs
# after reading the SDC again.
export CTS_BUF_LIST           = $(shell cat $(FLOW_TECH_DIR)/clock_buffers.txt)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
                                -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
                                -macro_clustering_size 4 -macro_clustering_max_diameter 25 -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 5

# Global route
# The stock repair at this stage would use every buffer for hold. grt_post.tcl repairs inside
# an incremental route with the hold buffers only, then reports.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_post.tcl

# The tree stage's hold repair keeps each path's setup slack at CTS_HOLD_SETUP_MARGIN ps or above
# when it is set (cts_repair.tcl). In trial t4, the tree stage on pass-16's placement with 80 ps
# (the stage's target), the repair put 646 hold buffers in against 642 and left 11 endpoints,
# the allocation path carried two hold buffers on its launch register's stem instead of three,
# and the stage's margin was +61.2 ps against pass-16's +53.4 ps; its global-route stage gave
# +64.3 ps against +58.4 ps. No detailed route or sign-off has run with it, so it is unset
# here; the global-route stage repairs the hold that it leaves.

# ECO stage
# route_eco.tcl routes every net again after its repair, so hold is repaired with room for the
# change that a new route brings. On pass-6 the first detailed route moved hold at FF from
# +5.0 ps at the global route to -6.0 ps.
export ECO_HOLD_MARGIN = 12
# A round that changes at most this many signal nets would route only those nets again
# (route_eco.tcl). It is 0, so every round routes the whole block: in pass-14 the incremental
# route of 1,676 nets stopped three times on pins without an access point (DRT-1231).
export ECO_INCREMENTAL_NETS = 0
# The slew repair after the ECO stage (route_slew.tcl) routes every net again from its guide
# when it changes anything: in pass-15 its incremental route of six nets met about 1,400 router
# violations away from them in its first pass.
export SLEW_INCREMENTAL = 0
# The ECO stage's slew repair on the extraction, and the slew step's repair once a pin is over
# the 320 ps limit, take every pin over this aim (ps, at either corner), since each full route
# moves the slew of nets that it does not change: in pass-16e the slew step repaired the two
# pins over the limit, and its route put nine pins of other nets at 320.1 to 327.9 ps. On that
# route's extraction 59 pins on 24 nets were over 300 ps, and 119 pins on 45 nets over 290 ps.
export ECO_SLEW_AIM = 300

# Final stage
# final_def_stubs.tcl rewrites the short route ends of 6_final.def that the GDS stream would lose.
export POST_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_def_stubs.tcl
