# ============================================================================
# config_f12.mk : layout flow settings of the 1.2 GHz grade sctp_demux_f12
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------- constraints
# The grade's constraints set the 833 ps and 1666 ps periods and read the
# common functional constraints.
export SDC_FILE            = $(REPO_DIR)/constraints/func_f12.sdc

# ---------------------------------------------------------------- floorplan
# The outline is derived in the specification from 52% starting utilization
# of the grade's synthesis at its RTL freeze (7,678 um2 of cells, 10,183 um2
# of macros), 2:1 with whole row pairs, and is fixed here.
export DIE_AREA            = 0 0 268.920 134.460
export CORE_AREA           = 2.160 2.160 266.760 132.300

# ---------------------------------------------------------------- spare cells
# The frozen level's grid pitch gives 48 clusters on this outline too.
export SPARE_CLUSTERS      = 48
export SPARE_PITCH_X       = 18.8
export SPARE_PITCH_Y       = 21.6

# ---------------------------------------------------------------- timing repair
# Internal paths are repaired for hold against 5 ps of the flow's own margin,
# half that of the frozen level, since the closing ECO repairs hold again on
# the extracted layout.
export HOLD_SLACK_MARGIN   = 5
