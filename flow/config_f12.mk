# ============================================================================
# config_f12.mk : layout flow settings of the 1.2 GHz grade sctp_demux_f12
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------- constraints
# The grade's constraints set the 833 ps and 1666 ps periods and read the
# common functional constraints.
export SDC_FILE            = $(REPO_DIR)/constraints/func_f12.sdc

# ---------------------------------------------------------------- spare cells
# Placed once the outline is fixed at the grade's RTL freeze
export SPARE_CLUSTERS      = 0
