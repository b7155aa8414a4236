# ============================================================================
# sctp_demux_w4.toml : sign-off configuration of the four-slot level
# ============================================================================

include = ["signoff/sctp_demux_w4.limits.toml", "signoff/sctp_demux_design.toml"]

design = "design_w4.json"

[vars]
func_sdc = "constraints/func.sdc"
kit = "build/w4/kit/lib"

# ---------------------------------------------------------------- views
[files]
synth = "build/w4/synth/sctp_demux.v"
def   = "build/w4/final/sctp_demux.def"
gds   = "build/w4/final/sctp_demux.gds"

# ---------------------------------------------------------------- updated kit
# Liberty without the banned cells and extraction rules with 12% more wire
# capacitance on M2 to M7, both built by make kit
[[corner]]
name = "SS"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib"]
rcx  = "build/w4/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib"]
rcx  = "build/w4/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib"]
rcx  = "build/w4/kit/rcx_patterns.rules"

# ---------------------------------------------------------------- goals
# Workload power at TT, below release 1.1's ECO level less one window macro
[[goal]]
figure = "power_mw"
max    = 78.0
