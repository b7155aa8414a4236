# ============================================================================
# Makefile : build, test and sign-off targets of sctp_demux
# ============================================================================

SHELL       := /bin/bash
ROOT        := $(abspath .)
BUILD       := build
DESIGN      := sctp_demux
THREADS     ?= 8

.PHONY: all
all: place

# ---------------------------------------------------------------- content stamps
# A stage redoes when the content of its inputs changes, not their dates. Each
# stamp lists the hashes of its inputs and is rewritten only when one changes.
STAMP_DIR := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------- tool bindings
-include tools/tools.mk

# ---------------------------------------------------------------- layout flow
-include flow/flow.mk

# ---------------------------------------------------------------- testbench
-include tb/tb.mk

# ---------------------------------------------------------------- protocol models
-include model/model.mk

# ---------------------------------------------------------------- own reports
-include scripts/cell_report.mk

# ---------------------------------------------------------------- kit update
-include scripts/kit_update.mk

# ---------------------------------------------------------------- continuous integration
CI_DIR      := $(BUILD)/ci
CI_STAGE    := $(BUILD)/flow/results/asap7/$(DESIGN)/base/3_3_place_gp
SIGNOFF_CFG := signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-flow ci-early ci-own-checks

# Function checks on the RTL: lock, design, bench, coverage and mutants.
ci-function:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# Synthesis, the flow through global placement with its checks, equivalence of
# the stitched netlist, and the cell report on the placed design.
ci-flow:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(CI_STAGE).v
	$(MAKE) --no-print-directory cell-report CELL_REPORT_INPUT=$(CI_STAGE).def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(CI_STAGE).v

# Constraints and taps of the placed design, before any routing.
ci-early:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CFG) --early $(CI_STAGE).def --out $(CI_DIR)/early

# The project's own checks, each seen to fail on its bad input.
ci-own-checks:
	$(MAKE) --no-print-directory cell-report-test
	$(MAKE) --no-print-directory kit-test
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-clocks-bad
	$(MAKE) --no-print-directory flow-ci-bad
	$(MAKE) --no-print-directory scan-shift-bad SCAN_NETLIST=$(CI_STAGE).v
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-fault

ci: ci-function ci-flow ci-early ci-own-checks

# ---------------------------------------------------------------- sign-off
# The level from its sources to GDS, the sign-off command in both modes with
# every check, and the project's own checks on the final layout. Each own
# check runs even when one before it fails.
SIGNOFF_OUT     := $(BUILD)/signoff/full
SIGNOFF_THREADS := 12
SIGNOFF_FLAGS   ?=
FINAL_STAGE     := $(BUILD)/flow/results/asap7/$(DESIGN)/base/6_final

.PHONY: signoff signoff-own
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory final
	@failed=""; \
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory signoff-own || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: sign-off verdict in $(SIGNOFF_OUT)/report.json, own checks pass"

signoff-own:
	@failed=""; \
	for check in "scan-shift SCAN_NETLIST=$(FINAL_STAGE).v" \
	             "xcheck" \
	             "cell-report CELL_REPORT_INPUT=$(FINAL_STAGE).def" \
	             "check-floorplan FLOORPLAN_STAGE=6_final" \
	             "check-clocks"; do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/own-$${check%% *}.log 2>&1; then \
	    echo "pass  $$check"; \
	  else \
	    echo "FAIL  $$check (see $(BUILD)/own-$${check%% *}.log)"; failed="$$failed $${check%% *}"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL in$$failed"; exit 1; fi; \
	echo "own checks: pass"
