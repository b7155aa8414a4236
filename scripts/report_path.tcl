# ============================================================================
# report_path.tcl : worst path between two groups of registers
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATH_STAGE).odb $::env(PATH_STAGE).sdc
estimate_parasitics -placement

# Functional mode, as sign-off times it
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set from [get_pins -hierarchical $::env(PATH_FROM)]
set to   [get_pins -hierarchical $::env(PATH_TO)]
report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 1 > $::env(PATH_REPORT)
