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
detailed_placement
puts "tree_prepare: [expr {[llength $::sram_clocks] / 3}] SRAM clock gates set aside and placed at their clock pins"
