# ============================================================================
# eco.mk : kit-update ECO stage on the frozen database
# ============================================================================

ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/eco
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/$(DESIGN)/eco
ECO_DIR     := $(ROOT)/$(BUILD)/eco
ECO_THREADS := 8

# SRAM clock pins further ahead of the register mean than this at SS get a
# delay buffer, in ps.
SRAM_EARLY_PS := 20

# Repair margins in ps, on top of the constraints' uncertainty, used only
# when a path fails. The ECO extracts with sign-off's rules and reads the
# result at each corner, so its slack comes near sign-off's, though not to
# the picosecond: on B0's layouts sign-off read up to 4 ps less (run record
# B12). A hold margin just under 0 keeps the router from padding endpoints
# that already meet hold.
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN  := -0.01

# ---------------------------------------------------------------- updated kit
# The flow's own settings with the updated kit's libraries, layer RC and
# extraction rules. The SRAMs keep their one view.
SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) \
             SLOW_LIB_FILES='$(KIT_LIBS_SS) $(SRAM_LIBS)' FAST_LIB_FILES='$(KIT_LIBS_FF) $(SRAM_LIBS)' \
             LAYER_PARASITICS_FILE=$(abspath $(KIT_LAYER_RC)) RCX_RULES=$(abspath $(KIT_RULES))

# ---------------------------------------------------------------- stage
# The stage starts again when the frozen database, the updated kit or the
# ECO's own scripts change.
STAMP_INPUTS_eco := $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(STAMP_DIR)/kit.sha256 \
                    eco/eco.tcl flow/stage_summary.tcl constraints/func.sdc
$(STAMP_DIR)/eco.sha256: $(FLOW_RESULTS)/6_final.odb kit

.PHONY: eco eco-own
eco: flow-tool $(ECO_DIR)/$(DESIGN).gds

$(ECO_DIR)/$(DESIGN).gds: $(STAMP_DIR)/eco.sha256
	rm -rf $(ECO_RESULTS) $(ECO_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_DIR)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_frozen.odb
	$(ECO_MAKE) run RUN_SCRIPT=$(ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START=6_0_frozen.odb ECO_RESULT=6_1_fill.odb ECO_SDC=$(ROOT)/constraints/func.sdc \
	  ECO_RULES=$(abspath $(KIT_RULES)) ECO_SPEF=$(ECO_RESULTS)/6_0_eco.spef \
	  ECO_SUMMARY=$(ECO_DIR)/eco_summary.txt ECO_CHANGES=$(ECO_DIR)/eco_changes.txt \
	  SRAM_EARLY_PS=$(SRAM_EARLY_PS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_MAKE) do-6_report
	$(ECO_MAKE) do-gds
	cp $(ECO_RESULTS)/6_final.odb  $(ECO_DIR)/$(DESIGN).odb
	cp $(ECO_RESULTS)/6_final.def  $(ECO_DIR)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.v    $(ECO_DIR)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/$(DESIGN).spef
	cp $(ECO_RESULTS)/6_final.gds  $(ECO_DIR)/$(DESIGN).gds

# ---------------------------------------------------------------- clock check
# The ECO layout with the updated kit's libraries and its own extraction
.PHONY: eco-check-clocks
eco-check-clocks: flow-tool $(ECO_DIR)/$(DESIGN).gds
	$(ECO_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=6_check_clocks \
	  CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef \
	  CHECK_SDC=$(ROOT)/constraints/func.sdc $(CLOCK_CHECK_LIMITS)

# ---------------------------------------------------------------- picture
.PHONY: eco-picture
eco-picture: flow-tool $(ECO_DIR)/$(DESIGN).gds
	$(VIEW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=6_picture PICTURE_STAGE=6_final

# ---------------------------------------------------------------- change check
# The ECO layout against the frozen DEF: the change count within the
# specification's 4%, and the outline, pins and untouched connections as
# they were. It stands in for the sign-off command's frozen check, which
# stops when the ECO's layout equals its start.
ECO_CHANGE_LIMIT := 2545

.PHONY: eco-compare eco-compare-bad
eco-compare: $(ECO_DIR)/$(DESIGN).gds
	python3 scripts/eco_compare.py $(ROOT)/$(BUILD)/final/$(DESIGN).def $(ECO_DIR)/$(DESIGN).def --limit $(ECO_CHANGE_LIMIT)

# A copy of a DEF with one cell moved, one pin shape shifted and the die
# grown must fail on each of the three.
ECO_COMPARE_SOURCE ?= $(CI_STAGE).def
ECO_COMPARE_BAD    := $(BUILD)/eco_compare_bad
eco-compare-bad:
	@test -f $(ECO_COMPARE_SOURCE) || { echo "FAIL eco-compare-bad: no DEF $(ECO_COMPARE_SOURCE)"; exit 1; }
	@mkdir -p $(ECO_COMPARE_BAD)
	@python3 tests/eco_compare_bad.py $(ECO_COMPARE_SOURCE) $(ECO_COMPARE_BAD)/bad.def
	@python3 scripts/eco_compare.py $(ECO_COMPARE_SOURCE) $(ECO_COMPARE_BAD)/bad.def --limit 0 > $(ECO_COMPARE_BAD)/compare.log; status=$$?; \
	 cat $(ECO_COMPARE_BAD)/compare.log; \
	 if [ $$status -eq 1 ] && grep -q '^FAIL 1 cells changed, over 0' $(ECO_COMPARE_BAD)/compare.log \
	    && grep -q '^FAIL outline changed' $(ECO_COMPARE_BAD)/compare.log && grep -q '^FAIL pins changed' $(ECO_COMPARE_BAD)/compare.log; then \
	   echo "pass eco-compare-bad (the moved cell, the pin and the outline were each reported)"; \
	 else \
	   echo "FAIL eco-compare-bad: a planted change went unreported"; exit 1; \
	 fi
