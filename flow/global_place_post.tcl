# ============================================================================
# global_place_post.tcl : spare cells, then the scan chains
# ============================================================================

# The spare flip-flops join the chains, so they must stand first.
set flow_dir [file dirname [info script]]
source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_stitch.tcl]
