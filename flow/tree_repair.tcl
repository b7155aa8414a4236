# ============================================================================
# tree_repair.tcl : SRAM clocks, tree balance, budgets and repair
# ============================================================================

set block [ord::get_db_block]
source [file join [file dirname [info script]] stage_summary.tcl]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer of the given master at a point, legalized later
proc new_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The SRAM's buffer on a tap of the tree, straight or behind the delay buffer
proc place_sram_buffer {buffer delay input delay_net neighbour delayed} {
  lassign [centre_of $neighbour] x y
  if {$delayed} {
    [$delay findITerm A] connect $input
    [$buffer findITerm A] connect $delay_net
    $delay setLocation $x $y
  } else {
    [$delay findITerm A] disconnect
    [$buffer findITerm A] connect $input
  }
  $buffer setLocation $x $y
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Edits after the first global route keep the routes up to date, and the
# timing that follows reads them.
proc routed_edit {script} {
  global_route -start_incremental
  uplevel 1 $script
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------- leaf buffers
# Buffers of the tree behind a clock port that drive register clock pins,
# reached with no clock gate or inverter on the way.
proc leaf_buffers {block port} {
  set leaves {}
  set level [list [[$block findBTerm $port] getNet]]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [[$inst getFirstOutput] getNet]
        lappend next $output
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [regexp {^(SDF|DFF|DHL|DLL)} [[[$load getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
    set level $next
  }
  return $leaves
}

# ---------------------------------------------------------------- global route
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} layer $::env(TREE_ROUTE_LAYERS) {
  set ::env($name) $layer
}
source $::env(TREE_ROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing

# ---------------------------------------------------------------- spare flip-flops
# Each spare flip-flop joins the nearest leaf of the clk tree that clocks
# registers with no gate on the way.
if {[llength $::spare_flops]} {
  set leaves [leaf_buffers $block clk]
  set farthest 0
  routed_edit {
    foreach name $::spare_flops {
      set inst [$block findInst $name]
      lassign [centre_of $inst] x y
      set best {}
      foreach leaf $leaves {
        lassign [centre_of $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
      lassign $best distance leaf
      [$inst findITerm CLK] connect [[$leaf getFirstOutput] getNet]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts [format "tree_repair: %d spare flip-flops on their nearest register leaves, at most %.1f um away" \
          [llength $::spare_flops] [ord::dbu_to_microns $farthest]]
}

# ---------------------------------------------------------------- SRAM clocks
# The SRAM clock gates sit beside the macro row, up to 90 um from any leaf.
# Hung on a leaf net, that wire slowed the leaf's registers by up to 150 ps,
# so each SRAM's gate gets a buffer of its own. The buffer stands beside a
# buffer of the tree near the SRAM and shares its input net, taken at a
# leaf or up to four stages further up to make up for the wire. The wire's
# delay is the same at both corners while the buffers' is not, so the place
# that is kept brings the SRAM nearest the registers' mean latency at SS and
# FF together. It is judged on global routes, because the placement
# estimate made these wires 30 to 50 ps slower than routed ones.
# A copy of the tree's own buffer left 346 ps of slew on the longest of
# these wires, over the library's 320 ps.
# The taps of the tree lie a stage apart, about 40 ps at SS, so each place
# is also tried with a small delay buffer ahead of the SRAM's own. Without
# it the port map macro was left 45 ps ahead of the registers at SS.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set leaves [leaf_buffers $block clk]
set clk_pins [register_clock_pins clk]
set clk_means [lmap corner {slow fast} { mean_of [clock_latencies clk $corner $clk_pins] }]
set index 0
foreach {inst_name gate_name net_name} $::sram_clocks {
  if {$net_name ne "clk"} {
    error "tree_repair: the clock gate of $inst_name was clocked from $net_name, not from clk"
  }
  set pin [[$block findInst $gate_name] findITerm CLK]
  set sram_pin [[$block findInst $inst_name] findITerm clk]
  lassign [centre_of [$block findInst $gate_name]] pin_x pin_y
  set by_distance {}
  foreach leaf $leaves {
    lassign [centre_of $leaf] x y
    lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  set candidates {}
  foreach entry [lrange [lsort -integer -index 0 $by_distance] 0 3] {
    set input [[[lindex $entry 1] findITerm A] getNet]
    for {set stage 0} {$stage < 5} {incr stage} {
      set driver [driver_of $input]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      lappend candidates [list $input [$driver getInst] $stage]
      set input [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {![llength $candidates]} {
    error "tree_repair: no leaf buffer of the clk tree found for $inst_name"
  }

  routed_edit {
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    $pin connect $net
    set buffer [new_buffer $block $sram_buffer "sram_clock_buffer_$index" \
                  [lindex $candidates 0 0] $net {*}[centre_of [lindex $candidates 0 1]]]
    set delay_net [odb::dbNet_create $block "sram_clock_delay_$index"]
    $delay_net setSigType CLOCK
    set delay [new_buffer $block $delay_master "sram_clock_delay_buffer_$index" \
                 [lindex $candidates 0 0] $delay_net {*}[centre_of [lindex $candidates 0 1]]]
    [$delay findITerm A] disconnect
  }

  set sta_pin [sta::db_to_sta_pin $sram_pin]
  set best {}
  foreach candidate $candidates {
    lassign $candidate input neighbour stage
    foreach delayed {0 1} {
      routed_edit {
        place_sram_buffer $buffer $delay $input $delay_net $neighbour $delayed
      }
      set offsets [lmap corner {slow fast} mean $clk_means { expr {[clock_latencies clk $corner [list $sta_pin]] - $mean} }]
      set cost [expr {abs([lindex $offsets 0]) + abs([lindex $offsets 1])}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $offsets {*}$candidate $delayed]
      }
    }
  }
  lassign $best cost offsets input neighbour stage delayed
  routed_edit {
    place_sram_buffer $buffer $delay $input $delay_net $neighbour $delayed
    if {!$delayed} {
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
    }
  }
  puts [format "tree_repair: %s through %s beside %s, %d stages above a leaf%s, %+.1f ps at SS and %+.1f ps at FF from the registers' mean" \
          $inst_name $gate_name [$neighbour getName] $stage [expr {$delayed ? " behind a delay buffer" : ""}] {*}$offsets]
  incr index
}
routed_edit {
  detailed_placement
}

# ---------------------------------------------------------------- tree balance
# Both trees must end at one latency, because the domains are timed
# together and the scan chain crosses from axil_clk into clk. The tree
# builder balances each tree alone, so the shorter one gets a chain of
# copies of its root buffer ahead of it, one at a time until the means at
# the slow corner are less than half a stage apart.
set clk_mean [mean_of [clock_latencies clk slow [register_clock_pins clk]]]
set bus_pins [register_clock_pins axil_clk]
set bus_mean [mean_of [clock_latencies axil_clk slow $bus_pins]]
puts [format "tree_repair: mean latency at SS, clk %.1f ps, axil_clk %.1f ps" $clk_mean $bus_mean]

# A level may aim the bus tree some ps after the core tree, as a block that
# drops into another's place must keep both of its insertion delays.
set bus_target $clk_mean
if {[info exists ::env(TREE_AXIL_OFFSET_PS)]} {
  set bus_target [expr {$clk_mean + $::env(TREE_AXIL_OFFSET_PS)}]
}
if {$bus_mean > $bus_target} {
  error "tree_repair: axil_clk tree is later than the clk tree, and only axil_clk is delayed"
}

set port_net [[$block findBTerm axil_clk] getNet]
set root [lindex [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : ""} }] 0]
if {$root eq ""} {
  error "tree_repair: nothing on the axil_clk port net"
}
lassign [centre_of $root] root_x root_y
set stage 0
set step 0.0
while {$bus_target - $bus_mean > $step / 2.0} {
  routed_edit {
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }]
    set net [odb::dbNet_create $block "axil_clk_delay_$stage"]
    $net setSigType CLOCK
    foreach iterm $loads {
      if {$iterm eq ""} continue
      $iterm connect $net
    }
    new_buffer $block [$root getMaster] "axil_clk_delay_buffer_$stage" $port_net $net $root_x $root_y
    detailed_placement
  }
  incr stage
  set before $bus_mean
  set bus_mean [mean_of [clock_latencies axil_clk slow $bus_pins]]
  set step [expr {$bus_mean - $before}]
  if {$step <= 0.0 || $stage > 40} {
    error "tree_repair: the delay chain on axil_clk stopped gaining ($stage stages)"
  }
}

# With an aim, the last buffer of the chain takes the size of its family
# that lands the bus tree nearest to it.
if {[info exists ::env(TREE_AXIL_OFFSET_PS)] && $stage > 0} {
  set last [$block findInst "axil_clk_delay_buffer_[expr {$stage - 1}]"]
  set family [regsub {x[0-9]+f?_} [[$last getMaster] getName] {x*_}]
  set best_master [$last getMaster]
  set best_gap [expr {abs($bus_mean - $bus_target)}]
  set names [lsort -unique [lmap master [get_lib_cells $family] { get_name $master }]]
  foreach name $names {
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set candidate [[ord::get_db] findMaster $name]
    if {$barred || $candidate eq "NULL"} continue
    routed_edit {
      $last swapMaster $candidate
      detailed_placement
    }
    set mean [mean_of [clock_latencies axil_clk slow $bus_pins]]
    if {abs($mean - $bus_target) < $best_gap} {
      set best_gap [expr {abs($mean - $bus_target)}]
      set best_master $candidate
    }
  }
  routed_edit {
    $last swapMaster $best_master
    detailed_placement
  }
  set bus_mean [mean_of [clock_latencies axil_clk slow $bus_pins]]
  puts [format "tree_repair: last delay buffer %s, aim %.1f ps" [$best_master getName] $bus_target]
}
puts [format "tree_repair: %d buffers ahead of axil_clk, mean latency now %.1f ps at SS" $stage $bus_mean]

# ---------------------------------------------------------------- budgets
# The port budgets count from the mean arrival at the registers, which the
# constraints read once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

set summary [open $::env(REPORTS_DIR)/4_cts_summary.txt w]
summary_tree $summary "clock tree before repair"
summary_timing $summary "clock tree before repair"

# ---------------------------------------------------------------- repair
# On the global routes as well, since the placement estimate would see the
# SRAMs late and pad their inputs for hold that routing does not need.
if {[info exists ::env(HOLD_CELLS)]} {
  source [file join [file dirname [info script]] hold_cells.tcl]
}
routed_edit {
  repair_timing_helper
  detailed_placement
}
check_placement -verbose

summary_tree $summary "clock tree after repair"
summary_timing $summary "clock tree after repair"
summary_area $summary
summary_electrical $summary
close $summary
