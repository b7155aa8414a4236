# ============================================================================
# sctp_demux.toml : sign-off configuration of the sctp_demux level
# ============================================================================

include = ["signoff/sctp_demux.limits.toml", "signoff/sctp_demux_design.toml"]

design = "design.json"

[vars]
func_sdc = "constraints/func.sdc"

# ---------------------------------------------------------------- views
[files]
synth = "build/synth/sctp_demux.v"
def   = "build/final/sctp_demux.def"
gds   = "build/final/sctp_demux.gds"

# ---------------------------------------------------------------- goals
# Release 1.1 target: 10% below release 1.0's 104.1 mW on the workload at TT
[[goal]]
figure = "power_mw"
max    = 93.6
