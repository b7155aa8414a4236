# ============================================================================
# Makefile : build, test and sign-off targets of sctp_demux
# ============================================================================

SHELL       := /bin/bash
ROOT        := $(abspath .)
DESIGN      := sctp_demux
THREADS     ?= 8

# ---------------------------------------------------------------- levels
# Every level has the top sctp_demux and the same RTL. The four-slot level
# sets its slot count in a design description of its own, is built on the
# updated kit from synthesis on, and keeps its files in its own folder.
# The four-slot level's and the 1.2 GHz grade's hand-off views are made in
# their own folders. Revision 2 lists the spare flip-flops that hold its new
# registers, so that equivalence can pair them in the routed netlist.
ifeq ($(VIEWS_LEVEL),w4)
LEVEL       := sctp_demux_w4
endif
ifeq ($(VIEWS_LEVEL),f12)
LEVEL       := sctp_demux_f12
endif
ifneq ($(filter b0 b0_f12,$(VIEWS_LEVEL)),)
LEVEL       := sctp_demux_b0
endif
LEVEL       ?= sctp_demux

LEVEL_BUILD_sctp_demux     := build
LEVEL_DESIGN_sctp_demux    := design.json
LEVEL_BUILD_sctp_demux_w4  := build/w4
LEVEL_DESIGN_sctp_demux_w4 := design_w4.json
LEVEL_KIT_sctp_demux_w4    := updated
LEVEL_BUILD_sctp_demux_a1  := build/a1
LEVEL_DESIGN_sctp_demux_a1 := design_a1.json
LEVEL_KIT_sctp_demux_a1    := updated
LEVEL_SPARES_sctp_demux_a1 := eco/revision2_registers.txt
LEVEL_BUILD_sctp_demux_f12  := build/f12
LEVEL_DESIGN_sctp_demux_f12 := design_f12.json
LEVEL_KIT_sctp_demux_f12    := updated

# The B0 stepping is one layout for two speed bins. It is built from the
# 1.2 GHz bin's description, whose periods bound the 1.0 GHz bin's, and
# synthesis builds its nine units apart at the highest effort.
LEVEL_BUILD_sctp_demux_b0        := build/b0
LEVEL_DESIGN_sctp_demux_b0       := design_b0_f12.json
LEVEL_KIT_sctp_demux_b0          := updated
LEVEL_SYNTH_UNITS_sctp_demux_b0  := assoc_lookup axil_bridge chunk_buffer chunk_splitter core_regs \
                                    ingress_slice reorder_manager rewriter session_stage
LEVEL_SYNTH_EFFORT_sctp_demux_b0 := max

BUILD       := $(LEVEL_BUILD_$(LEVEL))
DESIGN_JSON := $(LEVEL_DESIGN_$(LEVEL))
LEVEL_KIT   := $(LEVEL_KIT_$(LEVEL))
SPARE_MAP   ?= $(LEVEL_SPARES_$(LEVEL))
ifeq ($(BUILD),)
$(error unknown LEVEL '$(LEVEL)', expected sctp_demux, sctp_demux_w4, sctp_demux_a1, sctp_demux_f12 or sctp_demux_b0)
endif

# The functional constraints that the level's design description names. The
# 1.2 GHz grade has its own, which set its periods and read the common ones.
LEVEL_SDC   := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["flow"]["sdc"][0])')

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

# ---------------------------------------------------------------- kit update
-include scripts/kit_update.mk

# ---------------------------------------------------------------- tool bindings
-include tools/tools.mk

# ---------------------------------------------------------------- layout flow
-include flow/flow.mk

# ---------------------------------------------------------------- kit-update ECO
-include eco/eco.mk

# ---------------------------------------------------------------- revision 2, metal-only ECO
-include eco/a1.mk

# ---------------------------------------------------------------- 1.2 GHz grade
-include grade/f12.mk

# ---------------------------------------------------------------- B0 stepping
-include b0/b0.mk

# ---------------------------------------------------------------- drop-in check
-include scripts/dropin.mk

# ---------------------------------------------------------------- testbench
-include tb/tb.mk

# ---------------------------------------------------------------- protocol models
-include model/model.mk

# ---------------------------------------------------------------- own reports
-include scripts/cell_report.mk

# ---------------------------------------------------------------- power tables
-include scripts/power_report.mk

# ---------------------------------------------------------------- SRAM clock gate enables
-include scripts/gate_enables.mk

# ---------------------------------------------------------------- spare cells
-include scripts/spares.mk

# ---------------------------------------------------------------- continuous integration
CI_DIR      := $(BUILD)/ci
CI_STAGE    := $(BUILD)/flow/results/asap7/$(DESIGN)/base/3_3_place_gp
SIGNOFF_CFG := signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-flow ci-early ci-own-checks ci-w4 ci-a1 ci-f12 ci-b0 ci-grades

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

# Constraints and taps of the placed designs, before any routing: the frozen
# level, the four-slot level, the 1.2 GHz grade and both bins of B0 on its
# one placed DEF, side by side, each with a log of its own, since each run
# takes minutes on one thread.
B0_CI_STAGE   := build/b0/flow/results/asap7/$(DESIGN)/base/3_3_place_gp
CI_EARLY_RUNS := sctp_demux:$(CI_STAGE).def:$(CI_DIR)/early \
                 sctp_demux_w4:build/w4/flow/results/asap7/$(DESIGN)/base/3_3_place_gp.def:build/w4/ci/early \
                 sctp_demux_f12:build/f12/flow/results/asap7/$(DESIGN)/base/3_3_place_gp.def:build/f12/ci/early \
                 sctp_demux_b0:$(B0_CI_STAGE).def:build/b0/ci/early \
                 sctp_demux_b0_f12:$(B0_CI_STAGE).def:build/b0/ci/early_f12

ci-early:
	@failed=""; pids=""; \
	for run in $(CI_EARLY_RUNS); do \
	  IFS=: read -r level def out <<< "$$run"; \
	  mkdir -p $$out; \
	  signoff run signoff/$$level.toml --early $$def --out $$out > $$out.log 2>&1 & pids="$$pids $$!:$$level:$$out"; \
	done; \
	for entry in $$pids; do \
	  IFS=: read -r pid level out <<< "$$entry"; \
	  wait $$pid || failed="$$failed $$level"; \
	  cat $$out.log; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-early: FAIL in$$failed"; exit 1; fi

# The project's own checks, each seen to fail on its bad input.
ci-own-checks:
	$(MAKE) --no-print-directory cell-report-test
	$(MAKE) --no-print-directory kit-test
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-clocks-bad
	$(MAKE) --no-print-directory check-gate-enables-bad
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(CI_STAGE).def
	$(MAKE) --no-print-directory check-spares-bad
	$(MAKE) --no-print-directory flow-ci-bad
	$(MAKE) --no-print-directory scan-shift-bad SCAN_NETLIST=$(CI_STAGE).v
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-fault
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(CI_STAGE).v
	$(MAKE) --no-print-directory xcheck-netlist-fault XCHECK_NETLIST=$(CI_STAGE).v
	$(MAKE) --no-print-directory eco-compare-bad
	$(MAKE) --no-print-directory eco-nets-test

# The four-slot level: its bench and design check, synthesis on the updated
# kit, and the flow through global placement with its checks and the
# floorplan check
ci-w4:
	$(MAKE) --no-print-directory LEVEL=sctp_demux_w4 kit
	mkdir -p build/w4/ci
	signoff run signoff/sctp_demux_w4.toml --only lock,design,bench --out build/w4/ci/function
	$(MAKE) --no-print-directory LEVEL=sctp_demux_w4 synth
	$(MAKE) --no-print-directory LEVEL=sctp_demux_w4 flow-ci

# Revision 2: the bench of the patched copy, all twelve runs, and the
# copy's synthesis proved equal to its RTL
ci-a1:
	$(MAKE) --no-print-directory a1-source
	$(MAKE) --no-print-directory kit
	mkdir -p build/a1/ci
	signoff run signoff/sctp_demux_a1.toml --only lock,design,bench --out build/a1/ci/function
	$(MAKE) --no-print-directory LEVEL=sctp_demux_a1 synth
	$(MAKE) --no-print-directory LEVEL=sctp_demux_a1 equivalence

# The 1.2 GHz grade: its bench and design check on the patched copy, its
# synthesis and the flow through global placement, and equivalence of the
# stitched netlist with its RTL
F12_CI_STAGE := build/f12/flow/results/asap7/$(DESIGN)/base/3_3_place_gp

ci-f12:
	$(MAKE) --no-print-directory f12-synth
	mkdir -p build/f12/ci
	signoff run signoff/sctp_demux_f12.toml --only lock,design,bench --out build/f12/ci/function
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 flow-ci
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 equivalence EQUIV_NETLIST=$(F12_CI_STAGE).v

# B0: its design check in both bins, its synthesis and the flow through
# global placement, and equivalence of the stitched netlist with its RTL.
# Its copy of the RTL and testbench is built from the grade's patches
# alone, so the grade's bench run covers it, and it runs here only if B0
# ever gets a patch of its own.

ci-b0:
	$(MAKE) --no-print-directory b0-synth
	mkdir -p build/b0/ci
	checks=lock,design; \
	if [ "$(B0_PATCHES)" != "$(F12_PATCHES)" ]; then checks=lock,design,bench; fi; \
	signoff run signoff/sctp_demux_b0_f12.toml --only $$checks --out build/b0/ci/function_f12
	signoff run signoff/sctp_demux_b0.toml --only lock,design --out build/b0/ci/function
	$(MAKE) --no-print-directory LEVEL=sctp_demux_b0 flow-ci
	$(MAKE) --no-print-directory LEVEL=sctp_demux_b0 equivalence EQUIV_NETLIST=$(B0_CI_STAGE).v

# The grade and B0 are built side by side, each log kept whole. They run as
# two plain makes in the background, because a shared job server would let
# the layout flow run its own stages in parallel.
ci-grades:
	@mkdir -p build/f12/ci build/b0/ci
	@$(MAKE) --no-print-directory ci-f12 > build/f12/ci/ci-f12.log 2>&1 & f12=$$!; \
	$(MAKE) --no-print-directory ci-b0 > build/b0/ci/ci-b0.log 2>&1 & b0=$$!; \
	wait $$f12; f12_status=$$?; wait $$b0; b0_status=$$?; \
	cat build/f12/ci/ci-f12.log build/b0/ci/ci-b0.log; \
	if [ $$f12_status -ne 0 ] || [ $$b0_status -ne 0 ]; then \
	  echo "ci-grades: FAIL (grade $$f12_status, B0 $$b0_status)"; exit 1; fi

ci: ci-function ci-flow ci-own-checks ci-w4 ci-a1 ci-grades ci-early

# ---------------------------------------------------------------- reset check on a netlist, bad input
# The four-state reset check through a routed netlist, with the resets never
# applied, passes only if the check reports unknown control outputs.
.PHONY: xcheck-netlist-fault
xcheck-netlist-fault: $(TB_XCHECK)
	@test -n "$(XCHECK_NETLIST)" && test -f "$(XCHECK_NETLIST)" || { echo "FAIL xcheck-netlist-fault: no netlist '$(XCHECK_NETLIST)'"; exit 1; }
	@test -f $(XCHECK_MODELS_DIR)/files.f || { echo "FAIL xcheck-netlist-fault: no cell model list in $(XCHECK_MODELS_DIR)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@{ grep -E '/platforms/asap7/verilog/|/cells\.v$$' $(XCHECK_MODELS_DIR)/files.f; \
	   echo $(abspath $(XCHECK_NETLIST)); echo $(abspath $(TB_XCHECK)); } > $(XCHECK_DIR)/files-fault.f
	@$(call sim4_run,$(XCHECK_DIR)/files-fault.f,reset_xcheck_tb,-nospecify +define+XCHECK_NO_RESET,) 2>&1 \
	   | head -c 1000000 > $(XCHECK_DIR)/xcheck-fault.log; \
	 if grep -q '^XCHECK FAIL: unknown' $(XCHECK_DIR)/xcheck-fault.log; then \
	   echo "pass xcheck-netlist-fault $(XCHECK_NETLIST) (unknown outputs reported with no reset)"; \
	 else \
	   echo "FAIL xcheck-netlist-fault: no unknown output reported ($(XCHECK_DIR)/xcheck-fault.log)"; exit 1; \
	 fi

# ---------------------------------------------------------------- sign-off
# Every level from its sources to GDS, the frozen level, its ECO and the
# four-slot level: the sign-off command in both modes with every check, one
# level at a time, and the project's own checks on each layout. Each own
# check runs even when one before it fails. An own check that misses stands
# as open only while signoff/pending lists it as LEVEL-CHECK.
SIGNOFF_THREADS := 12
SIGNOFF_FLAGS   ?=
FINAL_STAGE     := $(BUILD)/flow/results/asap7/$(DESIGN)/base/6_final
ECO_STAGE       := $(BUILD)/flow/results/asap7/$(DESIGN)/eco/6_final

OWN_CHECKS_frozen := "scan-shift SCAN_NETLIST=$(FINAL_STAGE).v SCAN_DIR=$(BUILD)/scan/frozen" \
                     "xcheck-netlist XCHECK_NETLIST=$(FINAL_STAGE).v XCHECK_MODELS_DIR=$(BUILD)/scan/frozen/shift" \
                     "xcheck-netlist-fault XCHECK_NETLIST=$(FINAL_STAGE).v XCHECK_MODELS_DIR=$(BUILD)/scan/frozen/shift" \
                     "cell-report CELL_REPORT_INPUT=$(FINAL_STAGE).def" \
                     "check-floorplan FLOORPLAN_DEF=$(FINAL_STAGE).def" \
                     "check-clocks" \
                     "check-gate-enables GATE_ENABLE_NETLIST=$(FINAL_STAGE).v"
OWN_CHECKS_eco    := "scan-shift SCAN_NETLIST=$(ECO_STAGE).v SCAN_DIR=$(BUILD)/scan/eco" \
                     "xcheck-netlist XCHECK_NETLIST=$(ECO_STAGE).v XCHECK_MODELS_DIR=$(BUILD)/scan/eco/shift" \
                     "xcheck-netlist-fault XCHECK_NETLIST=$(ECO_STAGE).v XCHECK_MODELS_DIR=$(BUILD)/scan/eco/shift" \
                     "cell-report CELL_REPORT_INPUT=$(ECO_STAGE).def" \
                     "check-floorplan FLOORPLAN_DEF=$(ECO_STAGE).def FLOORPLAN_REFERENCE=$(FINAL_STAGE).def" \
                     "eco-check-clocks" \
                     "check-gate-enables GATE_ENABLE_NETLIST=$(ECO_STAGE).v GATE_ENABLE_LOG=6_check_gate_enables_eco" \
                     "eco-compare"

A1_STAGE          := $(BUILD)/flow/results/asap7/$(DESIGN)/a1/6_final
OWN_CHECKS_a1     := "scan-shift SCAN_NETLIST=$(A1_STAGE).v SCAN_DIR=$(BUILD)/scan/a1" \
                     "xcheck-netlist XCHECK_NETLIST=$(A1_STAGE).v XCHECK_MODELS_DIR=$(BUILD)/scan/a1/shift" \
                     "xcheck-netlist-fault XCHECK_NETLIST=$(A1_STAGE).v XCHECK_MODELS_DIR=$(BUILD)/scan/a1/shift" \
                     "cell-report CELL_REPORT_INPUT=$(A1_STAGE).def" \
                     "check-floorplan FLOORPLAN_DEF=$(A1_STAGE).def FLOORPLAN_REFERENCE=$(ECO_STAGE).def" \
                     "a1-check-clocks" \
                     "check-gate-enables GATE_ENABLE_NETLIST=$(A1_STAGE).v GATE_ENABLE_LOG=6_check_gate_enables_a1" \
                     "check-spares SPARES_DEF=$(A1_STAGE).def SPARES_REFERENCE=$(ECO_STAGE).def" \
                     "a1-compare" \
                     "a1-compare-bad"

# The four-slot level's checks run with LEVEL=sctp_demux_w4, so the paths
# above lead into its own folder. It has no spare cells.
OWN_CHECKS_w4     := $(OWN_CHECKS_frozen)
OWN_CHECKS_frozen += "check-spares SPARES_DEF=$(FINAL_STAGE).def"
OWN_CHECKS_eco    += "check-spares SPARES_DEF=$(ECO_STAGE).def"

# The 1.2 GHz grade's run with LEVEL=sctp_demux_f12 on its closing ECO's
# layout, with its spare cells
F12_FINAL_STAGE   := build/f12/flow/results/asap7/$(DESIGN)/closing/6_final
OWN_CHECKS_f12    := "scan-shift SCAN_NETLIST=$(F12_FINAL_STAGE).v SCAN_DIR=$(BUILD)/scan/f12" \
                     "xcheck-netlist XCHECK_NETLIST=$(F12_FINAL_STAGE).v XCHECK_MODELS_DIR=$(BUILD)/scan/f12/shift" \
                     "xcheck-netlist-fault XCHECK_NETLIST=$(F12_FINAL_STAGE).v XCHECK_MODELS_DIR=$(BUILD)/scan/f12/shift" \
                     "cell-report CELL_REPORT_INPUT=$(F12_FINAL_STAGE).def" \
                     "check-floorplan FLOORPLAN_DEF=$(F12_FINAL_STAGE).def" \
                     "closing-check-clocks" \
                     "check-gate-enables GATE_ENABLE_NETLIST=$(F12_FINAL_STAGE).v GATE_ENABLE_LOG=6_check_gate_enables_closing" \
                     "check-spares SPARES_DEF=$(F12_FINAL_STAGE).def"

# B0's run with LEVEL=sctp_demux_b0 on its closing ECO's layout, with its
# spare cells. The drop-in check reads both bins' views against A0's, whose
# views the frozen level's run builds.
B0_FINAL_STAGE    := build/b0/flow/results/asap7/$(DESIGN)/closing/6_final
OWN_CHECKS_b0     := "scan-shift SCAN_NETLIST=$(B0_FINAL_STAGE).v SCAN_DIR=$(BUILD)/scan/b0" \
                     "xcheck-netlist XCHECK_NETLIST=$(B0_FINAL_STAGE).v XCHECK_MODELS_DIR=$(BUILD)/scan/b0/shift" \
                     "xcheck-netlist-fault XCHECK_NETLIST=$(B0_FINAL_STAGE).v XCHECK_MODELS_DIR=$(BUILD)/scan/b0/shift" \
                     "cell-report CELL_REPORT_INPUT=$(B0_FINAL_STAGE).def" \
                     "check-floorplan FLOORPLAN_DEF=$(B0_FINAL_STAGE).def" \
                     "closing-check-clocks" \
                     "check-gate-enables GATE_ENABLE_NETLIST=$(B0_FINAL_STAGE).v GATE_ENABLE_LOG=6_check_gate_enables_closing" \
                     "check-spares SPARES_DEF=$(B0_FINAL_STAGE).def" \
                     "equivalence EQUIV_NETLIST=build/b0/closing/$(DESIGN).v" \
                     "check-dropin DROPIN_DEF=build/b0/closing/$(DESIGN).def DROPIN_VIEWS=build/b0/views/b0" \
                     "check-dropin DROPIN_DEF=build/b0/closing/$(DESIGN).def DROPIN_VIEWS=build/b0/views/b0_f12" \
                     "check-dropin-bad" \
                     "hold-buffers HOLD_DEF=build/b0/closing/$(DESIGN).def"

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory a1
	@failed=""; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full \
	  || failed="$$failed sign-off(frozen)"; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco \
	  || failed="$$failed sign-off(eco)"; \
	signoff run signoff/$(DESIGN)_a1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/a1/signoff/full \
	  || failed="$$failed sign-off(a1)"; \
	$(MAKE) --no-print-directory signoff-own-frozen || failed="$$failed own-checks(frozen)"; \
	$(MAKE) --no-print-directory signoff-own-eco || failed="$$failed own-checks(eco)"; \
	$(MAKE) --no-print-directory signoff-own-a1 || failed="$$failed own-checks(a1)"; \
	$(MAKE) --no-print-directory signoff-w4 || failed="$$failed sctp_demux_w4"; \
	$(MAKE) --no-print-directory signoff-f12 || failed="$$failed sctp_demux_f12"; \
	$(MAKE) --no-print-directory views VIEWS_LEVEL=frozen || failed="$$failed views(frozen)"; \
	$(MAKE) --no-print-directory signoff-b0 || failed="$$failed sctp_demux_b0"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: verdicts in $(BUILD)/signoff/full, $(BUILD)/signoff/eco, build/a1/signoff/full, build/w4/signoff/full, build/f12/signoff/full, build/b0/signoff/full and build/b0/signoff/full_f12, own checks pass or stand listed"

# Revision 2 alone, from the kit-update ECO to its verdict and own checks
.PHONY: signoff-a1
signoff-a1:
	$(MAKE) --no-print-directory a1
	@failed=""; \
	signoff run signoff/$(DESIGN)_a1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/a1/signoff/full \
	  || failed="$$failed sign-off(a1)"; \
	$(MAKE) --no-print-directory signoff-own-a1 || failed="$$failed own-checks(a1)"; \
	if [ -n "$$failed" ]; then echo "make signoff-a1: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff-a1: verdict in build/a1/signoff/full, own checks pass or stand listed"

# The four-slot level alone, from its sources to its verdict and own checks
.PHONY: signoff-w4
signoff-w4:
	$(MAKE) --no-print-directory LEVEL=sctp_demux_w4 synth
	$(MAKE) --no-print-directory LEVEL=sctp_demux_w4 final
	@failed=""; \
	signoff run signoff/sctp_demux_w4.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/w4/signoff/full \
	  || failed="$$failed sign-off(w4)"; \
	$(MAKE) --no-print-directory LEVEL=sctp_demux_w4 signoff-own-w4 || failed="$$failed own-checks(w4)"; \
	if [ -n "$$failed" ]; then echo "make signoff-w4: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff-w4: verdict in build/w4/signoff/full, own checks pass or stand listed"

# The 1.2 GHz grade alone, from its sources to its verdict and own checks
.PHONY: signoff-f12
signoff-f12:
	$(MAKE) --no-print-directory f12
	@failed=""; \
	signoff run signoff/sctp_demux_f12.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/f12/signoff/full \
	  || failed="$$failed sign-off(f12)"; \
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 signoff-own-f12 || failed="$$failed own-checks(f12)"; \
	if [ -n "$$failed" ]; then echo "make signoff-f12: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff-f12: verdict in build/f12/signoff/full, own checks pass or stand listed"

# B0 alone, both bins, from its sources to its verdicts, its views and its
# own checks. The drop-in check needs A0's views (make views
# VIEWS_LEVEL=frozen), which make signoff builds before it.
.PHONY: signoff-b0
signoff-b0:
	$(MAKE) --no-print-directory b0
	@failed=""; \
	signoff run signoff/sctp_demux_b0.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/b0/signoff/full \
	  || failed="$$failed sign-off(b0)"; \
	signoff run signoff/sctp_demux_b0_f12.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/b0/signoff/full_f12 \
	  || failed="$$failed sign-off(b0_f12)"; \
	$(MAKE) --no-print-directory views VIEWS_LEVEL=b0 || failed="$$failed views(b0)"; \
	$(MAKE) --no-print-directory views VIEWS_LEVEL=b0_f12 || failed="$$failed views(b0_f12)"; \
	$(MAKE) --no-print-directory LEVEL=sctp_demux_b0 signoff-own-b0 || failed="$$failed own-checks(b0)"; \
	if [ -n "$$failed" ]; then echo "make signoff-b0: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff-b0: verdicts in build/b0/signoff/full and build/b0/signoff/full_f12, own checks pass or stand listed"

signoff-own-%:
	@$(if $(OWN_CHECKS_$*),,echo "own checks: no level $*"; exit 1)
	@mkdir -p $(BUILD)/own/$*
	@failed=""; \
	for check in $(OWN_CHECKS_$*); do \
	  name=$${check%% *}; \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/own/$*/$$name.log 2>&1; then \
	    echo "pass  $* $$check"; \
	  elif grep -q "^$*-$$name\b" signoff/pending; then \
	    echo "open  $* $$check (listed in signoff/pending, see $(BUILD)/own/$*/$$name.log)"; \
	  else \
	    echo "FAIL  $* $$check (see $(BUILD)/own/$*/$$name.log)"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of $*: FAIL in$$failed"; exit 1; fi; \
	echo "own checks of $*: pass"
