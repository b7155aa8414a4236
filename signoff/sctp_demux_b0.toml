# ============================================================================
# sctp_demux_b0.toml : sign-off configuration of B0, 1.0 GHz bin
# ============================================================================

include = ["signoff/sctp_demux_b0.limits.toml", "signoff/sctp_demux_design.toml"]

design = "design_b0.json"

[vars]
func_sdc = "constraints/func.sdc"
kit = "build/b0/kit/lib"

# ---------------------------------------------------------------- views
# One synthesis, one layout and one GDS serve both bins.
[files]
synth = "build/b0/synth/sctp_demux.v"
def   = "build/b0/closing/sctp_demux.def"
gds   = "build/b0/closing/sctp_demux.gds"

# ---------------------------------------------------------------- updated kit
# Liberty without the banned cells and extraction rules with 12% more wire
# capacitance on M2 to M7, both built by make kit
[[corner]]
name = "SS"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib"]
rcx  = "build/b0/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib"]
rcx  = "build/b0/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = [
        "$kit/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
        "$kit/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib", "$kit/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib", "$kit/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib", "$kit/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib"]
rcx  = "build/b0/kit/rcx_patterns.rules"

# ---------------------------------------------------------------- goals
# Workload power at TT, the frozen level's goal
[[goal]]
figure = "power_mw"
max    = 93.6

# ---------------------------------------------------------------- faults
# Revision 2's and the 1.2 GHz grade's faults, planted in B0's copy
[[fault]]
name  = "drop_ignored"
build = "make b0-source && FAULT_SOURCE=build/b0/src python3 tests/faults/revision2_fault.py drop_ignored"
fails = "bench"

[[fault]]
name  = "drop_sends_record"
build = "make b0-source && FAULT_SOURCE=build/b0/src python3 tests/faults/revision2_fault.py drop_sends_record"
fails = "bench"

[[fault]]
name  = "drop_counts_record"
build = "make b0-source && FAULT_SOURCE=build/b0/src python3 tests/faults/revision2_fault.py drop_counts_record"
fails = "bench"

[[fault]]
name  = "drop_cleared_by_write"
build = "make b0-source && FAULT_SOURCE=build/b0/src python3 tests/faults/revision2_fault.py drop_cleared_by_write"
fails = "bench"

[[fault]]
name  = "reserve_without_kept"
build = "make b0-source && FAULT_SOURCE=build/b0/src python3 tests/faults/grade_fault.py reserve_without_kept"
fails = "bench"

[[fault]]
name  = "reserve_without_released"
build = "make b0-source && FAULT_SOURCE=build/b0/src python3 tests/faults/grade_fault.py reserve_without_released"
fails = "bench"

[[fault]]
name  = "egress_hold_lost"
build = "make b0-source && FAULT_SOURCE=build/b0/src python3 tests/faults/grade_fault.py egress_hold_lost"
fails = "bench"
