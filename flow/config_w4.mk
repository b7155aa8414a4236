# ============================================================================
# config_w4.mk : layout flow settings of the four-slot level
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------- floorplan
# One window macro, so eight macros and two pin channels
export SRAM_WINDOW_MACROS  = 1

# The outline is derived in the specification from 52% starting utilization
# of the first four-slot synthesis (7,274 um2 of cells, 8,778 um2 of macros),
# 2:1 with whole row pairs, and is fixed here.
export DIE_AREA            = 0 0 255.960 127.980
export CORE_AREA           = 2.160 2.160 253.800 125.820

# ---------------------------------------------------------------- spare cells
export SPARE_CLUSTERS      = 0
