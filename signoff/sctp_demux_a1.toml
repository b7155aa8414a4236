# ============================================================================
# sctp_demux_a1.toml : sign-off configuration of revision 2, metal-only ECO
# ============================================================================

include = ["signoff/sctp_demux.limits.toml", "signoff/sctp_demux_design.toml"]

design = "design_a1.json"

[vars]
func_sdc = "constraints/func.sdc"
kit = "build/kit/lib"

# ---------------------------------------------------------------- views
# The synthesis of the patched RTL copy is the reference of equivalence.
[files]
synth = "build/a1/synth/sctp_demux.v"
def   = "build/a1/final/sctp_demux.def"
gds   = "build/a1/final/sctp_demux.gds"

# ---------------------------------------------------------------- updated kit
# Liberty without the banned cells and extraction rules with 12% more wire
# capacitance on M2 to M7, both built by make kit
[[corner]]
name = "SS"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib"]
rcx  = "build/kit/rcx_patterns.rules"

# ---------------------------------------------------------------- frozen start
# Only connections change: every cell stays where the kit-update ECO put it,
# and M8 and M9 carry the power grid alone.
[frozen]
start  = "build/eco/sctp_demux.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "revision 2 is wired on spare cells; the logic and the netlist change by design"

# ---------------------------------------------------------------- goals
[[goal]]
figure = "power_mw"
max    = 93.6

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0

# ---------------------------------------------------------------- faults
# The mutant draw seldom lands in revision 2's expressions, so each of the
# rewriter's new duties has a planted fault of its own.
[[fault]]
name  = "drop_ignored"
build = "make a1-source && python3 tests/faults/revision2_fault.py drop_ignored"
fails = "bench"

[[fault]]
name  = "drop_sends_record"
build = "make a1-source && python3 tests/faults/revision2_fault.py drop_sends_record"
fails = "bench"

[[fault]]
name  = "drop_counts_record"
build = "make a1-source && python3 tests/faults/revision2_fault.py drop_counts_record"
fails = "bench"

# A write to DIAMETER_PPID also clears the bit, as a metal patch once did
[[fault]]
name  = "drop_cleared_by_write"
build = "make a1-source && python3 tests/faults/revision2_fault.py drop_cleared_by_write"
fails = "bench"
