# Physical flow

FLOW_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR         := $(FLOW_ROOT)/flow
FLOW_BUILD       := $(FLOW_ROOT)/build/flow
FLOW_TECH_DIR    := $(FLOW_BUILD)/tech
FLOW_HOME        ?= /opt/orfs/flow
FLOW_DESIGN_JSON ?= $(FLOW_ROOT)/design.json
FLOW_SDC         ?= $(FLOW_ROOT)/constraints/kv_page_gather.sdc
override FLOW_CORES := 8
# The two detailed routes (the route stage and the ECO stage's route) run alone on the machine
# and take most of a full run: pass-11's first pass took 1 h 20 min at 8 threads, 7.4 of them busy.
# They get a thread count of their own, fixed like FLOW_CORES so that runs repeat.
override FLOW_ROUTE_CORES := 14
FLOW_RESULTS     := $(FLOW_BUILD)/results/asap7/kv_page_gather/base
FLOW_OPENROAD    := FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_RESULTS=$(FLOW_RESULTS) \
  openroad -no_init -threads $(FLOW_CORES) -exit

# Read the RTL file list from the design description
FLOW_VERILOG_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in d["files"]))' $(FLOW_DESIGN_JSON) $(FLOW_ROOT))

# Run ORFS with the project's settings
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_CORES) \
  FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_TECH_DIR=$(FLOW_TECH_DIR) FLOW_SDC=$(FLOW_SDC) \
  FLOW_VERILOG_FILES="$(FLOW_VERILOG_FILES)" \
  FLOW_SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: flow-tech synth floorplan place cts route route-eco route-slew final views flow-bumps flow-orfs

# Choose the cells from the installed kit
$(FLOW_TECH_DIR)/dont_use.txt: $(FLOW_DIR)/tech_setup.tcl
	FLOW_TECH_DIR=$(FLOW_TECH_DIR) $(FLOW_OPENROAD) $(FLOW_DIR)/tech_setup.tcl

flow-tech: $(FLOW_TECH_DIR)/dont_use.txt

# Synthesize from the RTL
define FLOW_SYNTH_RECIPE
	@test -n "$(FLOW_VERILOG_FILES)" || { echo "synth: no RTL files in $(FLOW_DESIGN_JSON)"; exit 1; }
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use_synth.txt)" synth
endef

synth: flow-tech
	$(FLOW_SYNTH_RECIPE)

$(FLOW_RESULTS)/1_synth.odb: | flow-tech
	$(FLOW_SYNTH_RECIPE)

# Floorplan from the saved netlist
define FLOW_FLOORPLAN_RECIPE
	$(FLOW_OPENROAD) $(FLOW_DIR)/outline.tcl
	$(FLOW_ORFS) clean_floorplan
	$(FLOW_ORFS) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" do-floorplan
	$(FLOW_OPENROAD) $(FLOW_DIR)/bumps.tcl
endef

floorplan: flow-tech | $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_FLOORPLAN_RECIPE)

$(FLOW_RESULTS)/2_floorplan.odb: | flow-tech $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_FLOORPLAN_RECIPE)

# Place from the saved floorplan
define FLOW_PLACE_RECIPE
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" do-place
endef

place: flow-tech | $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_PLACE_RECIPE)

$(FLOW_RESULTS)/3_place.odb: | flow-tech $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_PLACE_RECIPE)

# Build the clock tree from the saved placement
cts: flow-tech | $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) clean_cts
	$(FLOW_ORFS) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" do-cts

$(FLOW_RESULTS)/4_cts.odb: | flow-tech $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) clean_cts
	$(FLOW_ORFS) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" do-cts

# Route globally, then in detail only without overflow, from the saved clock tree; then give
# nets names apart from cells and extract the route (route_names.tcl), and run the ECO stage on
# that extraction (route_eco.tcl) before the filler cells. FLOW_ECO=0 leaves the ECO stage out.
FLOW_ECO ?= 1

# The part from the net names on, which route-eco runs again from the saved detailed route
define FLOW_ROUTE_ECO_RECIPE
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_eco.spef $(FLOW_RESULTS)/5_3_fillcell.odb \
	  $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	$(FLOW_ORFS) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" RUN_SCRIPT=$(FLOW_DIR)/route_names.tcl RUN_LOG_NAME_STEM=5_2_route_names run
	@test -f $(FLOW_RESULTS)/5_2_route.odb || { echo "route: route_names.tcl wrote no 5_2_route.odb"; exit 1; }
	$(if $(filter 1,$(FLOW_ECO)),$(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" RUN_SCRIPT=$(FLOW_DIR)/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco run)
	$(FLOW_ROUTE_SLEW_RECIPE)
endef

# The slew repair of the ECO stage's route (route_slew.tcl, which changes nothing when no pin is
# over the limit), then the filler cells. It reads the route's extraction FLOW_SLEW_SPEF:
# the ECO stage's, or 5_2_route_slew.spef when route-slew runs again on the slew step's own route.
FLOW_SLEW_SPEF ?= 5_2_route_eco.spef
define FLOW_ROUTE_SLEW_RECIPE
	rm -f $(if $(filter 5_2_route_slew.spef,$(FLOW_SLEW_SPEF)),,$(FLOW_RESULTS)/5_2_route_slew.spef) \
	  $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	$(if $(filter 1,$(FLOW_ECO)),$(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" SLEW_SPEF=$(FLOW_SLEW_SPEF) RUN_SCRIPT=$(FLOW_DIR)/route_slew.tcl RUN_LOG_NAME_STEM=5_2_route_slew run)
	$(FLOW_ORFS) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" do-5_3_fillcell do-5_route do-5_route.sdc
endef

define FLOW_ROUTE_RECIPE
	$(FLOW_ORFS) clean_route
	$(FLOW_ORFS) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" do-5_1_grt
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) OR_ARGS=-gui RUN_SCRIPT=$(FLOW_DIR)/grt_map.tcl RUN_LOG_NAME_STEM=5_grt_map run
	$(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb
	$(FLOW_ROUTE_ECO_RECIPE)
endef

route: flow-tech | $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_ROUTE_RECIPE)

# Run the stages after the detailed route again from its saved database (5_2_route_drt.odb, with
# route.guide and 5_1_grt.sdc beside it), when only the ECO stage's scripts or settings changed.
# The final stage and sign-off then start from the new 5_route.odb.
route-eco: flow-tech
	@for f in 5_2_route_drt.odb 5_1_grt.sdc route.guide; do \
	  test -f $(FLOW_RESULTS)/$$f || { echo "route-eco: no $$f in $(FLOW_RESULTS)"; exit 1; }; done
	rm -f $(FLOW_RESULTS)/6_final.odb
	$(FLOW_ROUTE_ECO_RECIPE)

# Run the slew repair and the filler cells again from the saved route (5_2_route.odb and its
# extraction FLOW_SLEW_SPEF)
route-slew: flow-tech
	@for f in 5_2_route.odb $(FLOW_SLEW_SPEF) 5_1_grt.sdc; do \
	  test -f $(FLOW_RESULTS)/$$f || { echo "route-slew: no $$f in $(FLOW_RESULTS)"; exit 1; }; done
	rm -f $(FLOW_RESULTS)/6_final.odb
	$(FLOW_ROUTE_SLEW_RECIPE)

$(FLOW_RESULTS)/5_route.odb: | flow-tech $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_ROUTE_RECIPE)

# Fill, extract, report and stream the GDS from the saved route
define FLOW_FINAL_RECIPE
	$(FLOW_ORFS) clean_finish
	$(FLOW_ORFS) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" do-finish
	$(FLOW_ORFS) do-gds
endef

final: flow-tech | $(FLOW_RESULTS)/5_route.odb
	$(FLOW_FINAL_RECIPE)

$(FLOW_RESULTS)/6_final.odb: | flow-tech $(FLOW_RESULTS)/5_route.odb
	$(FLOW_FINAL_RECIPE)

# Write the hand-off views, each timing view in a session with its corner alone
FLOW_VIEWS       ?= $(FLOW_ROOT)/build/views
FLOW_VIEWS_WORK  ?= $(FLOW_ROOT)/build/views_work
FLOW_VIEWS_LOGS  ?= $(FLOW_BUILD)/logs/asap7/kv_page_gather/base
VIEWS_DIR        := $(FLOW_ROOT)/scripts/views
VIEWS_CELL_LISTS := clock_buffers clock_inverters clock_gates hold_buffers delay_cells dont_use dont_use_synth routing_layers
VIEWS_INPUTS      = $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.spef) $(FLOW_SDC) \
  $(addprefix $(FLOW_TECH_DIR)/,$(addsuffix .txt,$(VIEWS_CELL_LISTS))) $(FLOW_DIR)/rc.tcl $(FLOW_DIR)/rc_fit.tcl \
  $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_OUTPUTS     = $(addprefix $(FLOW_VIEWS)/kv_page_gather,.gds .lef .v _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef \
  _func.sdc _shift.sdc) $(FLOW_VIEWS)/stage_margins.csv $(addprefix $(FLOW_VIEWS)/cells/,$(addsuffix .txt,$(VIEWS_CELL_LISTS))) \
  $(FLOW_VIEWS)/rc/rc.tcl $(FLOW_VIEWS)/rc/rc_fit.tcl
VIEWS_OPENROAD    = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_DIR=$(FLOW_DIR) \
  FLOW_RESULTS=$(FLOW_RESULTS) FLOW_SDC=$(FLOW_SDC) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_VIEWS_WORK=$(FLOW_VIEWS_WORK) \
  openroad -no_init -no_splash -threads 1 -exit

# Run sessions side by side, each with its own log, and fail if any fails
define VIEWS_SESSIONS
	@pids=""; for item in $(2); do \
	  $(1)=$$item $(VIEWS_OPENROAD) $(3) > $(FLOW_VIEWS_WORK)/$(4)$$item.log 2>&1 & pids="$$pids $$!"; \
	done; \
	echo "views: running $(2) side by side, logs in $(FLOW_VIEWS_WORK)"; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for item in $(2); do grep -h '^views: ' $(FLOW_VIEWS_WORK)/$(4)$$item.log; done; \
	if [ $$status != 0 ]; then \
	  for item in $(2); do grep -H -m 3 -E '^(Error|\[ERROR)' $(FLOW_VIEWS_WORK)/$(4)$$item.log; done; \
	  echo "views: a session failed"; exit 1; \
	fi
endef

views:
	@test -n "$(FLOW_VIEWS)" -a -n "$(FLOW_VIEWS_WORK)" || { echo "views: FLOW_VIEWS and FLOW_VIEWS_WORK must be set"; exit 1; }
	@echo "views: from $(FLOW_RESULTS) into $(FLOW_VIEWS)"
	@for path in $(VIEWS_INPUTS); do test -s $$path || { echo "views: missing $$path"; exit 1; }; done
	@for folder in $(FLOW_VIEWS_LOGS); do test -d $$folder || { echo "views: missing log folder $$folder"; exit 1; }; done
	mkdir -p $(FLOW_VIEWS) $(FLOW_VIEWS_WORK)
	rm -rf $(FLOW_VIEWS)/kv_page_gather* $(FLOW_VIEWS)/stage_margins.csv $(FLOW_VIEWS)/cells $(FLOW_VIEWS)/rc

	@# Check that no signal runs on M8 or M9, which the abstract leaves to the top
	@count=$$(awk '/^NETS /{nets=1} /^END NETS/{nets=0} nets && /(ROUTED|NEW|FIXED|COVER) M[89] /{count++} END{print count+0}' \
	  $(FLOW_RESULTS)/6_final.def); \
	test $$count = 0 || { echo "views: $$count signal wires on M8 or M9 in 6_final.def"; exit 1; }

	@# Leave the outside drivers and loads out of the model's constraints
	grep -v -e '^set_driving_cell ' -e '^set_load ' $(FLOW_SDC) > $(FLOW_VIEWS_WORK)/model.sdc
	@! grep -q -e 'set_driving_cell' -e 'set_load' $(FLOW_VIEWS_WORK)/model.sdc || \
	  { echo "views: set_driving_cell or set_load is still in $(FLOW_VIEWS_WORK)/model.sdc"; exit 1; }
	$(call VIEWS_SESSIONS,FLOW_VIEW_CORNER,slow typical fast,$(FLOW_DIR)/views.tcl,)
	$(call VIEWS_SESSIONS,VIEWS_MODE,func shift,$(VIEWS_DIR)/write_sdc.tcl,sdc_)

	@# Compare the extraction with the flow's own, past the date line
	@for process in SS TT FF; do \
	  spef=$(FLOW_VIEWS)/kv_page_gather_$$process.spef; flow=$(FLOW_RESULTS)/6_final.spef; \
	  if cmp -s -i $$(head -n 3 $$spef | wc -c):$$(head -n 3 $$flow | wc -c) $$spef $$flow; then \
	    echo "views: $$process extraction equals the flow's 6_final.spef"; \
	  else echo "views: $$process extraction differs from the flow's 6_final.spef"; fi; \
	done

	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/kv_page_gather.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_VIEWS)/kv_page_gather.v
	mkdir -p $(FLOW_VIEWS)/cells $(FLOW_VIEWS)/rc
	cp $(addprefix $(FLOW_TECH_DIR)/,$(addsuffix .txt,$(VIEWS_CELL_LISTS))) $(FLOW_VIEWS)/cells/
	cp $(FLOW_DIR)/rc.tcl $(FLOW_DIR)/rc_fit.tcl $(FLOW_VIEWS)/rc/
	tclsh $(VIEWS_DIR)/stage_record.tcl $(FLOW_VIEWS)/stage_margins.csv $(FLOW_VIEWS_LOGS)

	@# Check that every view is there
	@for path in $(VIEWS_OUTPUTS); do test -s $$path || { echo "views: no $$path"; exit 1; }; done
	@ls -l $(FLOW_VIEWS) $(FLOW_VIEWS)/cells $(FLOW_VIEWS)/rc

# Compare the Liberty models with the block's own timing at each corner
VIEWS_CHECK_WORK      ?= $(FLOW_ROOT)/build/views_check
VIEWS_CHECK_PROCESSES ?= SS FF
VIEWS_CHECK = FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
  CHECK_SDC=$(FLOW_SDC) python3 $(FLOW_ROOT)/scripts/checks/run_check.py --timeout 1800

.PHONY: check-views bad-check-views

check-views:
	@mkdir -p $(VIEWS_CHECK_WORK)
	@failed=""; \
	for process in $(VIEWS_CHECK_PROCESSES); do \
	  echo "== views_liberty at $$process"; \
	  CHECK_PROCESS=$$process CHECK_LIBERTY=$(FLOW_VIEWS)/kv_page_gather_$$process.lib CHECK_WORK=$(VIEWS_CHECK_WORK) $(VIEWS_CHECK) \
	    --log $(VIEWS_CHECK_WORK)/views_liberty_$$process.log views_liberty -- \
	    openroad -no_init -no_splash -threads 1 -exit $(VIEWS_DIR)/check_liberty.tcl || failed="$$failed $$process"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: failed at$$failed"; exit 1; fi

# Scale the rising clock-to-output arc of egress3_data[17] by 5%
bad-check-views:
	@mkdir -p $(VIEWS_CHECK_WORK)/bad
	@failed=""; \
	for process in $(VIEWS_CHECK_PROCESSES); do \
	  echo "== views_liberty at $$process, bad input"; \
	  bad=$(VIEWS_CHECK_WORK)/bad/kv_page_gather_$$process.lib; \
	  tclsh $(FLOW_ROOT)/tests/cases/views/scale_arc.tcl $(FLOW_VIEWS)/kv_page_gather_$$process.lib $$bad \
	    'egress3_data[17]' cell_rise 1.05 && ! cmp -s $(FLOW_VIEWS)/kv_page_gather_$$process.lib $$bad && \
	  CHECK_PROCESS=$$process CHECK_LIBERTY=$$bad CHECK_WORK=$(VIEWS_CHECK_WORK)/bad $(VIEWS_CHECK) \
	    --expect-fail 'egress3_data\[17\] rise clock-to-output off by' views_liberty -- \
	    openroad -no_init -no_splash -threads 1 -exit $(VIEWS_DIR)/check_liberty.tcl || failed="$$failed $$process"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad-check-views: not seen to fail as expected at$$failed"; exit 1; fi

# Write the bump feed points from the saved floorplan
flow-bumps: | $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_OPENROAD) $(FLOW_DIR)/bumps.tcl

# Run any ORFS target with the project's settings, e.g. make flow-orfs ORFS_TARGET=gui_place
flow-orfs: flow-tech
	$(FLOW_ORFS) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" $(ORFS_TARGET)

# CI flow through global placement

# CI stops after global placement and the scan stitching that follows it. The placed stage's
# repair is left out, so the supplies of the buffers that these two steps add are connected
# here, and the cells are legalized where they stand for the checks.
FLOW_CI_PLACED := $(FLOW_RESULTS)/3_place_ci.odb

# FLOW_OPENROAD is expanded where it is set, so CI has its own command that follows FLOW_CORES
FLOW_CI_OPENROAD = FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_RESULTS=$(FLOW_RESULTS) \
  openroad -no_init -threads $(FLOW_CORES) -exit

# Run the CI flow on 4 threads, beside the bench
$(FLOW_CI_PLACED): override FLOW_CORES := 4
$(FLOW_CI_PLACED): FLOW_OPENROAD = $(FLOW_CI_OPENROAD)
$(FLOW_CI_PLACED): | flow-tech $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) DONT_USE_CELLS="$(shell cat $(FLOW_TECH_DIR)/dont_use.txt)" \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	printf '%s\n' "read_db $(FLOW_RESULTS)/3_3_place_gp.odb" global_connect detailed_placement check_placement \
	  "write_db $@" | $(FLOW_OPENROAD) /dev/stdin
