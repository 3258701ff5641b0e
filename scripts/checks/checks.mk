# Project checks

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
CHECKS_MK      := $(CHECKS_ROOT)/scripts/checks/checks.mk
CHECKS_DIR     := $(CHECKS_ROOT)/scripts/checks
CHECKS_CASES   := $(CHECKS_ROOT)/tests/cases/checks
CHECKS_WORK    := $(CHECKS_ROOT)/build/checks
CHECKS_BAD     := $(CHECKS_ROOT)/build/checks_bad
CHECKS_NAMES   := xstate slvt_share utilization stage_margins release_loop rc_correlation clock_slew rc_fit scan_shift

ifndef FLOW_ORFS
include $(CHECKS_ROOT)/flow/flow.mk
.DEFAULT_GOAL := own-checks
endif

# Inputs, by default those of the final run
CHECKS_RESULTS       ?= $(FLOW_RESULTS)
CHECKS_FINAL_ODB     ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_FLOORPLAN_ODB ?= $(CHECKS_RESULTS)/2_floorplan.odb
CHECKS_SYNTH_ODB     ?= $(CHECKS_RESULTS)/1_synth.odb
CHECKS_SLVT_ODB      ?= $(CHECKS_FINAL_ODB)
CHECKS_RELEASE_ODB   ?= $(CHECKS_FINAL_ODB)
CHECKS_SDC           ?= $(CHECKS_ROOT)/constraints/kv_page_gather.sdc
CHECKS_RC            ?= $(CHECKS_ROOT)/flow/rc.tcl
CHECKS_RC_FIT        ?= $(CHECKS_ROOT)/flow/rc_fit.tcl
CHECKS_REPORT        ?= $(CHECKS_ROOT)/build/signoff/kv_page_gather/report.json
CHECKS_ESTIMATES     ?= placement
CHECKS_ENDPOINTS     ?= 500

# Read the Liberty lists of both corners as the flow sets them
CHECKS_SLOW_LIBS ?= $(shell $(FLOW_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
CHECKS_FAST_LIBS ?= $(shell $(FLOW_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

# Take the typical list from the kit's settings for the flow's threshold voltages
# The flow times no typical corner, and the SRAM's one view serves every corner.
CHECKS_TYPICAL_LIBS ?= $(shell $(FLOW_ORFS) print-TC_NLDM_LIB_FILES print-FLOW_SRAM_LIB | \
  sed -n 's/^\(TC_NLDM_LIB_FILES\|FLOW_SRAM_LIB\): //p')

CHECKS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
CHECKS_RUN      = python3 $(CHECKS_DIR)/run_check.py
CHECKS_TARGETS  := $(addprefix check-,$(CHECKS_NAMES)) $(addprefix bad-,$(CHECKS_NAMES)) rc-fit

.PHONY: own-checks own-checks-bad $(CHECKS_TARGETS)

# Hand the settings to the scripts, which read CHECK_<NAME> variables
$(CHECKS_TARGETS): export CHECK_SLOW_LIBS = $(CHECKS_SLOW_LIBS)
$(CHECKS_TARGETS): export CHECK_FAST_LIBS = $(CHECKS_FAST_LIBS)
$(CHECKS_TARGETS): export CHECK_SDC = $(CHECKS_SDC)
$(CHECKS_TARGETS): export CHECK_RC = $(CHECKS_RC)
$(CHECKS_TARGETS): export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Run every check side by side, each on one thread with its output in its own file, then print
# the outputs in turn and fail if any failed. In turn, the nine took 26 minutes after pass-9.
own-checks:
	@mkdir -p $(CHECKS_WORK)
	@pids=""; \
	for name in $(CHECKS_NAMES); do \
	  rm -f $(CHECKS_WORK)/$$name.out $(CHECKS_WORK)/$$name.status; \
	  { $(MAKE) --no-print-directory -f $(CHECKS_MK) check-$$name CHECKS_SLOW_LIBS="$(CHECKS_SLOW_LIBS)" \
	      CHECKS_FAST_LIBS="$(CHECKS_FAST_LIBS)" > $(CHECKS_WORK)/$$name.out 2>&1; \
	    echo $$? > $(CHECKS_WORK)/$$name.status; } & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	failed=""; \
	for name in $(CHECKS_NAMES); do \
	  echo "== $$name"; \
	  cat $(CHECKS_WORK)/$$name.out 2>/dev/null || echo "own-checks: no output of $$name"; \
	  test "$$(cat $(CHECKS_WORK)/$$name.status 2>/dev/null)" = 0 || failed="$$failed $$name"; \
	done; \
	echo "== summary"; \
	for name in $(CHECKS_NAMES); do \
	  tail -n 1 $(CHECKS_WORK)/$$name.log 2>/dev/null || { echo "CHECK $$name FAIL no log"; failed="$$failed $$name"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi

# Show every check failing on its bad input
own-checks-bad:
	@mkdir -p $(CHECKS_BAD)
	@failed=""; \
	for name in $(CHECKS_NAMES); do \
	  echo "== $$name, bad input"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) bad-$$name CHECKS_SLOW_LIBS="$(CHECKS_SLOW_LIBS)" \
	    CHECKS_FAST_LIBS="$(CHECKS_FAST_LIBS)" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: not seen to fail as expected:$$failed"; exit 1; fi

# Four-state simulation through both resets
check-xstate:
	$(CHECKS_RUN) --timeout 900 --log $(CHECKS_WORK)/xstate.log xstate -- \
	  python3 $(CHECKS_DIR)/xstate.py --work $(CHECKS_WORK)/xstate

# Drop the reset of the egress slot register
bad-xstate:
	mkdir -p $(CHECKS_BAD)/xstate
	sed "/slot_q <= '0;/d" $(CHECKS_ROOT)/rtl/kvg_port.sv > $(CHECKS_BAD)/xstate/kvg_port.sv
	! cmp -s $(CHECKS_ROOT)/rtl/kvg_port.sv $(CHECKS_BAD)/xstate/kvg_port.sv
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [sys.argv[2] if f == "rtl/kvg_port.sv" else f for f in d["files"]]; json.dump(d, open(sys.argv[3], "w"))' \
	  $(CHECKS_ROOT)/design.json $(CHECKS_BAD)/xstate/kvg_port.sv $(CHECKS_BAD)/xstate/design.json
	$(CHECKS_RUN) --timeout 900 --expect-fail 'unknown samples' xstate -- \
	  python3 $(CHECKS_DIR)/xstate.py --design $(CHECKS_BAD)/xstate/design.json --work $(CHECKS_BAD)/xstate/work

# SLVT share of the cells
check-slvt_share:
	CHECK_ODB=$(CHECKS_SLVT_ODB) $(CHECKS_RUN) --timeout 900 --log $(CHECKS_WORK)/slvt_share.log slvt_share -- \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/slvt_share.tcl

# Swap 40% of the cells to SLVT
bad-slvt_share:
	mkdir -p $(CHECKS_BAD)/slvt_share
	CHECK_ODB=$(CHECKS_SLVT_ODB) CHECK_OUTPUT=$(CHECKS_BAD)/slvt_share/slvt.odb $(CHECKS_OPENROAD) $(CHECKS_CASES)/slvt_swap.tcl
	CHECK_ODB=$(CHECKS_BAD)/slvt_share/slvt.odb $(CHECKS_RUN) --timeout 900 --expect-fail 'SLVT' slvt_share -- \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/slvt_share.tcl

# Outline and starting utilization
check-utilization:
	CHECK_FLOORPLAN_ODB=$(CHECKS_FLOORPLAN_ODB) CHECK_SYNTH_ODB=$(CHECKS_SYNTH_ODB) CHECK_FINAL_ODB=$(CHECKS_FINAL_ODB) \
	  $(CHECKS_RUN) --timeout 900 --log $(CHECKS_WORK)/utilization.log utilization -- \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/utilization.tcl

# Widen the outline by a quarter
bad-utilization:
	mkdir -p $(CHECKS_BAD)/utilization
	CHECK_ODB=$(CHECKS_FLOORPLAN_ODB) CHECK_OUTPUT=$(CHECKS_BAD)/utilization/wide.odb $(CHECKS_OPENROAD) $(CHECKS_CASES)/outline_stretch.tcl
	CHECK_FLOORPLAN_ODB=$(CHECKS_BAD)/utilization/wide.odb CHECK_SYNTH_ODB=$(CHECKS_SYNTH_ODB) \
	  $(CHECKS_RUN) --timeout 900 --expect-fail 'starting utilization .* is outside' utilization -- \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/utilization.tcl

# Setup margins by stage
check-stage_margins:
	$(CHECKS_RUN) --timeout 10800 --log $(CHECKS_WORK)/stage_margins.log stage_margins -- \
	  python3 $(CHECKS_DIR)/stage_margins.py --results $(CHECKS_RESULTS) --report $(CHECKS_REPORT) \
	  --work $(CHECKS_WORK)/stage_margins

# Time the placed database at 700 ps in place of 1000
bad-stage_margins:
	mkdir -p $(CHECKS_BAD)/stage_margins/results
	sed 's/{func 1000 shift 10000}/{func 700 shift 10000}/' $(CHECKS_SDC) > $(CHECKS_BAD)/stage_margins/fast.sdc
	! cmp -s $(CHECKS_SDC) $(CHECKS_BAD)/stage_margins/fast.sdc
	ln -sf $(CHECKS_RESULTS)/3_place.odb $(CHECKS_BAD)/stage_margins/results/3_place.odb
	CHECK_SDC=$(CHECKS_BAD)/stage_margins/fast.sdc $(CHECKS_RUN) --timeout 3600 \
	  --expect-fail 'place WNS .* is under its \+120 ps margin' stage_margins -- \
	  python3 $(CHECKS_DIR)/stage_margins.py --results $(CHECKS_BAD)/stage_margins/results --stages place \
	  --work $(CHECKS_BAD)/stage_margins/work

# Release loop in one cycle
check-release_loop:
	CHECK_ODB=$(CHECKS_RELEASE_ODB) $(CHECKS_RUN) --timeout 1800 --log $(CHECKS_WORK)/release_loop.log release_loop -- \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/release_loop.tcl

# Put a register after port 3's ack valid register
bad-release_loop:
	mkdir -p $(CHECKS_BAD)/release_loop
	CHECK_ODB=$(CHECKS_RELEASE_ODB) CHECK_OUTPUT=$(CHECKS_BAD)/release_loop/extra.odb $(CHECKS_OPENROAD) $(CHECKS_CASES)/release_loop_register.tcl
	CHECK_ODB=$(CHECKS_BAD)/release_loop/extra.odb $(CHECKS_RUN) --timeout 1800 \
	  --expect-fail 'no path from u_sched.g_port.3..u_port.ack_valid_q' release_loop -- \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/release_loop.tcl

# Name an extraction of the final database for the RC checks
# Left empty, they read sign-off's when it is newer than the database, else extract with the kit's rules.
CHECKS_SPEF ?=

# Pre-route estimate against extraction
check-rc_correlation:
	CHECK_ODB=$(CHECKS_FINAL_ODB) CHECK_SPEF="$(CHECKS_SPEF)" CHECK_ESTIMATES="$(CHECKS_ESTIMATES)" CHECK_ENDPOINTS=$(CHECKS_ENDPOINTS) \
	  CHECK_WORK=$(CHECKS_WORK)/rc_correlation $(CHECKS_RUN) --timeout 7200 --log $(CHECKS_WORK)/rc_correlation.log rc_correlation -- \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/rc_correlation.tcl

# Estimate with three times the wire capacitance
bad-rc_correlation:
	mkdir -p $(CHECKS_BAD)/rc_correlation
	printf 'source %s\nset_wire_rc -signal -resistance 0.1 -capacitance 0.5\nset_wire_rc -clock -resistance 0.1 -capacitance 0.5\n' \
	  $(CHECKS_RC) > $(CHECKS_BAD)/rc_correlation/heavy_rc.tcl
	CHECK_RC=$(CHECKS_BAD)/rc_correlation/heavy_rc.tcl CHECK_ODB=$(CHECKS_FINAL_ODB) CHECK_SPEF="$(CHECKS_SPEF)" CHECK_ESTIMATES=placement \
	  CHECK_ENDPOINTS=$(CHECKS_ENDPOINTS) CHECK_WORK=$(CHECKS_BAD)/rc_correlation $(CHECKS_RUN) --timeout 7200 \
	  --expect-fail 'wire capacitance is \+[0-9.]+% off' rc_correlation -- \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/rc_correlation.tcl

# Clock tree slew at SS, TT and FF, where the constraints limit it
# Sign-off's extraction is read when it is newer than the database. CHECK_SLOW_SPEF,
# CHECK_TYPICAL_SPEF and CHECK_FAST_SPEF in the environment name other files.
check-clock_slew bad-clock_slew: export CHECK_TYPICAL_LIBS = $(CHECKS_TYPICAL_LIBS)
check-clock_slew:
	CHECK_ODB=$(CHECKS_FINAL_ODB) CHECK_WORK=$(CHECKS_WORK)/clock_slew \
	  $(CHECKS_RUN) --timeout 7200 --log $(CHECKS_WORK)/clock_slew.log clock_slew -- \
	  $(CHECKS_OPENROAD) $(CHECKS_DIR)/clock_slew.tcl

# Limit clock-path slew to 5 ps in func mode
# The final tree can miss the real limit as well, so the failure must quote the 5 ps limit.
bad-clock_slew:
	mkdir -p $(CHECKS_BAD)/clock_slew
	(cat $(CHECKS_SDC); echo 'set_max_transition -clock_path 5 [all_clocks]') > $(CHECKS_BAD)/clock_slew/limited.sdc
	CHECK_SDC=$(CHECKS_BAD)/clock_slew/limited.sdc CHECK_ODB=$(CHECKS_FINAL_ODB) CHECK_MODES=func \
	  CHECK_WORK=$(CHECKS_BAD)/clock_slew $(CHECKS_RUN) --timeout 7200 \
	  --expect-fail 'func: pin slews over the limit at SS, TT, FF;.*func SS [0-9]+ of [0-9]+ pins over, worst [0-9.]+ ps at [^;]*, limit 5\.0 ps' \
	  clock_slew -- $(CHECKS_OPENROAD) $(CHECKS_DIR)/clock_slew.tcl

# Refit layer and wire RC, and hold the flow's settings to the fit and the extraction
check-rc_fit:
	$(CHECKS_RUN) --timeout 7200 --log $(CHECKS_WORK)/rc_fit.log rc_fit -- \
	  python3 $(CHECKS_DIR)/rc_fit.py --odb $(CHECKS_FINAL_ODB) --spef "$(CHECKS_SPEF)" --work $(CHECKS_WORK)/rc_fit \
	  --compare $(CHECKS_RC_FIT)

# Compare the fit with settings a fifth higher
bad-rc_fit:
	mkdir -p $(CHECKS_BAD)/rc_fit
	python3 $(CHECKS_DIR)/rc_fit.py --odb $(CHECKS_FINAL_ODB) --spef "$(CHECKS_SPEF)" --work $(CHECKS_BAD)/rc_fit/work
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(re.sub(r"(-(?:[hv]_)?(?:resistance|capacitance)) (\S+)", lambda m: f"{m.group(1)} {1.2 * float(m.group(2)):.5e}", text))' \
	  $(CHECKS_BAD)/rc_fit/work/rc_fit.tcl $(CHECKS_BAD)/rc_fit/stale_rc_fit.tcl
	! cmp -s $(CHECKS_BAD)/rc_fit/work/rc_fit.tcl $(CHECKS_BAD)/rc_fit/stale_rc_fit.tcl
	$(CHECKS_RUN) --timeout 7200 --expect-fail 'disagrees with this fit' rc_fit -- \
	  python3 $(CHECKS_DIR)/rc_fit.py --odb $(CHECKS_FINAL_ODB) --spef "$(CHECKS_SPEF)" --work $(CHECKS_BAD)/rc_fit/work \
	  --compare $(CHECKS_BAD)/rc_fit/stale_rc_fit.tcl

# Shift a pattern through every scan chain of the final netlist
check-scan_shift:
	FLOW_HOME=$(FLOW_HOME) $(CHECKS_RUN) --timeout 3600 --log $(CHECKS_WORK)/scan_shift.log scan_shift -- \
	  tclsh $(CHECKS_ROOT)/tests/scan/scan_shift.tcl -results $(CHECKS_RESULTS) -work $(CHECKS_WORK)/scan_shift

# Swap the scan inputs of two flops of chain 0
bad-scan_shift:
	mkdir -p $(CHECKS_BAD)/scan_shift
	tclsh $(CHECKS_ROOT)/tests/scan/swap_links.tcl $(CHECKS_RESULTS)/6_final.v $(CHECKS_RESULTS)/scan_chains.tsv \
	  $(CHECKS_BAD)/scan_shift/swapped.v
	FLOW_HOME=$(FLOW_HOME) $(CHECKS_RUN) --timeout 3600 --expect-fail 'of 16 chains passed' scan_shift -- \
	  tclsh $(CHECKS_ROOT)/tests/scan/scan_shift.tcl -results $(CHECKS_RESULTS) -netlist $(CHECKS_BAD)/scan_shift/swapped.v \
	  -work $(CHECKS_BAD)/scan_shift/work

# Write the flow's layer and wire RC from the final route
rc-fit:
	$(CHECKS_RUN) --timeout 7200 --log $(CHECKS_WORK)/rc_fit.log rc_fit -- \
	  python3 $(CHECKS_DIR)/rc_fit.py --odb $(CHECKS_FINAL_ODB) --spef "$(CHECKS_SPEF)" --work $(CHECKS_WORK)/rc_fit \
	  --output $(CHECKS_RC_FIT)
