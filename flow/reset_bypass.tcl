# ============================================================================
# reset_bypass.tcl : reset bypass multiplexers without a redundant term
# ============================================================================

# Synthesis may build a reset synchronizer's scan bypass as a three-term
# OA222 or AO222 whose third term, the consensus of the other two, reads the
# raw reset without scan_mode. That term changes no value, but in operation
# it joins the raw reset to the synchronized one past the synchronizer, which
# the reset crossing forbids. The gate is rebuilt from its two terms that
# scan_mode selects.

set block [ord::get_db_block]
set db    [ord::get_db]

# The port's net and the nets of inverters and buffers that it drives
proc port_nets {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

set select_nets [port_nets $block scan_mode]
set rebuilt 0
foreach reset_port {rst_n axil_rst_n} {
  foreach reset_net [port_nets $block $reset_port] {
    foreach iterm [$reset_net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(OA|AO)222x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind size suffix]} continue

      # The terms by pin letter, and those that scan_mode enters
      set terms [dict create]
      foreach pin [$inst getITerms] {
        set name [[$pin getMTerm] getName]
        if {![regexp {^([ABC])([12])$} $name -> letter]} continue
        dict lappend terms $letter [$pin getNet]
      }
      set selected {}
      set free {}
      dict for {letter nets} $terms {
        set hit 0
        foreach net $nets {
          if {$net in $select_nets} {
            set hit 1
          }
        }
        if {$hit} {
          lappend selected $letter
        } else {
          lappend free $letter
        }
      }
      if {[llength $selected] != 2 || [llength $free] != 1} continue

      # Two-term gate of the same kind, strength and threshold
      set new_master [$db findMaster "${kind}22x${size}_${suffix}"]
      if {$new_master eq "NULL"} {
        set new_master [$db findMaster "${kind}22x2_${suffix}"]
      }
      if {$new_master eq "NULL"} {
        error "reset_bypass: no ${kind}22 cell for [$inst getName]"
      }
      set output_net [[$inst findITerm Y] getNet]
      set inputs {}
      foreach letter $selected {
        lappend inputs {*}[dict get $terms $letter]
      }
      set name [$inst getName]
      odb::dbInst_destroy $inst
      set gate [odb::dbInst_create $block $new_master $name]
      foreach pin {A1 A2 B1 B2} net $inputs {
        [$gate findITerm $pin] connect $net
      }
      [$gate findITerm Y] connect $output_net
      puts "reset_bypass: $name of $reset_port rebuilt as [$new_master getName] from terms [join $selected {, }], term $free left out"
      incr rebuilt
      break
    }
  }
}
puts "reset_bypass: $rebuilt gates rebuilt"
