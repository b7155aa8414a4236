# ============================================================================
# synth.tcl : gatesyn synthesis of sctp_demux
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]

set_thread_count 8

# ---------------------------------------------------------------- libraries
# SS corner, RVT alone, which also sets the time unit (ps). RVT meets the
# clock, and with LVT read beside it synthesis only traded slack for area (6%
# LVT cells for 0.5% less). Faster Vt is left to timing repair in layout,
# where SLVT stays within its 25% share. The SRAM macros come last.
# A level on the updated kit names its Liberty folder in SYNTH_LIB_DIR. The
# updated files are not compressed.
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_dir $platform/lib/NLDM
set lib_dir  $sram_dir
if {[info exists ::env(SYNTH_LIB_DIR)] && $::env(SYNTH_LIB_DIR) ne ""} {
  set lib_dir $::env(SYNTH_LIB_DIR)
}
set vts {RVT}

proc liberty_file {dir name} {
  if {[file exists $dir/$name.gz]} {
    return $dir/$name.gz
  }
  return $dir/$name
}

foreach vt $vts {
  read_liberty [liberty_file $lib_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib]
  read_liberty [liberty_file $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib]
  read_liberty [liberty_file $lib_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib]
  read_liberty [liberty_file $lib_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib]
  read_liberty [liberty_file $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $sram_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

# ---------------------------------------------------------------- cells barred
# The platform bars its weakest sizes in layout, so synthesis keeps to the same set.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Only DFFHQN has a scan twin (SDFH) for the layout flow to swap in. DFFHQx4,
# the falling-edge and the set-reset flip-flops have none.
set_dont_use {DFFHQx4_* DFFL* DFFASRHQN* SDF*}

# The kit update bans LVT and SLVT XOR2 and XNOR2 (there is no XOR3) and every
# SLVT flip-flop. Keeping them out now leaves the ECO nothing to swap.
set_dont_use -quiet {XOR2*_ASAP7_75t_L XNOR2*_ASAP7_75t_L XOR2*_ASAP7_75t_SL XNOR2*_ASAP7_75t_SL}
set_dont_use -quiet {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}

# ---------------------------------------------------------------- design
set rtl_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend rtl_options -define $define
  }
}
read_rtl -top sctp_demux {*}$rtl_options {*}$rtl_files

# A level may have its units built apart, each within its own borders, and
# the netlist is then written flat with the same names.
set kept_units {}
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
  set kept_units $::env(SYNTH_KEEP_UNITS)
}
if {[llength $kept_units]} {
  set_keep_hierarchy $kept_units
}

# Registers pair by name with the RTL for the sign-off checks, even where they
# are constant or equal from reset on, and never hold their complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# An instantiated clock gate whose enable is tied would otherwise be removed.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The level's functional constraints: constraints/func.sdc, or the 1.2 GHz
# grade's, which set its periods and read that file
set sdc_file constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival. Ideal clocks keep
# the estimated tree depth off both ends of a port path.
set_clock_latency 0 [get_clocks {clk axil_clk}]

# ---------------------------------------------------------------- build
# Paths between registers are built 5% longer than the constraints ask, as
# margin for layout and for the 12% more wire capacitance of the kit update.
set_layout_estimate -figures {derate 0.05}
set effort high
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out_dir/stages

# ---------------------------------------------------------------- results
report_results                      > $out_dir/results.txt
report_estimate -path_count 4       > $out_dir/estimate.txt
report_checks -path_count 10        > $out_dir/paths.txt
report_cell_usage                   > $out_dir/cells.txt
report_check_types -violators       > $out_dir/electrical.txt
write_register_record               $out_dir/registers.tsv
if {[llength $kept_units]} {
  write_netlist                     $out_dir/units.v
  write_netlist -flat -paths        $out_dir/sctp_demux.v
} else {
  write_netlist                     $out_dir/sctp_demux.v
}
