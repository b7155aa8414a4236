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

# ---------------------------------------------------------------- scan
# Chains visit one clock gate's flip-flops at a time, as in the 1.2 GHz grade.
export SCAN_ORDER_BY_GATE  = 1

# ---------------------------------------------------------------- clock tree
# The tree is built from RVT buffers, as the frozen level's was, so that its
# insertion delay scales over the corners as that level's does. The tree
# builder's own choice came 18 ps later at SS, and an SLVT tree would come
# about 90 ps earlier. The bus tree's delay chain aims 4 ps after the core
# tree at SS before routing, which the frozen level's routed trees show as
# about 20 ps after it.
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
                             BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export TREE_AXIL_OFFSET_PS = 4

# ---------------------------------------------------------------- timing repair
# Internal paths are repaired for hold against 5 ps of the flow's own margin,
# half that of the other levels. The ports keep theirs through the
# constraints.
export HOLD_SLACK_MARGIN   = 5
