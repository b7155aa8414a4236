# ============================================================================
# flow.mk : layout flow targets of sctp_demux
# ============================================================================

FLOW_WORK     := $(ROOT)/$(BUILD)/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
FLOW_CONFIG   := $(ROOT)/$(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["flow"]["config"])')
FINAL_DIR     := $(ROOT)/$(BUILD)/final

FLOW_NETLIST  ?= $(BUILD)/synth/$(DESIGN).v
FLOW_INPUTS   := $(FLOW_NETLIST) $(sort $(ROOT)/flow/config.mk $(FLOW_CONFIG)) $(wildcard flow/*.tcl) $(wildcard constraints/*.sdc) \
                 tools/tools.mk

# Pictures and the floorplan check read DEF in the open tool.
VIEW_EXE      ?= openroad

# ---------------------------------------------------------------- cell choice
# The platform sets its own list, so this one goes on the command line. Beyond
# the platform's: DFFHQx4 has no scan twin, and the classes that the kit
# update bans (LVT and SLVT XOR2 and XNOR2, SLVT storage cells) stay out.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
                 XOR2*_ASAP7_75t_L XNOR2*_ASAP7_75t_L \
                 XOR2*_ASAP7_75t_SL XNOR2*_ASAP7_75t_SL \
                 DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# ---------------------------------------------------------------- updated kit
# A level built on the updated kit reads its Liberty files, layer RC and
# extraction rules at every stage. They go on the command line, because the
# platform's settings are read after the level's own. The SRAMs keep their
# one view.
FLOW_SRAM_LIBS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,\
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
FLOW_KIT_ARGS  := $(if $(filter updated,$(LEVEL_KIT)),\
                    SLOW_LIB_FILES='$(abspath $(KIT_LIBS_SS)) $(FLOW_SRAM_LIBS)' \
                    FAST_LIB_FILES='$(abspath $(KIT_LIBS_FF)) $(FLOW_SRAM_LIBS)' \
                    LAYER_PARASITICS_FILE=$(abspath $(KIT_LAYER_RC)) RCX_RULES=$(abspath $(KIT_RULES)))
FLOW_INPUTS    += $(if $(filter updated,$(LEVEL_KIT)),$(KIT_REPORT))

# ---------------------------------------------------------------- flow call
FLOW_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
              DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_KIT_ARGS) \
              HOLD_MISSED_ONLY_ARGS='$(PNR_HOLD_MISSED_ONLY)'

# Synthesis runs outside the stock flow, so its two outputs are marked old
# (-o) and only the inputs stamp below refreshes them.
FLOW_MAKE = $(FLOW_BASE) OPENROAD_EXE=$$(command -v $(PNR_EXE)) \
              -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
VIEW_MAKE = $(FLOW_BASE) OPENROAD_EXE=$$(command -v $(VIEW_EXE))

FLOORPLAN_DEFS := $(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan,$(FLOW_RESULTS)/$(stage).def)
PLACE_DEFS     := $(FLOORPLAN_DEFS) $(foreach stage,3_3_place_gp 3_4_place_resized 3_place,$(FLOW_RESULTS)/$(stage).def)

.PHONY: flow-tool floorplan place cts globalroute route final flow-ci flow-ci-bad place-report final-picture check-floorplan check-floorplan-bad

flow-tool:
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	@command -v $(PNR_EXE) >/dev/null || { echo "$(PNR_EXE) not found"; exit 1; }
	@command -v $(VIEW_EXE) >/dev/null || { echo "$(VIEW_EXE) not found"; exit 1; }

# ---------------------------------------------------------------- inputs
# A new netlist, constraint or flow script restarts the flow at the netlist.
# The constraints are sourced where they lie, so that their own source lines
# still resolve.
STAMP_INPUTS_flow := $(FLOW_INPUTS)
$(STAMP_DIR)/flow.sha256: $(FLOW_NETLIST) $(if $(filter updated,$(LEVEL_KIT)),$(KIT_REPORT))

$(FLOW_WORK)/inputs.stamp: $(STAMP_DIR)/flow.sha256
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/*.odb $(FLOW_RESULTS)/*.def $(FLOW_RESULTS)/*.v
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(ROOT)/$(LEVEL_SDC)" > $(FLOW_RESULTS)/1_2_yosys.sdc
	touch $@

# ---------------------------------------------------------------- stages
floorplan: flow-tool $(FLOW_WORK)/inputs.stamp
	$(FLOW_MAKE) floorplan
	$(MAKE) --no-print-directory $(FLOORPLAN_DEFS)

place: flow-tool $(FLOW_WORK)/inputs.stamp
	$(FLOW_MAKE) place
	$(MAKE) --no-print-directory $(PLACE_DEFS) $(FLOW_RESULTS)/3_place.v

# ---------------------------------------------------------------- clock tree, routing, final
# Each stage starts again from the database that the stage before it left,
# and builds that one only where it is missing.
cts: flow-tool $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) do-cts
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_cts.def

# Global route alone, to judge overflow and timing before detailed routing
globalroute: flow-tool $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) do-5_1_grt

route: flow-tool $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) do-route

# The GDS is merged by KLayout from the final DEF. The flow extracts one
# SPEF, since the kit has one set of extraction rules for every corner.
final: flow-tool $(FINAL_DIR)/$(DESIGN).gds

$(FINAL_DIR)/$(DESIGN).gds: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def  $(FINAL_DIR)/$(DESIGN).def
	cp $(FLOW_RESULTS)/6_final.gds  $(FINAL_DIR)/$(DESIGN).gds
	cp $(FLOW_RESULTS)/6_final.v    $(FINAL_DIR)/$(DESIGN).v
	cp $(FLOW_RESULTS)/6_final.spef $(FINAL_DIR)/$(DESIGN).spef

$(FLOW_RESULTS)/3_place.odb: $(FLOW_WORK)/inputs.stamp
	$(MAKE) --no-print-directory place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory route

$(FLOW_RESULTS)/6_final.odb: $(FINAL_DIR)/$(DESIGN).gds

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	DEF_IN=$< DEF_OUT=$@ $(PNR_EXE) -no_init -exit flow/write_def.tcl > $(FLOW_LOGS)/$*.def.log 2>&1 \
	  || { cat $(FLOW_LOGS)/$*.def.log; exit 1; }

$(FLOW_RESULTS)/%.v: $(FLOW_RESULTS)/%.odb
	NETLIST_IN=$< NETLIST_OUT=$@ $(PNR_EXE) -no_init -exit flow/write_netlist.tcl > $(FLOW_LOGS)/$*.v.log 2>&1 \
	  || { cat $(FLOW_LOGS)/$*.v.log; exit 1; }

# ---------------------------------------------------------------- continuous integration
# Through global placement with the chains stitched. The checks fail on an
# unconstrained endpoint, a query in the constraints that matches nothing, an
# illegal macro and a supply pin off the grid. The stitched netlist is left
# for the equivalence check.
flow-ci: flow-tool $(FLOW_WORK)/inputs.stamp
	$(FLOW_MAKE) 3_3_place_gp
	$(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_checks CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/3_3_place_gp.v
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_STAGE=3_3_place_gp

# The same checks must fail on constraints that name a missing port and leave
# the bus clock out.
flow-ci-bad: flow-tool
	test -f $(FLOW_RESULTS)/3_3_place_gp.odb
	if $(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_checks_bad \
	     CHECK_STAGE=3_3_place_gp SDC_FILE=$(ROOT)/tests/cases/constraints_bad.sdc > $(FLOW_LOGS)/3_3_checks_bad.out 2>&1; then \
	  echo "flow-ci-bad: the checks passed a bad input"; exit 1; fi
	grep -q "unconstrained endpoints .* FAIL" $(FLOW_LOGS)/3_3_checks_bad.out
	grep -q "constraints matching nothing .* FAIL" $(FLOW_LOGS)/3_3_checks_bad.out
	@echo "flow-ci-bad: the checks failed as they should"

# ---------------------------------------------------------------- reports
# Timing, density and the scan enable tree, one global route for the
# congestion at the pin edge and in the channels, and the pictures.
place-report: flow-tool $(FLOW_RESULTS)/3_place.def
	$(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report
	$(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_congestion
	$(VIEW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=3_picture

# The routed layout's picture
final-picture: flow-tool $(FLOW_RESULTS)/6_final.def
	$(VIEW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=6_picture PICTURE_STAGE=6_final

# ---------------------------------------------------------------- floorplan check
# On the placed design, or on the globally placed one in CI. An ECO layout
# is also compared with the frozen one (FLOORPLAN_REFERENCE).
FLOORPLAN_STAGE     ?= 3_place
FLOORPLAN_DEF       ?= $(FLOW_RESULTS)/$(FLOORPLAN_STAGE).def
FLOORPLAN_REFERENCE ?=

check-floorplan: flow-tool $(FLOORPLAN_DEF)
	$(VIEW_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=$(notdir $(basename $(FLOORPLAN_DEF)))_check_floorplan \
	  CHECK_DEF=$(abspath $(FLOORPLAN_DEF)) CHECK_REFERENCE_DEF=$(if $(FLOORPLAN_REFERENCE),$(abspath $(FLOORPLAN_REFERENCE)))

check-floorplan-bad: flow-tool
	mkdir -p $(FLOW_LOGS)
	if $(VIEW_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	     CHECK_DEF=$(ROOT)/tests/cases/floorplan_bad.def > $(FLOW_LOGS)/check_floorplan_bad.out 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad input"; exit 1; fi
	grep -q "FAIL  macro row, orientation, channels" $(FLOW_LOGS)/check_floorplan_bad.out
	grep -q "FAIL  pin sides, order and layers" $(FLOW_LOGS)/check_floorplan_bad.out
	grep -q "FAIL  signal routing layers .*m_axis_tdata\[0\] on M8" $(FLOW_LOGS)/check_floorplan_bad.out
	if $(VIEW_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad_reference \
	     CHECK_DEF=$(ROOT)/tests/cases/floorplan_bad.def CHECK_REFERENCE_DEF=$(FLOW_RESULTS)/3_3_place_gp.def \
	     > $(FLOW_LOGS)/check_floorplan_bad_reference.out 2>&1; then \
	  echo "check-floorplan-bad: the comparison passed a layout unlike its reference"; exit 1; fi
	grep -q "FAIL  frozen macros, pins, outline, grid .*outline differ; pins differ; macros differ; grid differ" \
	  $(FLOW_LOGS)/check_floorplan_bad_reference.out
	@echo "check-floorplan-bad: the check failed as it should"

# ---------------------------------------------------------------- clock tree check
# Skew at the registers of each domain, and the two domains and the SRAM clock
# pins at one insertion delay, in functional mode at each corner
CLOCK_CHECK_LIMITS := CLOCK_SPREAD_LIMIT_PS=60 CLOCK_GAP_LIMIT_PS=30 SRAM_GAP_LIMIT_PS=40

.PHONY: check-clocks check-clocks-bad
check-clocks: flow-tool $(FLOW_RESULTS)/6_final.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=6_check_clocks \
	  CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  CHECK_SDC=$(ROOT)/$(LEVEL_SDC) $(CLOCK_CHECK_LIMITS)

# The placed design before the tree, with its clocks propagated, must fail.
check-clocks-bad: flow-tool
	test -f $(FLOW_RESULTS)/3_3_place_gp.odb
	if $(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_bad \
	     CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(ROOT)/$(LEVEL_SDC) \
	     $(CLOCK_CHECK_LIMITS) > $(FLOW_LOGS)/check_clocks_bad.out 2>&1; then \
	  echo "check-clocks-bad: the check passed a design with no clock tree"; exit 1; fi
	grep -q "^FAIL  axil_clk against clk insertion delay" $(FLOW_LOGS)/check_clocks_bad.out
	@echo "check-clocks-bad: the check failed as it should"

# ---------------------------------------------------------------- hand-off views
-include flow/views.mk
