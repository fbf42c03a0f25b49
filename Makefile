SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SEGMENTS ?= 64
JOBS ?= 8
CONFIG := signoff/villena_tmu.toml

-include flow/flow.mk
-include model/model.mk

.PHONY: help test ci function function-full unit smoke fourstate fourstate-final retime signoff

help:
	@echo "make test       unit benches and the sign-off function checks (lock, design, bench)"
	@echo "make ci         everything CI runs: test, mutants, coverage, the flow through placement and its checks"
	@echo "make model      Murphi ordering models (outside CI)"
	@echo "make signoff    the whole block to GDS and every sign-off check"

# function checks
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/function

function-full:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function-full

smoke:
	$(MAKE) -C tests/smoke BUILD=$(abspath $(BUILD))/smoke

fourstate:
	$(MAKE) -C tests/fourstate run BUILD=$(abspath $(BUILD))/fourstate

fourstate-final: $(STAGE_DIR)/6_final.odb
	$(MAKE) -C tests/fourstate run BUILD=$(abspath $(BUILD))/fourstate NETLIST=$(abspath $(STAGE_DIR))/6_final.v

unit:
	$(MAKE) -C tests/unit BUILD=$(abspath $(BUILD))/unit

# the classifier's registered era pulse proven equal to the compare it replaced, and the proof failing on a bad copy
retime:
	$(MAKE) -C tests/retime run bad BUILD=$(abspath $(BUILD))/retime

test: unit retime smoke fourstate function

ci: unit retime smoke fourstate function-full test-withdrawn ci-flow

# The whole block to GDS, then the sign-off command and, beside it, the project's own checks on the final layout.
# Every check runs, and the target fails at the end if any of them did.
OWN_CHECKS := fourstate-final scan-shift test-scan-broken check-final clock-report
signoff: final $(STAGE_DIR)/handoff/.abstract
	@status=0; \
	signoff run $(CONFIG) -j $(JOBS) --record --out $(BUILD)/signoff/whole > $(BUILD)/signoff_whole.log 2>&1 & \
	whole=$$!; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check FINAL_STAGE=6_final > $(BUILD)/own_$$check.log 2>&1; then \
	    echo "$$check: pass"; else echo "$$check: FAIL (see $(BUILD)/own_$$check.log)"; status=1; fi; \
	done; \
	wait $$whole || status=1; \
	tail -n 1 $(BUILD)/signoff_whole.log; \
	exit $$status
