# ============================================================================
# f12.mk : the 1.2 GHz grade sctp_demux_f12
# ============================================================================

# ---------------------------------------------------------------- patched copy
# The released RTL and testbench stay as they are. The grade is revision 2's
# copy with the grade's own RTL patch applied after revision 2's patches.
F12_SOURCE  := build/f12/src
F12_PATCHES := eco/revision2_rtl.patch eco/revision2_tb.patch grade/f12_rtl.patch

.PHONY: f12-source
f12-source:
	rm -rf $(F12_SOURCE).new
	mkdir -p $(F12_SOURCE).new
	cp -r rtl tb $(F12_SOURCE).new/
	for patch_file in $(F12_PATCHES); do \
	  test -f $$patch_file || { echo "f12-source: no $$patch_file"; exit 1; }; \
	  if [ -s $$patch_file ]; then patch -p1 -s -d $(F12_SOURCE).new < $$patch_file || exit 1; fi; \
	done
	find $(F12_SOURCE).new -name '*.orig' -delete
	rm -rf $(F12_SOURCE)
	mv $(F12_SOURCE).new $(F12_SOURCE)

# ---------------------------------------------------------------- build
.PHONY: f12 f12-synth
f12-synth: f12-source
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 kit
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 synth

f12: f12-synth
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 final

# ---------------------------------------------------------------- path classes
# Endpoints below CLASS_SLACK_PS at a placed or later stage, by unit and by
# pair of registers, in the functional mode at the slow corner
CLASS_STAGE    ?= 3_place
CLASS_SLACK_PS ?= 0

.PHONY: f12-classes
f12-classes:
	$(MAKE) --no-print-directory LEVEL=sctp_demux_f12 flow-classes

.PHONY: flow-classes
flow-classes: flow-tool
	$(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/endpoint_classes.tcl RUN_LOG_NAME_STEM=$(CLASS_STAGE)_classes \
	  CLASS_STAGE=$(CLASS_STAGE) CLASS_SLACK_PS=$(CLASS_SLACK_PS) \
	  CLASS_REPORT=$(FLOW_REPORTS)/$(CLASS_STAGE)_classes.txt

# The worst placed path from the pins PATH_FROM to the pins PATH_TO
PATH_STAGE ?= 3_place

.PHONY: flow-path
flow-path: flow-tool
	$(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/scripts/report_path.tcl RUN_LOG_NAME_STEM=$(PATH_STAGE)_path \
	  PATH_STAGE=$(PATH_STAGE) PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' \
	  PATH_REPORT=$(FLOW_REPORTS)/$(PATH_STAGE)_path.txt
