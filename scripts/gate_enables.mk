# ============================================================================
# gate_enables.mk : SRAM clock gate enable check and its bad input
# ============================================================================

# The routed netlist of a level: make check-gate-enables GATE_ENABLE_NETLIST=path
GATE_ENABLE_NETLIST ?= $(BUILD)/final/$(DESIGN).v
GATE_ENABLE_LOG     ?= 6_check_gate_enables

# The check is a fan-in query per gate, so it runs on one thread in place
# of the flow's eight.
GATE_ENABLE_MAKE = $(FLOW_MAKE) NUM_CORES=1 run RUN_SCRIPT=$(ROOT)/scripts/check_gate_enables.tcl

.PHONY: check-gate-enables check-gate-enables-bad
check-gate-enables: flow-tool
	@test -f "$(GATE_ENABLE_NETLIST)" || { echo "check_gate_enables: FAIL, no netlist '$(GATE_ENABLE_NETLIST)'"; exit 1; }
	$(GATE_ENABLE_MAKE) RUN_LOG_NAME_STEM=$(GATE_ENABLE_LOG) CHECK_NETLIST=$(abspath $(GATE_ENABLE_NETLIST))

# The port map's gate, enabled through an AND from s_axil_arvalid, must fail.
check-gate-enables-bad: flow-tool
	mkdir -p $(FLOW_LOGS)
	if $(GATE_ENABLE_MAKE) RUN_LOG_NAME_STEM=check_gate_enables_bad \
	     CHECK_NETLIST=$(ROOT)/tests/cases/gate_enable_bad.v > $(FLOW_LOGS)/check_gate_enables_bad.out 2>&1; then \
	  echo "check-gate-enables-bad: the check passed a gate enabled from a port"; exit 1; fi
	grep -q "^FAIL  map_macro .* map_gate .* 1  s_axil_arvalid$$" $(FLOW_LOGS)/check_gate_enables_bad.out
	grep -q "^check_gate_enables: FAIL, 1 of 1 SRAM clock gates" $(FLOW_LOGS)/check_gate_enables_bad.out
	@echo "check-gate-enables-bad: the check failed as it should"
