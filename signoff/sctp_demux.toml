# ============================================================================
# sctp_demux.toml : sign-off configuration of the sctp_demux level
# ============================================================================

include = ["signoff/sctp_demux.limits.toml", "signoff/sctp_demux_design.toml"]

# ---------------------------------------------------------------- views
[files]
synth = "build/synth/sctp_demux.v"
def   = "build/final/sctp_demux.def"
gds   = "build/final/sctp_demux.gds"
