# ============================================================================
# spares.mk : spare cell check and its rejection test
# ============================================================================

# The level's final layout by default. SPARES_REFERENCE names the layout
# before a metal fix, whose changed spares are then listed as taken into use.
SPARES_DEF          ?= $(FLOW_RESULTS)/6_final.def
SPARES_REFERENCE    ?=
SPARES_MIN_CLUSTERS ?= 48

# Rows in the channels between macros lie up to 85 um from the nearest
# cluster, because no cluster stands in a channel. The logic rows outside
# them lie within 20 um.
SPARES_SPREAD_LIMIT       ?= 90
SPARES_LOGIC_SPREAD_LIMIT ?= 25

SPARES_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARES_LEFS    := $(foreach vt,R L SL,$(SPARES_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(SPARES_LEF_DIR)/$(macro).lef)
SPARES_CHECK   := python3 scripts/check_spares.py $(addprefix --lef ,$(SPARES_LEFS)) \
                    --min-clusters $(SPARES_MIN_CLUSTERS) --spread-limit $(SPARES_SPREAD_LIMIT) \
                    --logic-spread-limit $(SPARES_LOGIC_SPREAD_LIMIT)

.PHONY: check-spares check-spares-bad

check-spares:
	$(SPARES_CHECK) $(SPARES_DEF) $(SPARES_REFERENCE)

# The globally placed layout, with one flip-flop of cluster 0 deleted and one
# input of cluster 1 taken off its tie net, must fail on both. Compared with
# the layout it came from, the untied input counts as taken into use and is
# no longer a fault.
SPARES_BAD_DIR := $(BUILD)/spares_bad

check-spares-bad:
	@test -f $(FLOW_RESULTS)/3_3_place_gp.def || { echo "check-spares-bad: no $(FLOW_RESULTS)/3_3_place_gp.def"; exit 1; }
	@mkdir -p $(SPARES_BAD_DIR)
	python3 tests/spares_bad.py $(FLOW_RESULTS)/3_3_place_gp.def $(SPARES_BAD_DIR)/bad.def \
	  --remove spare_00_flop_1 --untie spare_01_nand2_0/A
	@if $(SPARES_CHECK) $(SPARES_BAD_DIR)/bad.def > $(SPARES_BAD_DIR)/check.log 2>&1; then \
	  cat $(SPARES_BAD_DIR)/check.log; echo "check-spares-bad: the check passed a bad layout"; exit 1; fi
	@grep -q "^FAIL  cells per cluster .*cluster 0: 1 of 2 SDFHx1" $(SPARES_BAD_DIR)/check.log && \
	 grep -q "^FAIL  spare inputs tied .*spare_01_nand2_0/A open" $(SPARES_BAD_DIR)/check.log || \
	 { cat $(SPARES_BAD_DIR)/check.log; echo "check-spares-bad: the check failed for other reasons"; exit 1; }
	@grep "^FAIL" $(SPARES_BAD_DIR)/check.log
	@if $(SPARES_CHECK) $(SPARES_BAD_DIR)/bad.def $(FLOW_RESULTS)/3_3_place_gp.def > $(SPARES_BAD_DIR)/reference.log 2>&1; then \
	  cat $(SPARES_BAD_DIR)/reference.log; echo "check-spares-bad: the comparison passed a layout without a spare flip-flop"; exit 1; fi
	@grep -q "^info  spares taken into use .* 1: spare_01_nand2_0$$" $(SPARES_BAD_DIR)/reference.log && \
	 grep -q "^pass  spare inputs tied" $(SPARES_BAD_DIR)/reference.log || \
	 { cat $(SPARES_BAD_DIR)/reference.log; echo "check-spares-bad: the comparison missed the spare taken into use"; exit 1; }
	@grep "^info" $(SPARES_BAD_DIR)/reference.log
	@echo "check-spares-bad: the check failed as it should"

# ---------------------------------------------------------------- picture
# The final layout's picture with the spare clusters outlined. Revision 2's
# is made with SPARES_PICTURE_DEF=build/a1/final/sctp_demux.def and
# SPARES_PICTURE=build/flow/results/asap7/sctp_demux/a1/6_final.png.
SPARES_PICTURE_DEF ?= $(FINAL_DIR)/$(DESIGN).def
SPARES_PICTURE     ?= $(FLOW_RESULTS)/6_final.png

.PHONY: spares-picture
spares-picture:
	python3 scripts/mark_spares.py $(SPARES_PICTURE_DEF) $(SPARES_PICTURE) $(basename $(SPARES_PICTURE))_spares.png
