# ============================================================================
# tools.mk : tool bindings, synthesis and equivalence targets
# ============================================================================

# ---------------------------------------------------------------- executables
SYNTH_EXE := gatesyn
PNR_EXE   := laypnr
SIM_EXE   := poppy
EQUIV_EXE := eqcheck

# ---------------------------------------------------------------- router options
# The router's option by which hold repair pads only the ends that miss the
# hold margin, and keeps no slack in hand at ends that meet it. The layout
# flow passes it to the stock flow as HOLD_MISSED_ONLY_ARGS, and a level's
# flow settings ask for it with HOLD_MISSED_ONLY = 1.
PNR_HOLD_MISSED_ONLY := -hold_missed_only

# ---------------------------------------------------------------- sources
# The RTL list and defines are the ones that sign-off reads for the level,
# package first.
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')

# ---------------------------------------------------------------- synthesis
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

.PHONY: synth
synth: $(SYNTH_NETLIST)
	python3 scripts/cell_report.py --top $(DESIGN) $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/cell_report.txt; \
	  exit $${PIPESTATUS[0]}

# A level on the updated kit is synthesized from its Liberty files.
SYNTH_LIB_DIR := $(if $(filter updated,$(LEVEL_KIT)),$(KIT_DIR)/lib)
SYNTH_KIT     := $(if $(filter updated,$(LEVEL_KIT)),$(KIT_REPORT))

# A level may name units that synthesis builds apart, and its effort. Both
# go into a settings file, so that a change redoes synthesis.
SYNTH_UNITS    := $(LEVEL_SYNTH_UNITS_$(LEVEL))
SYNTH_EFFORT   := $(LEVEL_SYNTH_EFFORT_$(LEVEL))
SYNTH_SETTINGS := $(if $(SYNTH_UNITS)$(SYNTH_EFFORT),$(STAMP_DIR)/synth_settings.txt)

$(STAMP_DIR)/synth_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "units: $(SYNTH_UNITS)" > $@.new
	@echo "effort: $(SYNTH_EFFORT)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

STAMP_INPUTS_synth := tools/synth.tcl constraints/func.sdc $(LEVEL_SDC) $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_KIT) $(SYNTH_SETTINGS)
$(STAMP_DIR)/synth.sha256: $(SYNTH_KIT) $(SYNTH_SETTINGS)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	rm -rf $@ $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) SYNTH_DEFINES='$(RTL_DEFINES)' SYNTH_SDC=$(LEVEL_SDC) \
	SYNTH_KEEP_UNITS='$(SYNTH_UNITS)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	  exit $${PIPESTATUS[0]}
	grep -E 'FLOW-04[0-9]' $(SYNTH_DIR)/synth.log

# ---------------------------------------------------------------- equivalence
# CI points EQUIV_NETLIST at the layout flow's last netlist (scan stitched).
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     := $(BUILD)/equivalence

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST)
	@test -n "$(RTL_FILES)" || { echo "equivalence: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) EQUIV_DEFINES='$(RTL_DEFINES)' EQUIV_MAP='$(SPARE_MAP)' \
	  bash tools/eqcheck.sh $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(RTL_FILES)

# ---------------------------------------------------------------- four-state simulation
# $(call sim4_run,FILE_LIST,TOP,PLUSARGS_AND_DEFINES,CACHE_DIR)
sim4_run = $(SIM_EXE) sim -f $(1) --top $(2) --timescale 1ns/1ps $(if $(4),--cache $(4)) $(3)

-include tools/scan.mk
