# ============================================================================
# sctp_demux_f12.toml : sign-off configuration of the 1.2 GHz grade
# ============================================================================

include = ["signoff/sctp_demux_f12.limits.toml", "signoff/sctp_demux_design.toml"]

design = "design_f12.json"

[vars]
func_sdc = "constraints/func_f12.sdc"
kit = "build/f12/kit/lib"

# ---------------------------------------------------------------- views
[files]
synth = "build/f12/synth/sctp_demux.v"
def   = "build/f12/closing/sctp_demux.def"
gds   = "build/f12/closing/sctp_demux.gds"

# ---------------------------------------------------------------- updated kit
# Liberty without the banned cells and extraction rules with 12% more wire
# capacitance on M2 to M7, both built by make kit
[[corner]]
name = "SS"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib"]
rcx  = "build/f12/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib"]
rcx  = "build/f12/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib"]
rcx  = "build/f12/kit/rcx_patterns.rules"

# ---------------------------------------------------------------- goals
# Workload power at TT, the frozen level's scaled to 1.2 GHz with an allowance
# for the repair at the shorter period
[[goal]]
figure = "power_mw"
max    = 112.0

# ---------------------------------------------------------------- faults
# The grade's two RTL changes, each broken where the bench must see it
[[fault]]
name  = "reserve_without_kept"
build = "make f12-source && python3 tests/faults/grade_fault.py reserve_without_kept"
fails = "bench"

[[fault]]
name  = "reserve_without_released"
build = "make f12-source && python3 tests/faults/grade_fault.py reserve_without_released"
fails = "bench"

[[fault]]
name  = "egress_hold_lost"
build = "make f12-source && python3 tests/faults/grade_fault.py egress_hold_lost"
fails = "bench"
