# ============================================================================
# views.mk : hand-off views of the final layout, each read back
# ============================================================================

VIEWS_LEVEL   ?= eco
VIEWS_THREADS ?= 4
VIEWS_DIR     := $(BUILD)/views/$(VIEWS_LEVEL)
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_STEM    := $(VIEWS_DIR)/$(DESIGN)
VIEWS_CORNERS := ss tt ff
VIEWS_MODES   := func shift
VIEWS_CLOCKS  := clk axil_clk
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# ---------------------------------------------------------------- kit files
VIEWS_PLATFORM  := $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF  := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_CELL_LEFS := $(foreach vt,R L SL,$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The SRAMs of the layout flow, whose one typical view serves every corner
VIEWS_SRAMS     := fakeram_256x64 fakeram_256x128 fakeram7_256x32
VIEWS_SRAM_LEFS := $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_PLATFORM)/lef/$(sram).lef)
VIEWS_SRAM_LIBS := $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_PLATFORM)/lib/NLDM/$(sram).lib)

# Cell libraries of the installed kit at one corner (SS, TT or FF), in the
# three threshold voltages that the flow uses
installed_libs = $(foreach vt,RVT LVT SLVT, \
                   $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                   $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# ---------------------------------------------------------------- levels
# The frozen level reads the flow's final layout with the installed kit.
# VIEWS_FROZEN_BUILD can name another copy of a whole build folder.
VIEWS_FROZEN_BUILD ?= $(ROOT)/$(BUILD)

ifeq ($(VIEWS_LEVEL),frozen)
VIEWS_ODB     := $(VIEWS_FROZEN_BUILD)/flow/results/asap7/$(DESIGN)/base/6_final.odb
VIEWS_DEF     := $(VIEWS_FROZEN_BUILD)/final/$(DESIGN).def
VIEWS_GDS     := $(VIEWS_FROZEN_BUILD)/final/$(DESIGN).gds
VIEWS_LIBS_SS := $(call installed_libs,SS)
VIEWS_LIBS_TT := $(call installed_libs,TT)
VIEWS_LIBS_FF := $(call installed_libs,FF)
VIEWS_RULES   := $(VIEWS_PLATFORM)/rcx_patterns.rules
endif

# The ECO level reads the ECO's layout with the updated kit. Both come from
# their own stages and are only checked here. The kit's lists are expanded
# late, so the kit's make include may come before or after this one.
ifeq ($(VIEWS_LEVEL),eco)
VIEWS_ODB     := $(BUILD)/eco/$(DESIGN).odb
VIEWS_DEF     := $(BUILD)/eco/$(DESIGN).def
VIEWS_GDS     := $(BUILD)/eco/$(DESIGN).gds
VIEWS_LIBS_SS  = $(KIT_LIBS_SS)
VIEWS_LIBS_TT  = $(KIT_LIBS_TT)
VIEWS_LIBS_FF  = $(KIT_LIBS_FF)
VIEWS_RULES    = $(KIT_RULES)
endif

# Revision 2 reads the metal-only ECO's layout with the updated kit.
ifeq ($(VIEWS_LEVEL),a1)
VIEWS_ODB     := $(BUILD)/a1/final/$(DESIGN).odb
VIEWS_DEF     := $(BUILD)/a1/final/$(DESIGN).def
VIEWS_GDS     := $(BUILD)/a1/final/$(DESIGN).gds
VIEWS_LIBS_SS  = $(KIT_LIBS_SS)
VIEWS_LIBS_TT  = $(KIT_LIBS_TT)
VIEWS_LIBS_FF  = $(KIT_LIBS_FF)
VIEWS_RULES    = $(KIT_RULES)
endif

# The final DEF is copied along with the merged GDS.
$(FINAL_DIR)/$(DESIGN).def: $(FINAL_DIR)/$(DESIGN).gds

# The kit's rules hold one model, so every corner is extracted with model 0
# and the three SPEF files come out alike.
VIEWS_RCX_MODELS := ss 0 tt 0 ff 0

# Cell libraries and SRAM views of a corner named in lower case
views_libs = $(VIEWS_LIBS_$(patsubst ss,SS,$(patsubst tt,TT,$(patsubst ff,FF,$(1))))) $(VIEWS_SRAM_LIBS)

# A driver with a load and no parasitics fails the SPEF read-back. Drivers
# with no load carry no wire and are counted apart (221 on the frozen
# layout: SRAM read bits left open and full-adder carry outputs).
VIEWS_UNANNOTATED_MAX := 0

# The four-slot level reads its own final layout with the updated kit, in
# its own build folder (make views VIEWS_LEVEL=w4).
ifeq ($(VIEWS_LEVEL),w4)
VIEWS_ODB     := $(ROOT)/$(BUILD)/flow/results/asap7/$(DESIGN)/base/6_final.odb
VIEWS_DEF     := $(BUILD)/final/$(DESIGN).def
VIEWS_GDS     := $(BUILD)/final/$(DESIGN).gds
VIEWS_LIBS_SS  = $(KIT_LIBS_SS)
VIEWS_LIBS_TT  = $(KIT_LIBS_TT)
VIEWS_LIBS_FF  = $(KIT_LIBS_FF)
VIEWS_RULES    = $(KIT_RULES)
endif

# The 1.2 GHz grade and the B0 stepping's two bins read their closing ECO's
# layout with the updated kit, each in its own folder (make views
# VIEWS_LEVEL=f12, b0 for B0 at 1.0 GHz or b0_f12 for B0 at 1.2 GHz).
ifneq ($(filter f12 b0 b0_f12,$(VIEWS_LEVEL)),)
VIEWS_ODB     := $(BUILD)/closing/$(DESIGN).odb
VIEWS_DEF     := $(BUILD)/closing/$(DESIGN).def
VIEWS_GDS     := $(BUILD)/closing/$(DESIGN).gds
VIEWS_LIBS_SS  = $(KIT_LIBS_SS)
VIEWS_LIBS_TT  = $(KIT_LIBS_TT)
VIEWS_LIBS_FF  = $(KIT_LIBS_FF)
VIEWS_RULES    = $(KIT_RULES)
endif

# Each of B0's bins has its own functional constraints.
VIEWS_FUNC_SDC_b0     := constraints/func.sdc
VIEWS_FUNC_SDC_b0_f12 := constraints/func_f12.sdc
VIEWS_FUNC_SDC        := $(or $(VIEWS_FUNC_SDC_$(VIEWS_LEVEL)),$(LEVEL_SDC))

# A mode's constraints: the level's own functional ones, and the common
# shift constraints
views_mode_sdc = $(if $(filter func,$(1)),$(VIEWS_FUNC_SDC),constraints/$(1).sdc)

# ---------------------------------------------------------------- inputs
.PHONY: views-inputs
views-inputs: $(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_GDS)
	@case "$(VIEWS_LEVEL)" in eco|frozen|w4|a1|f12|b0|b0_f12) ;; \
	  *) echo "views: VIEWS_LEVEL is '$(VIEWS_LEVEL)', not eco, frozen, w4, a1, f12, b0 or b0_f12"; exit 1;; esac
	@$(foreach corner,SS TT FF,test -n "$(strip $(VIEWS_LIBS_$(corner)))" \
	  || { echo "views: no $(corner) cell libraries for the $(VIEWS_LEVEL) level$(if $(filter eco w4 a1 f12 b0 b0_f12,$(VIEWS_LEVEL)), (make kit))"; exit 1; };)
	@test -n "$(strip $(VIEWS_RULES))" || { echo "views: no extraction rules for the $(VIEWS_LEVEL) level"; exit 1; }
	@for file in $(STAMP_INPUTS_views-$(VIEWS_LEVEL)); do \
	  test -f $$file || { echo "views: $$file is missing"; exit 1; }; \
	done

STAMP_INPUTS_views-$(VIEWS_LEVEL) = $(VIEWS_ODB) $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_RULES) \
                                    $(VIEWS_LIBS_SS) $(VIEWS_LIBS_TT) $(VIEWS_LIBS_FF) \
                                    $(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS) $(VIEWS_SRAM_LEFS) $(VIEWS_SRAM_LIBS)
VIEWS_STAMP := $(STAMP_DIR)/views-$(VIEWS_LEVEL).sha256
$(VIEWS_STAMP): views-inputs

# $(call views_run,LOG,OUTPUTS): the tool's exit, with the outputs removed
# on a failure so that the next call makes them again
views_run = > $(1) 2>&1 || { rm -f $(2); tail -n 20 $(1); echo "views: failed, see $(1)"; exit 1; }

# ---------------------------------------------------------------- views from the database
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef)

$(VIEWS_STEM).v $(VIEWS_STEM).lef $(VIEWS_SPEFS) &: $(VIEWS_STAMP) scripts/views_physical.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "views: netlist, abstract and parasitics of $(VIEWS_ODB)"
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS_STEM).v VIEWS_LEF=$(VIEWS_STEM).lef \
	VIEWS_RULES=$(VIEWS_RULES) VIEWS_RCX_MODELS='$(VIEWS_RCX_MODELS)' VIEWS_SPEF_STEM=$(VIEWS_STEM) \
	  $(PNR_EXE) -no_init -exit scripts/views_physical.tcl \
	  $(call views_run,$(VIEWS_WORK)/physical.log,$(VIEWS_STEM).v $(VIEWS_STEM).lef $(VIEWS_SPEFS))

# Timing models come from the functional constraints without a driving cell
# on the clock ports. A model writer that counts that cell into every arc
# makes hold at the top read about 23 ps too good.
# The 1.2 GHz grade's periods are set ahead of the common constraints.
$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc $(VIEWS_FUNC_SDC)
	@mkdir -p $(@D)
	{ grep -h '^set ::sctp_demux_grade_' $(filter-out constraints/func.sdc,$(VIEWS_FUNC_SDC)) /dev/null; \
	  sed -E 's/^(set_driving_cell .*)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $<; } > $@.new
	@if grep -E '^\s*set_driving_cell' $@.new | grep -v -- '-no_clocks'; then \
	  echo "views: the driving cell above may reach a clock port"; rm -f $@.new; exit 1; fi
	@grep -q -- '-no_clocks' $@.new || { echo "views: no set_driving_cell on all inputs in $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

# One session a corner, with that corner alone loaded
$(VIEWS_STEM)_%.lib: $(VIEWS_STEM)_%.spef $(VIEWS_WORK)/func_model.sdc scripts/views_timing.tcl $(VIEWS_STAMP)
	@echo "views: timing model at $*"
	@VIEWS_TOP=$(DESIGN) VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS='$(call views_libs,$*)' VIEWS_SPEF=$< \
	VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc VIEWS_LIBRARY=$(DESIGN)_$* VIEWS_OUT=$@ \
	  $(PNR_EXE) -no_init -exit scripts/views_timing.tcl $(call views_run,$(VIEWS_WORK)/timing_$*.log,$@)

# Each mode's constraints as read on the layout, with every corner loaded
.SECONDEXPANSION:
$(VIEWS_STEM)_%.sdc: $$(call views_mode_sdc,$$*) $(VIEWS_SPEFS) scripts/views_sdc.tcl $(VIEWS_STAMP)
	@echo "views: $* constraints"
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_SPEF_STEM=$(VIEWS_STEM) \
	VIEWS_LIBS_SS='$(call views_libs,ss)' VIEWS_LIBS_TT='$(call views_libs,tt)' VIEWS_LIBS_FF='$(call views_libs,ff)' \
	VIEWS_MODE_SDC=$< VIEWS_OUT=$@ \
	  $(PNR_EXE) -no_init -exit scripts/views_sdc.tcl $(call views_run,$(VIEWS_WORK)/sdc_$*.log,$@)

# ---------------------------------------------------------------- views from files
$(VIEWS_STEM).gds: $(VIEWS_STAMP)
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS_STEM)_pins.csv $(VIEWS_STEM)_pins.rst &: $(VIEWS_STAMP) scripts/pin_table.py
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_table.py $(VIEWS_DEF) --top $(DESIGN) \
	  --csv $(VIEWS_STEM)_pins.csv --rst $(VIEWS_STEM)_pins.rst \
	  || { rm -f $(VIEWS_STEM)_pins.csv $(VIEWS_STEM)_pins.rst; exit 1; }

# ---------------------------------------------------------------- read-back
# $(call views_read,KIND,VIEW,LOG,CORNER): the view read in the open tool as
# the top reads it. It fails on a tool error, on a FAIL line of the script,
# and on any warning while the view itself is read.
views_read = READ_KIND=$(1) READ_VIEW=$(2) READ_TOP=$(DESIGN) READ_PORTS=$(VIEWS_WORK)/ports.txt \
  READ_TECH_LEF=$(VIEWS_TECH_LEF) READ_LEFS='$(VIEWS_CELL_LEFS) $(VIEWS_SRAM_LEFS)' \
  READ_LIBS='$(call views_libs,$(4))' READ_NETLIST=$(VIEWS_STEM).v READ_CLOCKS='$(VIEWS_CLOCKS)' \
  READ_UNANNOTATED_MAX=$(VIEWS_UNANNOTATED_MAX) \
  $(VIEW_EXE) -no_init -exit scripts/views_read.tcl > $(3) 2>&1; status=$$?; \
  grep -E '^(FAIL|views_read)' $(3) || tail -n 4 $(3); \
  if [ $$status -ne 0 ]; then echo "views: $(2) fails its read-back, see $(3)"; exit 1; fi; \
  if sed -n '/^readback: begin/,/^readback: end/p' $(3) | grep -E '^\[(WARNING|ERROR)'; then \
    echo "views: $(2) reads with warnings, see $(3)"; exit 1; fi; \
  grep -q '^readback: end' $(3) || { echo "views: $(2) was not read to its end, see $(3)"; exit 1; }

# The netlist's read-back writes the port list that the LEF and Liberty
# read-backs compare against.
$(VIEWS_WORK)/read_netlist.pass: $(VIEWS_STEM).v scripts/views_read.tcl
	@rm -f $@
	@$(call views_read,netlist,$<,$(VIEWS_WORK)/read_netlist.log,ss)
	@touch $@

$(VIEWS_WORK)/read_lef.pass: $(VIEWS_STEM).lef $(VIEWS_WORK)/read_netlist.pass
	@rm -f $@
	@$(call views_read,lef,$<,$(VIEWS_WORK)/read_lef.log,ss)
	@touch $@

$(VIEWS_WORK)/read_liberty_%.pass: $(VIEWS_STEM)_%.lib $(VIEWS_WORK)/read_netlist.pass
	@rm -f $@
	@$(call views_read,liberty,$<,$(VIEWS_WORK)/read_liberty_$*.log,$*)
	@touch $@

$(VIEWS_WORK)/read_spef_%.pass: $(VIEWS_STEM)_%.spef $(VIEWS_WORK)/read_netlist.pass
	@rm -f $@
	@$(call views_read,spef,$<,$(VIEWS_WORK)/read_spef_$*.log,$*)
	@touch $@

$(VIEWS_WORK)/read_sdc_%.pass: $(VIEWS_STEM)_%.sdc $(VIEWS_WORK)/read_netlist.pass
	@rm -f $@
	@$(call views_read,sdc,$<,$(VIEWS_WORK)/read_sdc_$*.log,ss)
	@touch $@

$(VIEWS_WORK)/read_gds.pass: $(VIEWS_STEM).gds scripts/views_read_gds.py
	@rm -f $@
	@mkdir -p $(@D)
	@$(VIEWS_PYTHON) scripts/views_read_gds.py $< --top $(DESIGN) > $(VIEWS_WORK)/read_gds.log 2>&1; status=$$?; \
	  cat $(VIEWS_WORK)/read_gds.log; \
	  if [ $$status -ne 0 ]; then echo "views: $< does not read, see $(VIEWS_WORK)/read_gds.log"; exit 1; fi
	@touch $@

# ---------------------------------------------------------------- port hold margins
# Worst hold slack at the ports on the hand-off netlist and FF parasitics, in
# the functional mode with propagated clocks, for the integration notes. It
# is read in the open timer, as a top would read the views.
VIEWS_HOLDS := $(VIEWS_DIR)/port_holds.txt

$(VIEWS_HOLDS): $(VIEWS_STEM).v $(VIEWS_STEM)_ff.spef $(VIEWS_FUNC_SDC) scripts/views_port_holds.tcl
	@HOLDS_LIBS='$(call views_libs,ff)' HOLDS_NETLIST=$(VIEWS_STEM).v HOLDS_SPEF=$(VIEWS_STEM)_ff.spef \
	HOLDS_SDC=$(ROOT)/$(VIEWS_FUNC_SDC) HOLDS_TOP=$(DESIGN) HOLDS_OUT=$@ \
	  sta -no_init -exit scripts/views_port_holds.tcl $(call views_run,$(VIEWS_WORK)/port_holds.log,$@)
	@cat $@

# ---------------------------------------------------------------- clock arrivals
# Mean, earliest and latest clock arrival at the registers and the SRAMs, one
# session a corner with that corner alone loaded, for the drop-in check of a
# later layout against this one.
VIEWS_ARRIVALS := $(VIEWS_DIR)/clock_arrivals.txt

$(VIEWS_DIR)/clock_arrivals_%.txt: $(VIEWS_STEM).v $(VIEWS_STEM)_%.spef $(VIEWS_FUNC_SDC) constraints/func.sdc \
                                   scripts/views_clock_arrivals.tcl
	@echo "views: clock arrivals at $*"
	@ARRIVALS_LIBS='$(call views_libs,$*)' ARRIVALS_NETLIST=$(VIEWS_STEM).v ARRIVALS_SPEF=$(VIEWS_STEM)_$*.spef \
	ARRIVALS_SDC=$(ROOT)/$(VIEWS_FUNC_SDC) ARRIVALS_TOP=$(DESIGN) ARRIVALS_CORNER=$* ARRIVALS_OUT=$@ \
	  sta -no_init -exit scripts/views_clock_arrivals.tcl $(call views_run,$(VIEWS_WORK)/clock_arrivals_$*.log,$@)

$(VIEWS_ARRIVALS): $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/clock_arrivals_$(corner).txt)
	{ head -n 1 $<; for file in $^; do tail -n +2 $$file; done; } > $@.new
	mv $@.new $@
	@cat $@

$(VIEWS_DIR)/manifest.txt: $(VIEWS_ARRIVALS)

# ---------------------------------------------------------------- domain crossings
# Worst setup and hold slack of the register paths between the two clock
# domains at each corner, with both clock pins in phase. A skew between the
# pins at the top takes from these, which the hand-off timing models cannot
# show, so the integration notes derive the allowed skew from them.
VIEWS_CROSSINGS := $(VIEWS_DIR)/crossings.txt

$(VIEWS_DIR)/crossings_%.txt: $(VIEWS_STEM).v $(VIEWS_STEM)_%.spef $(VIEWS_FUNC_SDC) constraints/func.sdc \
                              scripts/views_crossings.tcl
	@echo "views: domain crossings at $*"
	@CROSS_LIBS='$(call views_libs,$*)' CROSS_NETLIST=$(VIEWS_STEM).v CROSS_SPEF=$(VIEWS_STEM)_$*.spef \
	CROSS_SDC=$(ROOT)/$(VIEWS_FUNC_SDC) CROSS_TOP=$(DESIGN) CROSS_CORNER=$* CROSS_OUT=$@ \
	  sta -no_init -exit scripts/views_crossings.tcl $(call views_run,$(VIEWS_WORK)/crossings_$*.log,$@)

$(VIEWS_CROSSINGS): $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/crossings_$(corner).txt)
	{ head -n 1 $<; for file in $^; do tail -n +2 $$file; done; } > $@.new
	mv $@.new $@
	@cat $@

$(VIEWS_DIR)/manifest.txt: $(VIEWS_CROSSINGS)

# ---------------------------------------------------------------- targets
VIEWS_FILES := $(VIEWS_STEM).gds $(VIEWS_STEM).lef $(VIEWS_STEM).v \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).lib) $(VIEWS_SPEFS) \
               $(foreach mode,$(VIEWS_MODES),$(VIEWS_STEM)_$(mode).sdc) \
               $(VIEWS_STEM)_pins.csv $(VIEWS_STEM)_pins.rst
VIEWS_READS := $(VIEWS_WORK)/read_netlist.pass $(VIEWS_WORK)/read_lef.pass $(VIEWS_WORK)/read_gds.pass \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/read_liberty_$(corner).pass $(VIEWS_WORK)/read_spef_$(corner).pass) \
               $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/read_sdc_$(mode).pass)

# The manifest lists every view with its size and hash, once all read back.
$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES) $(VIEWS_READS) $(VIEWS_HOLDS)
	cd $(VIEWS_DIR) && for file in $(notdir $(VIEWS_FILES)); do \
	  printf '%-28s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > manifest.txt

.PHONY: views views-bad
views: flow-tool
	$(MAKE) --no-print-directory -j $(VIEWS_THREADS) $(VIEWS_DIR)/manifest.txt
	@cat $(VIEWS_DIR)/manifest.txt
	@echo "views: the $(VIEWS_LEVEL) level's views are in $(VIEWS_DIR) and each reads back"

# Broken copies of the views must each fail their read-back: a LEF cut in
# half, a LEF that loses the clock port, a Liberty model whose egress valid
# port is renamed, a SPEF that loses its first 100 nets, and a GDS cut in
# half.
VIEWS_BAD := $(VIEWS_DIR)/bad

views-bad: flow-tool $(VIEWS_STEM).lef $(VIEWS_STEM)_ss.lib $(VIEWS_STEM)_ss.spef $(VIEWS_STEM).gds \
           $(VIEWS_WORK)/read_netlist.pass
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	head -c $$(( $$(stat -c %s $(VIEWS_STEM).lef) / 2 )) $(VIEWS_STEM).lef > $(VIEWS_BAD)/truncated.lef
	awk '/^  PIN clk$$/ { skip = 1 } !skip { print } /^  END clk$$/ { skip = 0 }' $(VIEWS_STEM).lef > $(VIEWS_BAD)/no_clock.lef
	sed 's/pin("m_axis_tvalid")/pin("m_axis_valid")/' $(VIEWS_STEM)_ss.lib > $(VIEWS_BAD)/renamed.lib
	awk '/^\*D_NET/ { net++ } net < 1 || net > 100' $(VIEWS_STEM)_ss.spef > $(VIEWS_BAD)/missing_nets.spef
	head -c $$(( $$(stat -c %s $(VIEWS_STEM).gds) / 2 )) $(VIEWS_STEM).gds > $(VIEWS_BAD)/truncated.gds
	@if ( $(call views_read,lef,$(VIEWS_BAD)/truncated.lef,$(VIEWS_BAD)/truncated_lef.log,ss) ); then \
	  echo "views-bad: the truncated LEF was read as good"; exit 1; fi
	grep -q 'ODB-0292' $(VIEWS_BAD)/truncated_lef.log
	@if ( $(call views_read,lef,$(VIEWS_BAD)/no_clock.lef,$(VIEWS_BAD)/no_clock_lef.log,ss) ); then \
	  echo "views-bad: the LEF without clk was read as good"; exit 1; fi
	grep -q '^FAIL  port clk missing' $(VIEWS_BAD)/no_clock_lef.log
	@if ( $(call views_read,liberty,$(VIEWS_BAD)/renamed.lib,$(VIEWS_BAD)/renamed_lib.log,ss) ); then \
	  echo "views-bad: the Liberty model with a renamed port was read as good"; exit 1; fi
	grep -q '^FAIL  port m_axis_tvalid missing' $(VIEWS_BAD)/renamed_lib.log
	grep -q '^FAIL  port m_axis_valid is not in the netlist' $(VIEWS_BAD)/renamed_lib.log
	@if ( $(call views_read,spef,$(VIEWS_BAD)/missing_nets.spef,$(VIEWS_BAD)/missing_nets_spef.log,ss) ); then \
	  echo "views-bad: the SPEF without 100 nets was read as good"; exit 1; fi
	grep -q '^FAIL  [0-9]* loaded drivers unannotated' $(VIEWS_BAD)/missing_nets_spef.log
	@if $(VIEWS_PYTHON) scripts/views_read_gds.py $(VIEWS_BAD)/truncated.gds --top $(DESIGN) > $(VIEWS_BAD)/truncated_gds.log 2>&1; then \
	  echo "views-bad: the truncated GDS was read as good"; exit 1; fi
	grep -q 'does not read' $(VIEWS_BAD)/truncated_gds.log
	@echo "views-bad: every broken view failed its read-back, as it should"
