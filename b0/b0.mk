# ============================================================================
# b0.mk : the B0 stepping, one layout for the 1.0 and 1.2 GHz bins
# ============================================================================

# ---------------------------------------------------------------- patched copy
# B0 carries revision 2 and the 1.2 GHz grade's timing changes in its base
# layers: the grade's patches applied to a copy, in the same order, and its
# own patch after them.
B0_SOURCE  := build/b0/src
B0_PATCHES := $(F12_PATCHES) b0/b0_rtl.patch

.PHONY: b0-source
b0-source:
	$(call patched_copy,$(B0_SOURCE),$(B0_PATCHES))

# ---------------------------------------------------------------- build
# One synthesis, one layout and one closing ECO serve both bins.
.PHONY: b0 b0-synth b0-place
b0-synth: b0-source
	$(MAKE) --no-print-directory LEVEL=sctp_demux_b0 kit
	$(MAKE) --no-print-directory LEVEL=sctp_demux_b0 synth

b0-place: b0-synth
	$(MAKE) --no-print-directory LEVEL=sctp_demux_b0 place

b0: b0-synth
	$(MAKE) --no-print-directory LEVEL=sctp_demux_b0 final
	$(MAKE) --no-print-directory LEVEL=sctp_demux_b0 flow-closing

# ---------------------------------------------------------------- unit areas
# Standard-cell area of each unit in the netlist that synthesis writes with
# the units apart, before it is flattened
.PHONY: b0-unit-area
b0-unit-area: b0-synth
	python3 scripts/unit_area.py build/b0/synth/units.v --top $(DESIGN) \
	  --lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef' \
	        '$(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef' | tee build/b0/synth/unit_area.txt

# ---------------------------------------------------------------- tree trials
# The tree built on the placed design in a variant of its own, from the
# buffers in TREE_BUFFERS (none: the tree builder's choice), so that the
# insertion delays of several choices can be read side by side.
TREE_VARIANT ?= tree
TREE_BUFFERS ?=
TREE_THREADS ?= 4

.PHONY: b0-tree-trial
b0-tree-trial: flow-tool
	test -f $(FLOW_RESULTS)/3_place.odb
	rm -rf $(FLOW_WORK)/results/asap7/$(DESIGN)/$(TREE_VARIANT)
	mkdir -p $(FLOW_WORK)/results/asap7/$(DESIGN)/$(TREE_VARIANT)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_WORK)/results/asap7/$(DESIGN)/$(TREE_VARIANT)/
	$(FLOW_MAKE) FLOW_VARIANT=$(TREE_VARIANT) NUM_CORES=$(TREE_THREADS) CTS_BUF_LIST='$(TREE_BUFFERS)' do-cts

# ---------------------------------------------------------------- SRAM paths
# Endpoints of paths launched by the SRAMs within 74 ps at SS on the closed
# layout, in each bin's own constraints: the read delay that an SRAM would
# add if it slowed like the cells (specification section 13.7).
B0_BINS := b0:constraints/func.sdc b0_f12:constraints/func_f12.sdc

.PHONY: b0-sram-paths
b0-sram-paths: flow-tool
	@for bin in $(B0_BINS); do \
	  name=$${bin%%:*}; sdc=$${bin#*:}; \
	  echo "source $(ROOT)/$$sdc" > $(CLOSING_RESULTS)/6_final_$$name.sdc; \
	  $(MAKE) --no-print-directory LEVEL=sctp_demux_b0 flow-classes CLASS_VARIANT=closing CLASS_STAGE=6_final \
	    CLASS_SDC=6_final_$$name.sdc CLASS_SPEF=$(CLOSING_RESULTS)/6_final.spef \
	    CLASS_FROM='*u_macro/rd_out*' CLASS_SLACK_PS=74 > $(BUILD)/closing/sram_paths_$$name.log 2>&1 || exit 1; \
	  cp $(FLOW_WORK)/reports/asap7/$(DESIGN)/closing/6_final_classes.txt $(BUILD)/closing/sram_paths_$$name.txt; \
	  echo "$$name: $$(grep '^endpoints below' $(BUILD)/closing/sram_paths_$$name.txt)"; \
	done

# ---------------------------------------------------------------- hold buffers
# Routed hold buffers by load against a limit, B0's being the grade's closed
# layout (run F4)
HOLD_DEF   ?= build/b0/closing/$(DESIGN).def
HOLD_LIMIT ?= 6532

.PHONY: hold-buffers
hold-buffers:
	@test -f $(HOLD_DEF) || { echo "FAIL hold-buffers: no $(HOLD_DEF)"; exit 1; }
	python3 scripts/hold_causes.py $(HOLD_DEF) > $(HOLD_DEF:.def=_hold_buffers.txt)
	@cat $(HOLD_DEF:.def=_hold_buffers.txt)
	@count=$$(sed -n 's/^hold buffers \([0-9]*\)$$/\1/p' $(HOLD_DEF:.def=_hold_buffers.txt)); \
	test -n "$$count" || { echo "FAIL hold-buffers: no count in $(HOLD_DEF:.def=_hold_buffers.txt)"; exit 1; }; \
	if [ $$count -gt $(HOLD_LIMIT) ]; then echo "FAIL hold-buffers: $$count over $(HOLD_LIMIT)"; exit 1; fi; \
	echo "pass hold-buffers: $$count within $(HOLD_LIMIT)"
