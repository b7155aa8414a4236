# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- netlist walk
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Input port behind a net, through buffers, inverters and clock gates.
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- scan cells by clock
set clock_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  dict lappend clock_flops $clock $inst
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [source_port $data] in $::env(SCAN_ASYNC_PORTS)} {
    lappend first_stages $inst
  }
}

if {[lsort [dict keys $clock_flops]] ne {axil_clk clk}} {
  error "scan_stitch: scan cells on clocks [dict keys $clock_flops], expected clk and axil_clk"
}
set core_flops [dict get $clock_flops clk]
set bus_flops  [dict get $clock_flops axil_clk]

# ---------------------------------------------------------------- chain lengths
# Lengths differ by one flip-flop at most. The lockup latch is not counted.
set chains     $::env(SCAN_CHAINS)
set total      [expr {[llength $core_flops] + [llength $bus_flops]}]
set base       [expr {$total / $chains}]
set longer     [expr {$total % $chains}]

# The bus flip-flops open the chain whose slice of the core holds most of
# them, which keeps its lockup latch and wires short.
set core_box   [$block getCoreArea]
set core_west  [$core_box xMin]
set core_width [expr {[$core_box xMax] - $core_west}]
set slice_votes [lrepeat $chains 0]
foreach inst $bus_flops {
  set slice [expr {min($chains - 1, int(([lindex [centre $inst] 0] - $core_west) * $chains / $core_width))}]
  lset slice_votes $slice [expr {[lindex $slice_votes $slice] + 1}]
}
set bus_chain [lsearch -exact $slice_votes [tcl::mathfunc::max {*}$slice_votes]]

set core_counts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  if {$chain == $bus_chain} {
    set length [expr {$length - [llength $bus_flops]}]
  }
  if {$length < 1} {
    error "scan_stitch: chain $chain left with $length core flip-flops"
  }
  lappend core_counts $length
}

# ---------------------------------------------------------------- order by location
# Core flip-flops are cut west to east into one slice a chain. Inside a slice
# the chain runs south along its western half and back north along its
# eastern half, so both ends lie near the ports on the north edge.
set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [centre $inst] 0] [lindex [centre $inst] 1] }]]

# With SCAN_ORDER_BY_GATE set, each half of a slice visits the flip-flops of
# one clock gate in a run, the runs ordered by their mean height. A hop
# between two gates' branches needs hold buffers in shift wherever the tree
# puts one branch later than the other.
proc gate_runs {entries order} {
  set runs [dict create]
  foreach entry $entries {
    dict lappend runs [[[lindex $entry 0] findITerm CLK] getNet] $entry
  }
  set keyed {}
  dict for {net members} $runs {
    set sum 0
    foreach entry $members {
      incr sum [lindex $entry 2]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set result {}
  foreach run [lsort -integer -$order -index 0 $keyed] {
    lappend result {*}[lindex $run 1]
  }
  return $result
}

set by_gate [expr {[info exists ::env(SCAN_ORDER_BY_GATE)] && $::env(SCAN_ORDER_BY_GATE)}]
set orders {}
set start 0
foreach count $core_counts {
  set slice [lrange $by_x $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {($count + 1) / 2}]
  set west_half [lsort -integer -decreasing -index 2 [lrange $slice 0 [expr {$half - 1}]]]
  set east_half [lsort -integer -increasing -index 2 [lrange $slice $half end]]
  if {$by_gate} {
    set west_half [gate_runs $west_half decreasing]
    set east_half [gate_runs $east_half increasing]
  }
  lappend orders [lmap entry [concat $west_half $east_half] { lindex $entry 0 }]
}

# Bus flip-flops in nearest-neighbour order from their chain's scan_in port
set remaining $bus_flops
set here [port_centre $block "scan_in\[$bus_chain\]"]
set bus_order {}
while {[llength $remaining]} {
  set best_index 0
  set best_distance -1
  set index 0
  foreach inst $remaining {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_index $index
    }
    incr index
  }
  set inst [lindex $remaining $best_index]
  lappend bus_order $inst
  set here [centre $inst]
  set remaining [lreplace $remaining $best_index $best_index]
}

# No chain ends on the first register behind an asynchronous port, and the
# bus flip-flops do not hand over to the lockup latch from one either, since
# that stage must feed its second stage alone.
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  if {[lindex $order end] in $first_stages} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    lset orders $chain $order
  }
}
if {[lindex $bus_order end] in $first_stages} {
  set bus_order [concat [lrange $bus_order 0 end-2] [lindex $bus_order end] [lindex $bus_order end-1]]
}

# ---------------------------------------------------------------- stitch
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Feed a port from a chain end. The port sits on the constant that held it
# low, often shared with other ports and loads once buffers were removed, so
# it gets a net of its own and a buffer beside the last scan cell.
proc drive_port {block port_name net last} {
  set port [$block findBTerm $port_name]
  set old_net [$port getNet]
  $port disconnect

  # The RTL ties the unstitched output low. That tie cell and its net would
  # stay behind, driving a net of the port's name, so both go.
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  set port_net_name $port_name
  if {[$block findNet $port_net_name] ne "NULL"} {
    set port_net_name "${port_name}_scan"
  }
  set port_net [odb::dbNet_create $block $port_net_name]
  $port connect $port_net
  set buffer_name "[string map {[ _ ] {}} $port_name]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[centre $last]
  $buffer setPlacementStatus PLACED
}

set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set summary [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
set listing [open $::env(REPORTS_DIR)/3_scan_order.txt w]
puts $summary "Each scan flip-flop passes the chain on from QN, so a chain inverts once a flip-flop."
puts $summary [format "%-6s %8s %8s  %-60s %s" chain flops latches "first element" "last element"]
puts $listing [format "%-6s %6s  %s" chain index element]

for {set chain 0} {$chain < $chains} {incr chain} {
  set elements [lindex $orders $chain]
  if {$chain == $bus_chain} {
    set elements [concat $bus_order [list LOCKUP] $elements]
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set index 0
  set previous NULL
  foreach element $elements {
    if {$element eq "LOCKUP"} {
      # The latch is open while axil_clk is low, so the bus data reaches the
      # core flip-flop half a cycle after the bus edge and holds past the core
      # edge, whatever the skew between the two trees.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      $latch setLocation {*}[centre $previous]
      $latch setPlacementStatus PLACED
      set net [output_net $block $latch Q]
      puts $listing [format "%-6d %6d  %s" $chain [incr index] [$latch getName]]
      continue
    }
    [$element findITerm SI] connect $net
    set net [output_net $block $element QN]
    set previous $element
    incr flops
    puts $listing [format "%-6d %6d  %s" $chain [incr index] [$element getName]]
  }
  drive_port $block "scan_out\[$chain\]" $net $previous
  puts $summary [format "%-6d %8d %8d  %-60s %s" $chain $flops \
                   [expr {$chain == $bus_chain}] [[lindex $elements 0] getName] [$previous getName]]
}
close $summary
close $listing

global_connect
puts "scan_stitch: $total flip-flops in $chains chains, [llength $bus_flops] on axil_clk lead chain $bus_chain"
