# ============================================================================
# a1.mk : revision 2 as a metal-only ECO on the kit-update ECO
# ============================================================================

# ---------------------------------------------------------------- patched copy
# The frozen RTL and testbench stay as they are. Revision 2 is applied to a
# copy, which the level's design description lists.
A1_SOURCE      := build/a1/src
A1_PATCHES     := eco/revision2_rtl.patch $(wildcard eco/revision2_tb.patch)

.PHONY: a1-source
a1-source:
	rm -rf $(A1_SOURCE).new
	mkdir -p $(A1_SOURCE).new
	cp -r rtl tb $(A1_SOURCE).new/
	for patch_file in $(A1_PATCHES); do \
	  patch -p1 -s -d $(A1_SOURCE).new < $$patch_file || exit 1; \
	done
	find $(A1_SOURCE).new -name '*.orig' -delete
	rm -rf $(A1_SOURCE)
	mv $(A1_SOURCE).new $(A1_SOURCE)

# ---------------------------------------------------------------- revision 2 synthesis
# The patched copy, synthesized as the other levels are, is the reference
# that equivalence proves the ECO's netlist against.
.PHONY: a1 a1-synth
a1-synth: a1-source
	$(MAKE) --no-print-directory LEVEL=sctp_demux_a1 synth

a1: a1-synth
	$(MAKE) --no-print-directory a1-layout

# ---------------------------------------------------------------- metal-only ECO
# From the kit-update ECO's final database: only connections change, the
# changed nets are routed with every other wire held, and the result is
# extracted and timed at every corner before the views are written.
A1_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/a1
A1_DIR     := $(ROOT)/build/a1/final
A1_EDITS   ?= $(ROOT)/eco/revision2_netlist.tcl

A1_MAKE = $(FLOW_MAKE) FLOW_VARIANT=a1 NUM_CORES=$(ECO_THREADS) \
            SLOW_LIB_FILES='$(KIT_LIBS_SS) $(SRAM_LIBS)' FAST_LIB_FILES='$(KIT_LIBS_FF) $(SRAM_LIBS)' \
            LAYER_PARASITICS_FILE=$(abspath $(KIT_LAYER_RC)) RCX_RULES=$(abspath $(KIT_RULES))

STAMP_INPUTS_a1 := $(ECO_RESULTS)/6_final.odb $(STAMP_DIR)/kit.sha256 $(A1_EDITS) \
                   eco/a1.tcl flow/stage_summary.tcl constraints/func.sdc
$(STAMP_DIR)/a1.sha256: $(ECO_DIR)/$(DESIGN).gds

.PHONY: a1-layout
a1-layout: flow-tool $(A1_DIR)/$(DESIGN).gds

$(A1_DIR)/$(DESIGN).gds: $(STAMP_DIR)/a1.sha256
	rm -rf $(A1_RESULTS) $(A1_DIR)
	mkdir -p $(A1_RESULTS) $(A1_DIR)
	cp $(ECO_RESULTS)/6_final.odb $(A1_RESULTS)/6_0_start.odb
	$(A1_MAKE) run RUN_SCRIPT=$(ROOT)/eco/a1.tcl RUN_LOG_NAME_STEM=6_0_a1 \
	  A1_START=6_0_start.odb A1_RESULT=6_1_fill.odb A1_EDITS=$(A1_EDITS) A1_SDC=$(ROOT)/constraints/func.sdc \
	  A1_RULES=$(abspath $(KIT_RULES)) A1_SPEF=$(A1_RESULTS)/6_0_a1.spef \
	  A1_SUMMARY=$(A1_DIR)/a1_summary.txt A1_NETS=$(A1_DIR)/a1_nets.txt
	cp $(ECO_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/6_1_fill.sdc
	$(A1_MAKE) do-6_report
	$(A1_MAKE) do-gds
	cp $(A1_RESULTS)/6_final.odb  $(A1_DIR)/$(DESIGN).odb
	cp $(A1_RESULTS)/6_final.def  $(A1_DIR)/$(DESIGN).def
	cp $(A1_RESULTS)/6_final.v    $(A1_DIR)/$(DESIGN).v
	cp $(A1_RESULTS)/6_final.spef $(A1_DIR)/$(DESIGN).spef
	cp $(A1_RESULTS)/6_final.gds  $(A1_DIR)/$(DESIGN).gds

# ---------------------------------------------------------------- patch
# Derives the connections from the kit-update ECO's final netlist and DEF.
# The result is committed, and the ECO stage checks that every pin it moves
# is still on the net that the patch was written against.
A1_LIBS := $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,RVT LVT SLVT,\
             $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)))

.PHONY: a1-patch
a1-patch: $(ECO_DIR)/$(DESIGN).gds
	python3 eco/revision2_patch.py $(ECO_DIR)/$(DESIGN).v $(ECO_DIR)/$(DESIGN).def $(addprefix --lib ,$(A1_LIBS)) \
	  -o eco/revision2_netlist.tcl --table build/a1/revision2_patch.rst

# The net finder's proof, seen to refuse a net that random vectors nominate
.PHONY: eco-nets-test
eco-nets-test:
	python3 tests/eco_nets_prove.py build/eco_nets_test $(addprefix --lib ,$(A1_LIBS))

# ---------------------------------------------------------------- own checks
# The layout with the updated kit's libraries and its own extraction
.PHONY: a1-check-clocks a1-compare a1-picture
a1-check-clocks: flow-tool $(A1_DIR)/$(DESIGN).gds
	$(A1_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=6_check_clocks \
	  CHECK_ODB=$(A1_RESULTS)/6_final.odb CHECK_SPEF=$(A1_RESULTS)/6_final.spef \
	  CHECK_SDC=$(ROOT)/constraints/func.sdc $(CLOCK_CHECK_LIMITS)

# No cell added, removed, resized or moved against the kit-update ECO, and
# outline, pins and untouched connections as they were
a1-compare: $(A1_DIR)/$(DESIGN).gds
	python3 scripts/eco_compare.py $(ECO_DIR)/$(DESIGN).def $(A1_DIR)/$(DESIGN).def --limit 0 \
	  --rewired $(A1_DIR)/a1_nets.txt

a1-picture: flow-tool $(A1_DIR)/$(DESIGN).gds
	$(VIEW_MAKE) FLOW_VARIANT=a1 run RUN_SCRIPT=$(ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=6_picture PICTURE_STAGE=6_final

# The same comparison with no net allowed to change must fail.
.PHONY: a1-compare-bad
a1-compare-bad: $(A1_DIR)/$(DESIGN).gds
	@: > $(A1_DIR)/no_nets.txt
	@if python3 scripts/eco_compare.py $(ECO_DIR)/$(DESIGN).def $(A1_DIR)/$(DESIGN).def --limit 0 \
	     --rewired $(A1_DIR)/no_nets.txt > $(A1_DIR)/compare_bad.log; then \
	  cat $(A1_DIR)/compare_bad.log; echo "FAIL a1-compare-bad: rewired nets went unreported"; exit 1; fi
	@grep "^FAIL .* nets rewired away from any changed cell" $(A1_DIR)/compare_bad.log
	@echo "pass a1-compare-bad (the rewired nets were reported)"
