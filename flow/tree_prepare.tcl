# ============================================================================
# tree_prepare.tcl : SRAM clock gates off, clock wire estimate
# ============================================================================

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_gate_of.tcl]

# ---------------------------------------------------------------- clock wires
# The platform prices clock wires at about 51 ohm/um. The tree runs on M5
# and above, at 19 ohm/um, so the tree builder works from M5's values.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that they talk to. Each SRAM's clock comes
# through its own clock gate, whose clock pin is taken off here and joined to
# the register tree once it stands. The gate stays where placement put it,
# beside its macro.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "tree_prepare: [$inst getName] has no clock net"
  }
  # Placement may have buffered the gate's output, so buffers are passed.
  set gate [clock_gate_of $pin {^BUF}]
  if {$gate eq ""} {
    error "tree_prepare: [$inst getName] is not clocked through a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] eq "NULL"} {
    error "tree_prepare: clock gate [$gate getName] of [$inst getName] has no clock net"
  }
  lappend ::sram_clocks [$inst getName] [$gate getName] [[$gate_clock getNet] getName]
  $gate_clock disconnect

  # Placement left the gate near its enable logic, up to 70 um from the
  # clock pin, and that wire put the macro 50 to 70 ps late at SS. The gate
  # goes beside the clock pin, across the macro's halo, where the chip enable
  # pin also lies. The macro's clock pin is 25 fF, on which the wrapper's
  # ICGx1 gave 385 ps of slew at SS, so the gate becomes the kit's strongest.
  $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
  set box [$inst getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
  set height [[$gate getMaster] getHeight]
  if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
    set gate_y [expr {[$box yMax] + $halo}]
  } else {
    set gate_y [expr {[$box yMin] - $halo - $height}]
  }
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $gate_y
  $gate setPlacementStatus PLACED
}

# ---------------------------------------------------------------- spare flip-flops
# The spare flip-flops stand in pairs at their grid points. Left on the
# clock net, they took about 90 clock buffers of light load, which spread
# the fast corner's latencies by 13 ps more and cost 1,600 more hold
# buffers. A spare flip-flop within 30 um of a register on the ungated
# clock is taken off here and joined to the nearest leaf once the tree
# stands. The others stay for the tree builder, because the band's eastern
# end has no such register and one leaf there took 18 spares over 120 um of
# wire, which put 80 ps of skew on the registers at SS.
set clock_net [[$block findBTerm clk] getNet]
set registers {}
set spares {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
  if {[regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend registers [$inst getLocation]
  }
}
set reach [ord::microns_to_dbu 30]
set ::spare_flops {}
foreach inst $spares {
  lassign [$inst getLocation] x y
  foreach location $registers {
    lassign $location register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) <= $reach} {
      lappend ::spare_flops [$inst getName]
      [$inst findITerm CLK] disconnect
      break
    }
  }
}

detailed_placement
puts "tree_prepare: [expr {[llength $::sram_clocks] / 3}] SRAM clock gates set aside and placed at their clock pins"
puts "tree_prepare: [llength $::spare_flops] of [llength $spares] spare flip-flops set aside"
