# ============================================================================
# dropin.mk : drop-in check of a layout against A0
# ============================================================================

# A0's pins, outline, straps and abstract come from the frozen level's final
# DEF and views, which the same scripts place on the same outline. Its clock
# insertion and port hold margins are the released figures in b0/a0_views,
# since the frozen level's present layout carries the repairs.
DROPIN_REFERENCE_DEF   ?= build/final/$(DESIGN).def
DROPIN_FROZEN_VIEWS    ?= build/views/frozen
DROPIN_REFERENCE_VIEWS ?= build/dropin/a0
DROPIN_DEF             ?=
DROPIN_VIEWS           ?=
DROPIN_LIMIT_PS        ?= 10
DROPIN_PYTHON          ?= python3

# $(call dropin_check,DEF,VIEWS): the candidate against the reference
dropin_check = $(DROPIN_PYTHON) scripts/check_dropin.py \
  --reference-def $(DROPIN_REFERENCE_DEF) --reference-views $(DROPIN_REFERENCE_VIEWS) \
  --def $(1) --views $(2) --limit-ps $(DROPIN_LIMIT_PS)

.PHONY: check-dropin check-dropin-bad dropin-reference

dropin-reference:
	test -f $(DROPIN_FROZEN_VIEWS)/$(DESIGN).lef || { echo "dropin-reference: no $(DROPIN_FROZEN_VIEWS)/$(DESIGN).lef (make views VIEWS_LEVEL=frozen)"; exit 1; }
	rm -rf $(DROPIN_REFERENCE_VIEWS)
	mkdir -p $(DROPIN_REFERENCE_VIEWS)
	cp $(DROPIN_FROZEN_VIEWS)/$(DESIGN).lef b0/a0_views/clock_arrivals.txt b0/a0_views/port_holds.txt $(DROPIN_REFERENCE_VIEWS)/

check-dropin: dropin-reference
	@test -n "$(DROPIN_DEF)" -a -n "$(DROPIN_VIEWS)" \
	  || { echo "check-dropin: name the layout with DROPIN_DEF and its views folder with DROPIN_VIEWS"; exit 2; }
	$(call dropin_check,$(DROPIN_DEF),$(DROPIN_VIEWS))

# ---------------------------------------------------------------- bad inputs
# A0 against itself must pass. Two copies of A0's files must fail on exactly
# the items that they break: the DEF and abstract with one ingress pin moved
# east by one M5 track (48 nm), and the clock arrivals with every clk
# arrival 15 ps later, which also takes 15 ps off the stream inputs' hold
# margin as the top sees it.
DROPIN_BAD        := build/dropin/bad
DROPIN_MOVED_PIN  := s_axis_tdata[0]
DROPIN_TRACK_DEF  := 48
DROPIN_TRACK_LEF  := 0.048
DROPIN_LATE_PS    := 15

# $(call dropin_expect,NAME,STATUS,FAILS): the check's exit status and its
# count of FAIL lines on one bad input
dropin_expect = status=0; $(call dropin_check,$(DROPIN_BAD)/$(1).def,$(DROPIN_BAD)/$(1)) \
  > $(DROPIN_BAD)/$(1).log 2>&1 || status=$$?; cat $(DROPIN_BAD)/$(1).log; \
  test $$status -eq $(2) || { echo "check-dropin-bad: $(1) gave exit $$status, not $(2)"; exit 1; }; \
  test $$(grep -c '^FAIL' $(DROPIN_BAD)/$(1).log) -eq $(3) \
    || { echo "check-dropin-bad: $(1) should fail $(3) items"; exit 1; }

check-dropin-bad: dropin-reference
	@for file in $(DROPIN_REFERENCE_DEF) $(addprefix $(DROPIN_REFERENCE_VIEWS)/,$(DESIGN).lef clock_arrivals.txt port_holds.txt); do \
	  test -f $$file || { echo "check-dropin-bad: $$file is missing (make views VIEWS_LEVEL=frozen)"; exit 1; }; \
	done
	rm -rf $(DROPIN_BAD)
	mkdir -p $(DROPIN_BAD)/moved $(DROPIN_BAD)/late

# A0 against itself
	@$(call dropin_check,$(DROPIN_REFERENCE_DEF),$(DROPIN_REFERENCE_VIEWS)) > $(DROPIN_BAD)/reference.log 2>&1; \
	  status=$$?; cat $(DROPIN_BAD)/reference.log; \
	  test $$status -eq 0 || { echo "check-dropin-bad: A0 against itself gave exit $$status, not 0"; exit 1; }

# One pin moved by one track
	awk -v pin='$(DROPIN_MOVED_PIN)' -v step=$(DROPIN_TRACK_DEF) \
	  '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	   pins && $$1 == "-" && $$2 == pin { found = 1 } \
	   found && $$2 ~ /^(FIXED|PLACED)$$/ { $$4 += step; found = 0; moved++ } \
	   { print } END { exit moved != 1 }' $(DROPIN_REFERENCE_DEF) > $(DROPIN_BAD)/moved.def
	awk -v pin='$(DROPIN_MOVED_PIN)' -v step=$(DROPIN_TRACK_LEF) \
	  '$$1 == "PIN" && $$2 == pin { found = 1 } \
	   found && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + step); $$4 = sprintf("%.3f", $$4 + step); found = 0; moved++ } \
	   { print } END { exit moved != 1 }' $(DROPIN_REFERENCE_VIEWS)/$(DESIGN).lef > $(DROPIN_BAD)/moved/$(DESIGN).lef
	cp $(DROPIN_REFERENCE_VIEWS)/clock_arrivals.txt $(DROPIN_REFERENCE_VIEWS)/port_holds.txt $(DROPIN_BAD)/moved
	@$(call dropin_expect,moved,1,2)
	grep -q '^FAIL  DEF pins .* 1 differ: s_axis_tdata\[0\] at ' $(DROPIN_BAD)/moved.log
	grep -q '^FAIL  abstract pins .* 1 differ: s_axis_tdata\[0\] M5 RECT ' $(DROPIN_BAD)/moved.log

# clk 15 ps later at every corner
	ln -sf $(abspath $(DROPIN_REFERENCE_DEF)) $(DROPIN_BAD)/late.def
	awk -v late=$(DROPIN_LATE_PS) \
	  'NR > 1 && $$2 == "clk" { for (field = 5; field <= 7; field++) $$field = sprintf("%.1f", $$field + late); shifted++ } \
	   { print } END { exit shifted != 6 }' $(DROPIN_REFERENCE_VIEWS)/clock_arrivals.txt > $(DROPIN_BAD)/late/clock_arrivals.txt
	cp $(DROPIN_REFERENCE_VIEWS)/$(DESIGN).lef $(DROPIN_REFERENCE_VIEWS)/port_holds.txt $(DROPIN_BAD)/late
	@$(call dropin_expect,late,1,4)
	test $$(grep -c '^FAIL  insertion delay clk [a-z]* *[0-9.]* ps against [0-9.]* ps, +15.0 ps' $(DROPIN_BAD)/late.log) -eq 3
	grep -q "^FAIL  hold at FF from A0's clock, s_axis_\* inputs and m_axis_tready .*clock +15.0 ps" $(DROPIN_BAD)/late.log
	@echo "check-dropin-bad: A0 passes against itself, and the moved pin and the late clock each fail"
