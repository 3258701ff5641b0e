# KV-page broadcast gather

SHELL  := /bin/bash
CONFIG := signoff/kv_page_gather.toml
PYTHON3 ?= python3
export TMPDIR := /tmp

include flow/flow.mk
include model/model.mk
-include murphi/model.mk
-include scripts/checks/checks.mk

.PHONY: all ci bench flow-ci early floorplan-check signoff signoff-run

all: signoff

# Lock, design, bench, coverage and mutants, as CI runs them
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

# Flow through placement, with the checks that CI holds it to
flow-ci: place
	FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(FLOW_SDC) $(FLOW_OPENROAD) scripts/check_flow_log.tcl

early: | $(FLOW_RESULTS)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j 4 --out build/signoff/early

floorplan-check: | $(FLOW_RESULTS)/3_place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

ci: bench flow-ci early floorplan-check

# Full sign-off from a clean checkout
signoff-run:
	signoff run $(CONFIG) --record -j $(FLOW_CORES)

# Both the command and the project's own checks run, whatever the first
# gives; the target then fails if either failed
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
