# ============================================================================
# eco.tcl : kit-update ECO on the frozen routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow stage_summary.tcl]

foreach name {ECO_START ECO_RESULT ECO_SDC ECO_RULES ECO_SPEF ECO_SUMMARY ECO_CHANGES ECO_SETUP_MARGIN ECO_HOLD_MARGIN SRAM_EARLY_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}

# ---------------------------------------------------------------- frozen database
# The libraries are the updated kit's, so a banned master has no timing view.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_START)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set summary [open $::env(ECO_SUMMARY) w]

proc physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]}]
}

# Every standard cell of the frozen database, by name
set frozen_cells [dict create]
set frozen_fillers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    dict set frozen_fillers "[$master getName] [$inst getLocation]" 1
    continue
  }
  if {[physical_only $master]} continue
  dict set frozen_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
summary_emit $summary [format "%-40s %8d" "frozen standard cells" [dict size $frozen_cells]]
summary_emit $summary [format "%-40s %8d" "frozen filler cells" [dict size $frozen_fillers]]

# ---------------------------------------------------------------- banned cells
# LVT and SLVT XOR2 and XNOR2, and every SLVT storage cell, become their RVT
# twin of the same function and size.
set banned_pattern {^((XOR2|XNOR2)[^_]*_ASAP7_75t_(L|SL)|(DFF|SDF|DHL|DLL|ICG)[^_]*_ASAP7_75t_SL)$}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp $banned_pattern $name]} continue
  regsub {_ASAP7_75t_S?L$} $name {_ASAP7_75t_R} twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "eco: no RVT twin $twin_name for [$inst getName] ($name)"
  }
  $inst swapMaster $twin
  incr swapped
}
summary_emit $summary [format "%-40s %8d" "banned instances swapped to RVT" $swapped]

# Only now can every cell be linked to a timing view.
set unlinked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master] && ![$master isBlock]} continue
  if {![llength [get_lib_cells -quiet */[$master getName]]]} {
    puts "eco: [$inst getName] ([$master getName]) has no cell in the updated libraries"
    incr unlinked
  }
}
if {$unlinked} {
  error "eco: $unlinked instances have no timing view in the updated kit"
}

# ---------------------------------------------------------------- constraints
# Both modes at once: the scan pins stay free, so shift paths are timed at
# the core clock, which is stricter than the tester's.
set ::env(SCAN_PINS_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# ---------------------------------------------------------------- extraction
# The updated rules carry the 12% on M2 to M7. One set serves every corner.
proc extract_all {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

extract_all $::env(ECO_SPEF).before
summary_timing $summary "frozen layout at the new capacitance, scan_en free"
summary_tree $summary "frozen layout at the new capacitance"
summary_electrical $summary

# ---------------------------------------------------------------- SRAM clocks
# The port map macro's clock pin arrived 45 ps ahead of the register mean at
# SS in the frozen layout. A delay buffer ahead of its own clock buffer
# brings it back. Each SRAM more than SRAM_EARLY_PS early at SS gets one,
# of the size whose delay comes nearest to the gap.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set register_pins [register_clock_pins clk]
set slow_mean [mean_of [clock_latencies clk slow $register_pins]]
set fast_mean [mean_of [clock_latencies clk fast $register_pins]]
set delay_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set index 0
foreach pin [register_clock_pins clk macros] {
  set slow_gap [expr {[clock_latencies clk slow [list $pin]] - $slow_mean}]
  if {$slow_gap > -$::env(SRAM_EARLY_PS)} continue
  # The macro's clock gate is passed, and the delay goes ahead of the
  # gate's own clock buffer.
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "" && [regexp {^ICG} [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm CLK] getNet]]
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "eco: [get_full_name $pin] is not driven by a clock buffer of its own"
  }
  set input [$driver findITerm A]
  set upstream [$input getNet]
  set net [odb::dbNet_create $block "eco_sram_clock_delay_$index"]
  $net setSigType CLOCK
  $input connect $net
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] "eco_sram_clock_delay_buffer_$index"]
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $net
  lassign [$driver getLocation] driver_x driver_y
  $delay setLocation [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  set best {}
  foreach master_name $delay_masters {
    $delay swapMaster [[ord::get_db] findMaster $master_name]
    set slow_now [expr {[clock_latencies clk slow [list $pin]] - $slow_mean}]
    set fast_now [expr {[clock_latencies clk fast [list $pin]] - $fast_mean}]
    set cost [expr {max(abs($slow_now), abs($fast_now))}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $master_name $slow_now $fast_now]
    }
  }
  $delay swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  summary_emit $summary [format "SRAM clock %s: %+.1f ps at SS before, %s ahead of %s, %+.1f ps at SS and %+.1f ps at FF estimated" \
                           [get_full_name $pin] $slow_gap [lindex $best 1] [$driver getName] [lindex $best 2] [lindex $best 3]]
  incr index
}

# ---------------------------------------------------------------- insertion aim
# A layout that drops into another's place keeps that block's insertion
# delay. ECO_INSERTION_AIM lists each clock with its aim at SS and FF in
# ps. A clock that arrives late has the RVT buffers of its trunk turned to
# LVT, a level at a time from the port down, while that brings both corners
# nearer their aims. The twins share footprint and pins, so their wires stay.
# A clock that arrives early gets up to four delay buffers at its port,
# of the sizes whose delay, measured on estimated wires and added to the
# extracted mean, comes nearest to both aims. With ECO_INSERTION_GAP_PS, a
# clock after the first is kept within that gap of the first clock's
# insertion at both corners before it comes near its aims, since a root
# turned to LVT lands the first clock lower at SS than at FF and a delay
# buffer of the same Vt can't follow that.
set vt_swapped [dict create]
proc trunk_levels {root} {
  set levels {}
  set level [list $root]
  while {[llength $level]} {
    lappend levels $level
    set next {}
    foreach inst $level {
      foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]]} {
          lappend next $load
        }
      }
    }
    set level $next
  }
  return $levels
}

proc aim_cost {slow fast} {
  upvar slow_aim slow_aim fast_aim fast_aim first_landed first_landed
  set cost [expr {max(abs($slow - $slow_aim), abs($fast - $fast_aim))}]
  if {[llength $first_landed] && [info exists ::env(ECO_INSERTION_GAP_PS)]} {
    lassign $first_landed first_slow first_fast
    if {max(abs($slow - $first_slow), abs($fast - $first_fast)) > $::env(ECO_INSERTION_GAP_PS)} {
      set cost [expr {$cost + 1000.0}]
    }
  }
  return $cost
}

if {[info exists ::env(ECO_INSERTION_AIM)] && $::env(ECO_INSERTION_AIM) ne ""} {
  set aim_masters {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
                   BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set first_landed {}
  foreach {clock_name slow_aim fast_aim} $::env(ECO_INSERTION_AIM) {
    foreach scene [sta::scenes] {
      read_spef -corner [$scene name] $::env(ECO_SPEF).before
    }
    set pins [register_clock_pins $clock_name]
    set slow_extracted [mean_of [clock_latencies $clock_name slow $pins]]
    set fast_extracted [mean_of [clock_latencies $clock_name fast $pins]]
    set cost [aim_cost $slow_extracted $fast_extracted]
    set port_net [[$block findBTerm $clock_name] getNet]
    set root [lindex [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : ""} }] 0]

    set turned 0
    if {$slow_extracted > $slow_aim || $fast_extracted > $fast_aim} {
      foreach level [trunk_levels $root] {
        set rvt {}
        foreach inst $level {
          set twin [regsub {_R$} [[$inst getMaster] getName] {_L}]
          if {[regexp {_ASAP7_75t_R$} [[$inst getMaster] getName]] && [[ord::get_db] findMaster $twin] ne "NULL"} {
            lappend rvt $inst
          }
        }
        if {![llength $rvt]} break
        foreach inst $rvt {
          $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] {_L}]]
        }
        set slow_now [mean_of [clock_latencies $clock_name slow $pins]]
        set fast_now [mean_of [clock_latencies $clock_name fast $pins]]
        set cost_now [aim_cost $slow_now $fast_now]
        if {$cost_now >= $cost} {
          foreach inst $rvt {
            $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] {_R}]]
          }
          break
        }
        foreach inst $rvt {
          dict set vt_swapped [$inst getName] 1
        }
        incr turned [llength $rvt]
        set cost $cost_now
        set slow_extracted $slow_now
        set fast_extracted $fast_now
      }
      summary_emit $summary [format "%s trunk buffers turned to LVT: %d, %.1f ps at SS and %.1f ps at FF extracted" \
                               $clock_name $turned $slow_extracted $fast_extracted]
    }

    estimate_parasitics -placement
    set slow_start [mean_of [clock_latencies $clock_name slow $pins]]
    set fast_start [mean_of [clock_latencies $clock_name fast $pins]]
    set best [list $cost {} $slow_extracted $fast_extracted]
    lassign [$root getLocation] root_x root_y
    set chain {}
    while {[llength $chain] < 4 && ([lindex $best 2] < $slow_aim || [lindex $best 0] >= 1000.0)} {
      set stage [llength $chain]
      set net [odb::dbNet_create $block "${clock_name}_aim_$stage"]
      $net setSigType CLOCK
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $aim_masters 0]] "${clock_name}_aim_buffer_$stage"]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $root_x $root_y
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
      set stage_best {}
      foreach master_name $aim_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        estimate_parasitics -placement
        set slow_now [expr {$slow_extracted + [mean_of [clock_latencies $clock_name slow $pins]] - $slow_start}]
        set fast_now [expr {$fast_extracted + [mean_of [clock_latencies $clock_name fast $pins]] - $fast_start}]
        set cost [aim_cost $slow_now $fast_now]
        if {![llength $stage_best] || $cost < [lindex $stage_best 0]} {
          set stage_best [list $cost $master_name $slow_now $fast_now]
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $stage_best 1]]
      if {[lindex $stage_best 0] >= [lindex $best 0]} {
        # No size of this stage comes nearer, so it goes again.
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $buffer} {
            $iterm connect $port_net
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set chain [lrange $chain 0 end-1]
        break
      }
      set best [list [lindex $stage_best 0] [concat [lindex $best 1] [lindex $stage_best 1]] \
                  [lindex $stage_best 2] [lindex $stage_best 3]]
    }
    summary_emit $summary [format "%s insertion %.1f ps at SS and %.1f ps at FF, aim %.1f and %.1f ps: %d delay buffers (%s), %.1f and %.1f ps estimated" \
                             $clock_name $slow_extracted $fast_extracted $slow_aim $fast_aim [llength $chain] \
                             [join [lindex $best 1] " "] [lindex $best 2] [lindex $best 3]]
    if {![llength $first_landed]} {
      set first_landed [list [lindex $best 2] [lindex $best 3]]
    }
  }
}

# Back to the extracted wires; the new clock nets alone are estimated.
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(ECO_SPEF).before
}

# ---------------------------------------------------------------- repair
# Only what the updated kit makes fail is repaired. Slew and capacitance
# repair acts on violations alone. Setup and hold repair run only when a path
# misses at SS or FF, with no margin, because the router's hold repair also
# pads every endpoint that meets hold by a few picoseconds (955 endpoints and
# most of the 867 changed cells of the first ECO, with no path failing).
proc worst_slack_of {side} {
  set worst ""
  foreach scene [sta::scenes] {
    set path [lindex [find_timing_paths -path_delay $side -scenes [$scene name] -sort_by_slack] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no $side paths timed"
  }
  return $worst
}

# The first pass times the new clock nets on estimated wires. Where a path
# still fails, or a slew or capacitance is over its limit, on the wires that
# detailed routing then gives, up to two more passes repair it on those.
for {set pass 1} {1} {incr pass} {
  if {$pass > 1} {
    summary_emit $summary "repair pass $pass, on the extracted wires"
  }
  # Fillers make room for the new and larger cells and come back after.
  # Cells that repair leaves alone are locked through legalization, so only
  # new and resized cells move.
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # The first pass changes cells against the frozen layout; a later pass
  # changes them against the cells as the pass before left them, so that
  # only what it adds or resizes moves and is routed again.
  if {$pass == 1} {
    set reference $frozen_cells
  } else {
    set reference [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[physical_only $master]} continue
      dict set reference [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
  }

  # The clock aim's delay buffers stand on the tree's root until legalization,
  # and a repair that places its own cells may shift the root to make room.
  # No repair changes a cell that drives a clock net, so these cells are
  # locked from here: in the first pass those of the frozen layout, so that
  # the aim's buffers are legalized, and in a later pass all of them.
  set held {}
  set locked_early [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $reference $name] || [$inst getPlacementStatus] ni {PLACED FIRM}} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set locked_early $name 1
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
        break
      }
    }
  }
  summary_emit $summary [format "%-40s %8d" "tree cells locked through repair" [dict size $locked_early]]

  repair_design -verbose
  set setup_worst [worst_slack_of max]
  set hold_worst [worst_slack_of min]
  summary_emit $summary [format "%-40s %8.1f ps" "worst setup slack before repair" $setup_worst]
  summary_emit $summary [format "%-40s %8.1f ps" "worst hold slack before repair" $hold_worst]
  if {$setup_worst < 0.0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  } else {
    summary_emit $summary "setup repair skipped: every path meets setup"
  }
  if {$hold_worst < 0.0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
      -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
    # A hold buffer loads the net that it is put on, so the slews and
    # capacitances that this pushes over their limits are repaired after it.
    repair_design -verbose
  } else {
    summary_emit $summary "hold repair skipped: every path meets hold"
  }

  set changed_insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    set name [$inst getName]
    set unchanged [expr {[dict exists $reference $name] && [lindex [dict get $reference $name] 0] eq [$master getName]}]
    if {[dict exists $locked_early $name]} {
      # A tree cell stays where it is; one that a repair resized has its
      # nets routed again.
      if {!$unchanged && !($pass == 1 && [dict exists $vt_swapped $name])} {
        lappend changed_insts $inst
      }
      continue
    }
    if {$pass == 1 && [dict exists $vt_swapped $name]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } elseif {!$unchanged} {
      lappend changed_insts $inst
    } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set shifted 0
  foreach {inst status} $held {
    $inst setPlacementStatus $status
    if {[lindex [dict get $reference [$inst getName]] 1] ne [$inst getLocation]} {
      puts "eco: legalization moved [$inst getName], which was held"
      incr shifted
    }
  }
  if {$shifted} {
    error "eco: $shifted held cells moved in legalization"
  }
  check_placement -verbose

  # Routes of every net whose pins changed or moved go, and are routed again.
  set touched [dict create]
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  summary_emit $summary [format "%-40s %8d" "nets rerouted" [dict size $touched]]
  global_route -end_incremental

  # ---------------------------------------------------------------- detailed route
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_all $::env(ECO_SPEF).after
  with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
  if {[worst_slack_of max] >= 0.0 && [worst_slack_of min] >= 0.0 && [string trim $electrical] eq ""} break
  if {$pass >= 3} break
  summary_timing $summary "after repair pass $pass, extracted, scan_en free"
  summary_electrical $summary
}
summary_emit $summary [format "%-40s %8d" "repair passes" $pass]

# ---------------------------------------------------------------- changes
set added 0
set resized 0
set moved 0
set present [dict create]
set refilled 0
set changes [open $::env(ECO_CHANGES) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    if {[dict exists $frozen_fillers "[$master getName] [$inst getLocation]"]} {
      incr refilled
    }
    continue
  }
  if {[physical_only $master]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $frozen_cells $name]} {
    incr added
    puts $changes "added    $name [$master getName]"
    continue
  }
  lassign [dict get $frozen_cells $name] old_master old_location old_orient
  if {$old_master ne [$master getName]} {
    incr resized
    puts $changes "resized  $name $old_master -> [$master getName]"
  } elseif {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    incr moved
    puts $changes "moved    $name $old_location -> [$inst getLocation]"
  }
}
set removed 0
dict for {name entry} $frozen_cells {
  if {![dict exists $present $name]} {
    incr removed
    puts $changes "removed  $name [lindex $entry 0]"
  }
}
close $changes
set total [expr {$added + $removed + $resized + $moved}]
set frozen_count [dict size $frozen_cells]
summary_emit $summary [format "%-40s %8d" "cells added" $added]
summary_emit $summary [format "%-40s %8d" "cells removed" $removed]
summary_emit $summary [format "%-40s %8d" "cells resized" $resized]
summary_emit $summary [format "%-40s %8d" "cells moved" $moved]
summary_emit $summary [format "%-40s %8d  %.2f %% of %d, limit 4 %%" "cells changed" $total \
                         [expr {100.0 * $total / $frozen_count}] $frozen_count]
summary_emit $summary [format "%-40s %8d" "filler cells removed to make room" \
                         [expr {[dict size $frozen_fillers] - $refilled}]]

# ---------------------------------------------------------------- result
summary_timing $summary "after the ECO, extracted, scan_en free"
foreach side {max min} {
  if {[worst_slack_of $side] < 0.0} {
    error "eco: a $side path fails after the ECO"
  }
}
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
if {[string trim $electrical] ne ""} {
  summary_electrical $summary
  error "eco: a slew or capacitance is over its limit after the ECO"
}
summary_tree $summary "after the ECO"
summary_area $summary
summary_electrical $summary
close $summary

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
