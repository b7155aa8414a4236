# ============================================================================
# sctp_demux_eco.toml : sign-off configuration of the kit-update ECO
# ============================================================================

include = ["signoff/sctp_demux.limits.toml", "signoff/sctp_demux_design.toml"]

design = "design.json"

[vars]
func_sdc = "constraints/func.sdc"
kit = "build/kit/lib"

# ---------------------------------------------------------------- views
[files]
synth = "build/synth/sctp_demux.v"
def   = "build/eco/sctp_demux.def"
gds   = "build/eco/sctp_demux.gds"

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
[frozen]
start  = "build/final/sctp_demux.def"
keep   = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the ECO resizes and buffers the frozen level; the SRAM placement and the grid are held by the floorplan check on both layouts"

# ---------------------------------------------------------------- goals
# Release 1.1 target: 10% below release 1.0's 104.1 mW on the workload at TT
[[goal]]
figure = "power_mw"
max    = 93.6

# Added, removed, resized and moved standard cells, at most 4% of the frozen
# level's 63,638 with the spare cells (fill and tap cells left out)
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 2545
