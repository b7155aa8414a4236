# ============================================================================
# kit_update.mk : updated kit under the build folder, and its rejection test
# ============================================================================

BUILD ?= build

KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_NLDM     := $(KIT_PLATFORM)/lib/NLDM
KIT_DIR      := $(BUILD)/kit
KIT_RULES    := $(KIT_DIR)/rcx_patterns.rules
KIT_LAYER_RC := $(KIT_DIR)/layer_rc.tcl
KIT_REPORT   := $(KIT_DIR)/kit_update.txt

# ---------------------------------------------------------------- Liberty names
# Fifteen cell libraries a corner, in the order that timing reads them. The
# kit holds SEQ uncompressed and the others gzipped.
KIT_LIBRARY_DATE_AO     := 211120
KIT_LIBRARY_DATE_INVBUF := 220122
KIT_LIBRARY_DATE_OA     := 211120
KIT_LIBRARY_DATE_SEQ    := 220123
KIT_LIBRARY_DATE_SIMPLE := 211120

kit_library_names = $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                      asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_$(KIT_LIBRARY_DATE_$(group)).lib))
kit_source_name   = $(if $(findstring _SEQ_,$(1)),$(1),$(1).gz)

KIT_LIBS_SS  := $(addprefix $(KIT_DIR)/lib/,$(call kit_library_names,SS))
KIT_LIBS_TT  := $(addprefix $(KIT_DIR)/lib/,$(call kit_library_names,TT))
KIT_LIBS_FF  := $(addprefix $(KIT_DIR)/lib/,$(call kit_library_names,FF))
KIT_SOURCES  := $(foreach corner,SS TT FF,$(foreach name,$(call kit_library_names,$(corner)),\
                  $(KIT_NLDM)/$(call kit_source_name,$(name))))

# ---------------------------------------------------------------- update
STAMP_INPUTS_kit := scripts/kit_update.py $(KIT_SOURCES) \
                    $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/setRC.tcl

.PHONY: kit kit-test
kit: $(KIT_REPORT)

$(KIT_REPORT) $(KIT_RULES) $(KIT_LAYER_RC) $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF) &: $(STAMP_DIR)/kit.sha256
	python3 scripts/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT_DIR)

# ---------------------------------------------------------------- rejection test
# Each case is a kit with one part taken away, and must end with exit status
# 1 and the message that names that part. The rules and the layer RC lose
# their Metal 5 lines, one Liberty file is left out, and the SS SEQ SLVT
# library is replaced by a case without flip-flops.
KIT_TEST_DIR := $(BUILD)/kit-test
KIT_SEQ_SLVT_SS := asap7sc7p5t_SEQ_SLVT_SS_nldm_$(KIT_LIBRARY_DATE_SEQ).lib

kit-test:
	@rm -rf $(KIT_TEST_DIR) && mkdir -p $(KIT_TEST_DIR)/nldm $(KIT_TEST_DIR)/nldm_short $(KIT_TEST_DIR)/nldm_no_flops
	@awk '/^Metal [0-9]+ /{skip = ($$2 == 5)} /^END DensityModel/{skip = 0} !skip' \
	  $(KIT_PLATFORM)/rcx_patterns.rules > $(KIT_TEST_DIR)/rules_no_metal5.rules
	@grep -v -- '-layer M5 ' $(KIT_PLATFORM)/setRC.tcl > $(KIT_TEST_DIR)/layer_rc_no_m5.tcl
	@for source in $(KIT_SOURCES); do \
	  ln -s $$source $(KIT_TEST_DIR)/nldm_short/; \
	  ln -s $$source $(KIT_TEST_DIR)/nldm_no_flops/; \
	done
	@rm $(KIT_TEST_DIR)/nldm_short/asap7sc7p5t_OA_LVT_TT_nldm_$(KIT_LIBRARY_DATE_OA).lib.gz
	@rm $(KIT_TEST_DIR)/nldm_no_flops/$(KIT_SEQ_SLVT_SS)
	@cp tests/cases/kit_seq_slvt_no_flops.lib $(KIT_TEST_DIR)/nldm_no_flops/$(KIT_SEQ_SLVT_SS)
	@failed=0; \
	check() { \
	  expected="$$1"; shift; \
	  output=$$(python3 scripts/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT_TEST_DIR)/out "$$@" 2>&1); status=$$?; \
	  if [ $$status -eq 1 ] && grep -q -- "$$expected" <<< "$$output"; then \
	    echo "pass  rejected: $$expected"; \
	  else \
	    echo "FAIL  not rejected as '$$expected' (exit $$status): $$output"; failed=1; \
	  fi; \
	}; \
	check "Metal 5 has no OVER wire table" --rules $(KIT_TEST_DIR)/rules_no_metal5.rules; \
	check "no capacitance for M5" --layer-rc $(KIT_TEST_DIR)/layer_rc_no_m5.tcl; \
	check "Liberty missing: asap7sc7p5t_OA_LVT_TT" --nldm $(KIT_TEST_DIR)/nldm_short; \
	check "corner SS has no SLVT flip-flops" --nldm $(KIT_TEST_DIR)/nldm_no_flops; \
	if ls $(KIT_TEST_DIR)/out/lib/*.lib $(KIT_TEST_DIR)/out/*.rules >/dev/null 2>&1; then \
	  echo "FAIL  a rejected kit left outputs in $(KIT_TEST_DIR)/out"; failed=1; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "kit-test: FAIL"; exit 1; fi; \
	echo "kit-test: every incomplete kit was rejected, as it must be"
