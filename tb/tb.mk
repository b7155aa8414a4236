# ============================================================================
# tb.mk : testbench builds, runs and the four-state reset check
# ============================================================================

TB_BUILD     := $(BUILD)/tb
TB_THREADS   := 4
TB_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_SOURCES   := $(shell cat tb/files.f)
TB_MODELS    := tb/models/kit_models.sv
TB_XCHECK    := tests/reset_xcheck_tb.sv
TB_PERIOD_NS := 1.0


# One run per entry; a seed follows a dash
TB_RUNS      := workload reordering malformed associations fragments backpressure \
                registers resets random-1 random-2 invariants-1 model_traces
tb_plusargs   = +test=$(word 1,$(subst -, ,$(1)))$(if $(word 2,$(subst -, ,$(1))), +seed=$(word 2,$(subst -, ,$(1))))

# A run passes when the simulator exits with 0, its own last line is BENCH
# PASS and no line says BENCH FAIL; lines that the simulator adds after the
# finish start with "- ".
define tb_judge
if [ $(3) -ne 0 ] || grep -q 'BENCH FAIL' $(1) || \
   [ "$$(grep -v '^- ' $(1) | grep -v '^$$' | tail -n 1)" != "BENCH PASS" ]; then \
  echo "FAIL $(2) ($(1))"; grep -m 5 'BENCH FAIL' $(1); exit 1; \
else \
  echo "pass $(2)"; \
fi
endef

.PHONY: sim sim-build sim-fourstate xcheck xcheck-netlist xcheck-fault

# ---------------------------------------------------------------- Verilator
TB_VERILATOR := $(TB_BUILD)/verilator/Vsctp_demux_tb

$(TB_VERILATOR): $(TB_MODELS) $(TB_SOURCES) design.json $(wildcard rtl/*.sv)
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module sctp_demux_tb -Mdir $(TB_BUILD)/verilator -j $(TB_THREADS) \
	  $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(TB_BUILD)/verilator/build.log; exit 1; }

sim-build: $(TB_VERILATOR)

$(TB_BUILD)/logs/%.log: $(TB_VERILATOR) tb-force
	@mkdir -p $(TB_BUILD)/logs
	@$(TB_VERILATOR) $(call tb_plusargs,$*) +period_ns=$(TB_PERIOD_NS) > $@ 2>&1; status=$$?; \
	 $(call tb_judge,$@,$*,$$status)

sim: $(TB_VERILATOR)
	@$(MAKE) --no-print-directory -k -j $(TB_THREADS) $(foreach run,$(TB_RUNS),$(TB_BUILD)/logs/$(run).log)

# ---------------------------------------------------------------- four-state simulator
$(TB_BUILD)/fourstate.f: $(TB_SOURCES) design.json
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) > $@

$(TB_BUILD)/fourstate/%.log: $(TB_BUILD)/fourstate.f $(TB_SOURCES) $(wildcard rtl/*.sv) tb-force
	@mkdir -p $(TB_BUILD)/fourstate
	@$(call sim4_run,$(TB_BUILD)/fourstate.f,sctp_demux_tb,$(call tb_plusargs,$*) +period_ns=$(TB_PERIOD_NS),$(TB_BUILD)/fourstate/cache-$*) \
	   > $@ 2>&1; status=$$?; \
	 $(call tb_judge,$@,$*,$$status)

sim-fourstate: $(TB_BUILD)/fourstate.f
	@$(MAKE) --no-print-directory -k -j $(TB_THREADS) $(foreach run,$(TB_RUNS),$(TB_BUILD)/fourstate/$(run).log)

# ---------------------------------------------------------------- reset check in four states
# xcheck-fault runs the same bench with the reset never applied and passes
# only if the check then reports unknown control outputs.

xcheck: $(TB_MODELS) $(TB_XCHECK) design.json
	@mkdir -p $(TB_BUILD)/xcheck
	@printf '%s\n' $(TB_MODELS) $(TB_RTL) $(TB_XCHECK) > $(TB_BUILD)/xcheck/files.f
	@$(call sim4_run,$(TB_BUILD)/xcheck/files.f,reset_xcheck_tb,,) \
	   > $(TB_BUILD)/xcheck/xcheck.log 2>&1; status=$$?; \
	 if [ $$status -eq 0 ] && [ "$$(grep -v '^$$' $(TB_BUILD)/xcheck/xcheck.log | tail -n 1)" = "XCHECK PASS" ]; then \
	   echo "pass xcheck"; \
	 else \
	   echo "FAIL xcheck ($(TB_BUILD)/xcheck/xcheck.log)"; grep -m 8 'XCHECK' $(TB_BUILD)/xcheck/xcheck.log; exit 1; \
	 fi

# The same check through a routed netlist, with the cell models that the scan
# shift run of that netlist collected in XCHECK_MODELS_DIR
XCHECK_NETLIST    ?=
XCHECK_MODELS_DIR ?= $(BUILD)/scan/shift
XCHECK_DIR        := $(TB_BUILD)/xcheck-netlist

xcheck-netlist: $(TB_XCHECK)
	@test -n "$(XCHECK_NETLIST)" && test -f "$(XCHECK_NETLIST)" || { echo "FAIL xcheck-netlist: no netlist '$(XCHECK_NETLIST)'"; exit 1; }
	@test -f $(XCHECK_MODELS_DIR)/files.f || { echo "FAIL xcheck-netlist: no cell model list in $(XCHECK_MODELS_DIR)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@{ grep -E '/platforms/asap7/verilog/|/cells\.v$$' $(XCHECK_MODELS_DIR)/files.f; \
	   echo $(abspath $(XCHECK_NETLIST)); echo $(abspath $(TB_XCHECK)); } > $(XCHECK_DIR)/files.f
	@$(call sim4_run,$(XCHECK_DIR)/files.f,reset_xcheck_tb,-nospecify,) \
	   > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	 if [ $$status -eq 0 ] && [ "$$(grep -v '^$$' $(XCHECK_DIR)/xcheck.log | tail -n 1)" = "XCHECK PASS" ]; then \
	   echo "pass xcheck-netlist $(XCHECK_NETLIST)"; \
	 else \
	   echo "FAIL xcheck-netlist ($(XCHECK_DIR)/xcheck.log)"; grep -m 8 'XCHECK' $(XCHECK_DIR)/xcheck.log; exit 1; \
	 fi

xcheck-fault: $(TB_MODELS) $(TB_XCHECK) design.json
	@mkdir -p $(TB_BUILD)/xcheck
	@printf '%s\n' $(TB_MODELS) $(TB_RTL) $(TB_XCHECK) > $(TB_BUILD)/xcheck/files.f
	@$(call sim4_run,$(TB_BUILD)/xcheck/files.f,reset_xcheck_tb,+define+XCHECK_NO_RESET,) 2>&1 \
	   | head -c 1000000 > $(TB_BUILD)/xcheck/xcheck-fault.log; \
	 if grep -q '^XCHECK FAIL: unknown' $(TB_BUILD)/xcheck/xcheck-fault.log; then \
	   echo "pass xcheck-fault (unknown outputs reported with no reset)"; \
	 else \
	   echo "FAIL xcheck-fault: no unknown output reported ($(TB_BUILD)/xcheck/xcheck-fault.log)"; exit 1; \
	 fi

.PHONY: tb-force
tb-force:
