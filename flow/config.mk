# ============================================================================
# config.mk : layout flow settings of sctp_demux
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# ---------------------------------------------------------------- design
export DESIGN_NAME         = sctp_demux
export DESIGN_NICKNAME     = sctp_demux
export PLATFORM            = asap7

export SDC_FILE            = $(REPO_DIR)/constraints/func.sdc

# The functional constraints hold scan_en and scan_mode at 0 unless this is
# set. The flow leaves them free so that hold repair also sees shift paths.
export SCAN_PINS_FREE      = 1

# ---------------------------------------------------------------- libraries
# Setup is judged at SS. The first Vt named gives the tie and fill cells.
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT

# ---------------------------------------------------------------- corners
# Every stage times SS and FF in one session, so that repair after the tree
# sees hold at the fast corner. The SRAMs have one view, read at both.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                             $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                             $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ---------------------------------------------------------------- floorplan
# The outline is 2:1, long edge south, and fixed at RTL freeze. core_area.tcl
# sized it from the frozen netlist for this starting utilization of standard
# cells and macros, a margin of whole row pairs, and reports the start; with
# DIE_AREA and CORE_AREA set, as here, it keeps them.
export CORE_UTIL_START     = 0.52
export CORE_MARGIN_UM      = 2.16
export DIE_AREA            = 0 0 267.840 133.920
export CORE_AREA           = 2.160 2.160 265.680 131.760

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/core_area.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export SRAM_WINDOW_MACROS  = 2

# Rows are cut this far from every macro edge.
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 1.08 1.08

export TAPCELL_TCL         = $(FLOW_DIR)/taps.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------- scan
export POST_TAPCELL_TCL    = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

export SCAN_CHAINS         = 24
export SCAN_LOCKUP_CELL    = DLLx1_ASAP7_75t_R
# Asynchronous inputs whose first register must not end a chain
export SCAN_ASYNC_PORTS    = rst_n axil_rst_n

# Chains visit one clock gate's flip-flops at a time. A chain that hops
# between gates' branches needs hold buffers on most hops (4,379 of the
# 4,394 buffered hops of the grade's first layout).
export SCAN_ORDER_BY_GATE  = 1

# ---------------------------------------------------------------- spare cells
# Clusters are placed after global placement, ahead of the scan chains. A
# pitch of 18.8 x 21.6 um gives 14 x 6 grid points over the core, and 48 of
# them lie outside the macros, their halos and the channels: 28 in the band
# under the macros, 16 beside the keys and state column and 4 beside the
# port map. The script stops if the grid gives another count.
export SPARE_CLUSTERS      = 48
export SPARE_PITCH_X       = 18.8
export SPARE_PITCH_Y       = 21.6
# The flow drops the floorplan's settings before placement.
export SPARE_MACRO_HALO    = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# ---------------------------------------------------------------- placement
export PLACE_DENSITY       = 0.60

# Ceiling on utilization of the core and on cell density in the band under
# the macros after placement. The tree and repair add 7 to 10 points, which
# must still leave the band under the 68 % at which such blocks route.
export PLACE_UTIL_MAX      = 0.60
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ---------------------------------------------------------------- clock tree
# The SRAM clock gates leave the clock net while the tree is built and join
# the register tree after it. Repair runs in the second hook, once the port
# budgets have been read again against the tree. The flow has dropped
# SDC_FILE by then, so the hook gets the path under its own name.
export PRE_CTS_TCL         = $(FLOW_DIR)/tree_prepare.tcl
export SRAM_CLOCK_GATE     = ICGx8DC_ASAP7_75t_R
export POST_CTS_TCL        = $(FLOW_DIR)/tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE       = $(SDC_FILE)

# The SRAM clocks are balanced on global routes, and the flow has dropped
# the routing settings by then too.
export TREE_ROUTE_TCL      = $(FASTROUTE_TCL)
export TREE_ROUTE_LAYERS   = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER)

# ---------------------------------------------------------------- timing repair
# In ps, on top of the constraints' uncertainty
export SETUP_SLACK_MARGIN  = 10
export HOLD_SLACK_MARGIN   = 10

# Hold is repaired with the RVT delay cells, which the platform bars, in the
# tree stage and on the global routes. Padding with BUFx2 alone took over
# 11,000 hold buffers on the frozen level and 7,300 to 8,000 on B0's first
# layouts, most of them in chains ahead of the ports' input buffers and the
# SRAM inputs.
export HOLD_CELLS          = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hold_cells.tcl

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export PIN_LAYERS          = M5 M7

export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_route.tcl

# ---------------------------------------------------------------- finishing
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_final.tcl
