# ============================================================================
# f12.mk : the 1.2 GHz grade sctp_demux_f12
# ============================================================================

# ---------------------------------------------------------------- patched copy
# The grade is revision 2's copy of the RTL and testbench with the grade's
# own RTL patch applied after revision 2's patches.
F12_SOURCE  := build/f12/src
F12_PATCHES := eco/revision2_rtl.patch eco/revision2_tb.patch grade/f12_rtl.patch

# $(call patched_copy,FOLDER,PATCHES): rtl/ and tb/ copied into FOLDER with
# the patches applied in their order
define patched_copy
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r rtl tb $(1).new/
	for patch_file in $(2); do \
	  test -f $$patch_file || { echo "patched copy: no $$patch_file"; exit 1; }; \
	  if [ -s $$patch_file ]; then patch -p1 -s -d $(1).new < $$patch_file || exit 1; fi; \
	done
	find $(1).new -name '*.orig' -delete
	rm -rf $(1)
	mv $(1).new $(1)
endef

.PHONY: f12-source
f12-source:
	$(call patched_copy,$(F12_SOURCE),$(F12_PATCHES))

# ---------------------------------------------------------------- build
.PHONY: f12 f12-synth
f12-synth: f12-source
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 kit
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 synth

f12: f12-synth
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 final
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 flow-closing

# ---------------------------------------------------------------- path classes
# Endpoints below CLASS_SLACK_PS at a placed or later stage, by unit and by
# pair of registers, in the functional mode at the slow corner. A routed
# stage of another variant is read with CLASS_VARIANT and CLASS_SPEF, and
# CLASS_FROM keeps the paths from some pins alone.
CLASS_STAGE    ?= 3_place
CLASS_SLACK_PS ?= 0
CLASS_VARIANT  ?=
CLASS_SPEF     ?=
CLASS_SDC      ?=
CLASS_FROM     ?=

.PHONY: f12-classes
f12-classes:
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 flow-classes

.PHONY: flow-classes
flow-classes: flow-tool
	$(FLOW_MAKE) $(if $(CLASS_VARIANT),FLOW_VARIANT=$(CLASS_VARIANT)) run RUN_SCRIPT=$(ROOT)/scripts/endpoint_classes.tcl \
	  RUN_LOG_NAME_STEM=$(CLASS_STAGE)_classes CLASS_STAGE=$(CLASS_STAGE) CLASS_SLACK_PS=$(CLASS_SLACK_PS) \
	  CLASS_SPEF=$(CLASS_SPEF) CLASS_SDC=$(CLASS_SDC) CLASS_FROM='$(CLASS_FROM)' \
	  CLASS_REPORT=$(FLOW_WORK)/reports/asap7/$(DESIGN)/$(or $(CLASS_VARIANT),base)/$(CLASS_STAGE)_classes.txt

# The worst placed path from the pins PATH_FROM to the pins PATH_TO
PATH_STAGE ?= 3_place

.PHONY: flow-path
flow-path: flow-tool
	$(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/report_path.tcl RUN_LOG_NAME_STEM=$(PATH_STAGE)_path \
	  PATH_STAGE=$(PATH_STAGE) PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' \
	  PATH_REPORT=$(FLOW_REPORTS)/$(PATH_STAGE)_path.txt

# ---------------------------------------------------------------- closing ECO
# The routed database is extracted with sign-off's rules, timed at every
# corner and repaired where a path still fails, then routed again in place
# and filled. The grade's views and sign-off read this stage.
CLOSING_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/closing
CLOSING_DIR     := $(ROOT)/$(BUILD)/closing
CLOSING_STAGE   := $(BUILD)/flow/results/asap7/$(DESIGN)/closing/6_final

# In ps, on top of the constraints' uncertainty, used only where a path fails
CLOSING_SETUP_MARGIN := 5
CLOSING_HOLD_MARGIN  := -0.01

CLOSING_MAKE = $(FLOW_MAKE) FLOW_VARIANT=closing

STAMP_INPUTS_closing := $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(STAMP_DIR)/kit.sha256 \
                        eco/eco.tcl flow/stage_summary.tcl constraints/func.sdc $(LEVEL_SDC)
$(STAMP_DIR)/closing.sha256: $(FINAL_DIR)/$(DESIGN).gds

.PHONY: f12-closing flow-closing closing-check-clocks
f12-closing:
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 flow-closing

flow-closing: flow-tool $(CLOSING_DIR)/$(DESIGN).gds

$(CLOSING_DIR)/$(DESIGN).gds: $(STAMP_DIR)/closing.sha256
	rm -rf $(CLOSING_RESULTS) $(CLOSING_DIR)
	mkdir -p $(CLOSING_RESULTS) $(FLOW_WORK)/logs/asap7/$(DESIGN)/closing $(CLOSING_DIR)
	cp $(FLOW_RESULTS)/6_final.odb $(CLOSING_RESULTS)/6_0_routed.odb
	$(CLOSING_MAKE) run RUN_SCRIPT=$(ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_closing \
	  ECO_START=6_0_routed.odb ECO_RESULT=6_1_fill.odb ECO_SDC=$(ROOT)/$(LEVEL_SDC) \
	  ECO_RULES=$(abspath $(KIT_RULES)) ECO_SPEF=$(CLOSING_RESULTS)/6_0_closing.spef \
	  ECO_SUMMARY=$(CLOSING_DIR)/closing_summary.txt ECO_CHANGES=$(CLOSING_DIR)/closing_changes.txt \
	  SRAM_EARLY_PS=20 ECO_SETUP_MARGIN=$(CLOSING_SETUP_MARGIN) ECO_HOLD_MARGIN=$(CLOSING_HOLD_MARGIN)
	cp $(FLOW_RESULTS)/6_final.sdc $(CLOSING_RESULTS)/6_1_fill.sdc
	$(CLOSING_MAKE) do-6_report
	$(CLOSING_MAKE) do-gds
	cp $(CLOSING_RESULTS)/6_final.odb  $(CLOSING_DIR)/$(DESIGN).odb
	cp $(CLOSING_RESULTS)/6_final.def  $(CLOSING_DIR)/$(DESIGN).def
	cp $(CLOSING_RESULTS)/6_final.v    $(CLOSING_DIR)/$(DESIGN).v
	cp $(CLOSING_RESULTS)/6_final.spef $(CLOSING_DIR)/$(DESIGN).spef
	cp $(CLOSING_RESULTS)/6_final.gds  $(CLOSING_DIR)/$(DESIGN).gds

# The closed layout's clock trees, with the updated kit and its extraction
closing-check-clocks: flow-tool $(CLOSING_DIR)/$(DESIGN).gds
	$(CLOSING_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=6_check_clocks \
	  CHECK_ODB=$(CLOSING_RESULTS)/6_final.odb CHECK_SPEF=$(CLOSING_RESULTS)/6_final.spef \
	  CHECK_SDC=$(ROOT)/$(LEVEL_SDC) $(CLOCK_CHECK_LIMITS)

.PHONY: closing-picture
closing-picture: flow-tool $(CLOSING_DIR)/$(DESIGN).gds
	$(VIEW_MAKE) FLOW_VARIANT=closing run RUN_SCRIPT=$(ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=6_picture PICTURE_STAGE=6_final
