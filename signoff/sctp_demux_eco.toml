# ============================================================================
# sctp_demux_eco.toml : sign-off configuration of the kit-update ECO
# ============================================================================

include = ["signoff/sctp_demux.limits.toml", "signoff/sctp_demux_design.toml"]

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
lib  = ["build/kit/lib/asap7sc7p5t_*_SS_*.lib"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/kit/lib/asap7sc7p5t_*_TT_*.lib"]
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/kit/lib/asap7sc7p5t_*_FF_*.lib"]
rcx  = "build/kit/rcx_patterns.rules"

# ---------------------------------------------------------------- frozen start
[frozen]
start  = "build/final/sctp_demux.def"
keep   = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the ECO resizes and buffers the frozen level; the SRAM placement and the grid are held by the floorplan check on both layouts"

# ---------------------------------------------------------------- change budget
# Added, removed, resized and moved standard cells, at most 4% of the frozen
# level's 64,196 (fill and tap cells left out)
[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 2567
