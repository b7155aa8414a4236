# ============================================================================
# config_b0.mk : layout flow settings of the B0 stepping
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------- constraints
# One layout serves both bins, so it is built to the 1.2 GHz bin's periods,
# which bound the 1.0 GHz bin's. Flow-only hold margins at the ports keep the
# margins that the chip was closed to with the frozen level.
export SDC_FILE            = $(REPO_DIR)/constraints/func_b0.sdc

# ---------------------------------------------------------------- floorplan
# The frozen level's outline, so that B0 drops into its place in the chip.
# Pins and supply straps are placed from the outline by the same scripts.
export DIE_AREA            = 0 0 267.840 133.920
export CORE_AREA           = 2.160 2.160 265.680 131.760

# Synthesis built the core reset's scan bypass with a redundant third term
# that reads the raw reset in operation, which the reset crossing refuses in
# both bins. The hook rebuilds it from its two selected terms.
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/reset_bypass.tcl

# ---------------------------------------------------------------- clock tree
# The tree is built from RVT buffers, as the frozen level's was, so that its
# insertion delay scales over the corners as that level's does. The tree
# builder's own choice came 18 ps later at SS, and an LVT tree would need
# more padding at SS than FF allows. The root and trunk take the strongest
# RVT buffers, which puts the routed tree 6 to 10 ps ahead of the frozen
# level's at SS, and the closing ECO adds delay at each clock port up to
# that level's insertion delay, read from its views at SS and FF. Where
# routing leaves the tree late, the ECO turns its root and trunk levels to
# LVT, which gains about twice as much at SS as at FF. The bus
# tree's delay chain aims 12 ps ahead of the core tree, so that routing
# leaves it early for the same padding.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets \
                             -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
                                        BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} \
                             -root_buf BUFx24_ASAP7_75t_R \
                             -tree_buf {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
export TREE_AXIL_OFFSET_PS = -12
export ECO_INSERTION_AIM   = clk 323.0 173.0 axil_clk 343.6 186.9
# The clock check allows 30 ps between the trees' insertion delays at each
# corner. The ECO keeps the bus tree within 25 ps of the core tree, since its
# delay buffers are timed on estimated wires.
export ECO_INSERTION_GAP_PS = 25

# ---------------------------------------------------------------- timing repair
# Internal paths are repaired for hold against 5 ps of the flow's own margin,
# half that of the other levels. The ports keep theirs through the
# constraints.
export HOLD_SLACK_MARGIN   = 5
# Beyond that margin the router's hold repair also pads ends that already
# meet it, for coupling and variation (tools/README.rst). The 5 ps margin and
# the constraints' 8 ps of hold uncertainty already stand for both, so B0's
# repairs pad only the ends that miss the margin; a miss after detailed
# routing is left to the closing ECO.
export HOLD_MISSED_ONLY    = 1
