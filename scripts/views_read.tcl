# ============================================================================
# views_read.tcl : one hand-off view read back as the top reads it
# ============================================================================

# ---------------------------------------------------------------- inputs
# READ_KIND is lef, liberty, netlist, spef or sdc. The netlist writes the
# port list that the LEF and Liberty checks compare against.
foreach name {READ_KIND READ_VIEW READ_TOP READ_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_read: FAIL, $name is not set"
    exit 2
  }
}
set kind $::env(READ_KIND)
set view $::env(READ_VIEW)
set top  $::env(READ_TOP)
set failures {}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "views_read: FAIL, $name is not set for a $::kind view"
      exit 2
    }
  }
}

# The log between these two lines must hold no warning or error.
proc begin_view {} {
  puts "readback: begin $::kind $::view"
}

proc end_view {} {
  puts "readback: end $::kind $::view"
}

# ---------------------------------------------------------------- common steps
# The kit's libraries and the SRAM views, which the netlist links against
proc load_kit {} {
  require {READ_TECH_LEF READ_LEFS READ_LIBS}
  read_lef $::env(READ_TECH_LEF)
  foreach lef $::env(READ_LEFS) {
    read_lef $lef
  }
  foreach library $::env(READ_LIBS) {
    read_liberty $library
  }
}

# {name direction} of every port bit, as the netlist check wrote them
proc netlist_ports {} {
  if {![file exists $::env(READ_PORTS)]} {
    puts "views_read: FAIL, no port list at $::env(READ_PORTS)"
    exit 2
  }
  set ports {}
  set handle [open $::env(READ_PORTS)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set ports {*}$line
    }
  }
  close $handle
  if {![dict size $ports]} {
    puts "views_read: FAIL, the port list $::env(READ_PORTS) is empty"
    exit 2
  }
  return $ports
}

# Every netlist port must be found with its direction, and nothing else
# but the buses that group them.
proc compare_ports {found} {
  set expected [netlist_ports]
  set buses {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend ::failures "port $name missing"
    } elseif {[dict get $found $name] ne $direction} {
      lappend ::failures "port $name is [dict get $found $name], not $direction"
    }
    regsub {\[[0-9]+\]$} $name "" bus
    dict set buses $bus 1
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name] && ![dict exists $buses $name]} {
      lappend ::failures "port $name is not in the netlist"
    }
  }
  puts "views_read: [dict size $expected] netlist ports against [dict size $found] in the view"
}

# ---------------------------------------------------------------- views
switch $kind {
  netlist {
    load_kit
    begin_view
    read_verilog $view
    link_design $top
    end_view

    set ports {}
    foreach port [get_ports *] {
      dict set ports [get_full_name $port] [get_property $port direction]
    }
    set handle [open $::env(READ_PORTS) w]
    dict for {name direction} $ports {
      puts $handle "$name $direction"
    }
    close $handle

    set unlinked 0
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        incr physical
      }
      if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
        incr unlinked
      }
    }
    set instances [llength [[ord::get_db_block] getInsts]]
    puts "views_read: $instances instances, [dict size $ports] port bits"
    if {!$instances || ![dict size $ports]} {
      lappend failures "the netlist holds no instance or no port"
    }
    if {$physical} {
      lappend failures "$physical physical-only instances in the netlist"
    }
    if {$unlinked} {
      lappend failures "$unlinked instances without a Liberty cell"
    }
  }

  lef {
    require READ_TECH_LEF
    read_lef $::env(READ_TECH_LEF)
    begin_view
    read_lef $view
    end_view

    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      lappend failures "no macro $top"
    } else {
      set found {}
      set supplies {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supplies [$mterm getSigType]
        } else {
          dict set found [$mterm getName] [string tolower [$mterm getIoType]]
        }
      }
      compare_ports $found
      foreach supply {POWER GROUND} {
        if {$supply ni $supplies} {
          lappend failures "no [string tolower $supply] pin"
        }
      }
      if {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
        lappend failures "macro $top has no size"
      }
    }
  }

  liberty {
    begin_view
    read_liberty $view
    end_view

    set cells [get_lib_cells -quiet */$top]
    if {[llength $cells] != 1} {
      lappend failures "[llength $cells] cells named $top"
    } else {
      set found {}
      foreach pin [get_lib_pins -of_objects $cells] {
        dict set found [get_name $pin] [get_property $pin direction]
      }
      compare_ports $found
    }
  }

  spef {
    require {READ_NETLIST READ_UNANNOTATED_MAX}
    load_kit
    read_verilog $::env(READ_NETLIST)
    link_design $top
    begin_view
    read_spef $view
    end_view

    # A driver with no load has no wire to extract and is counted apart.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      lappend failures "the annotation report could not be read"
    } else {
      set loaded {}
      set unloaded 0
      set listed 0
      foreach line [split $report "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
          continue
        }
        incr listed
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
          set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
          lappend failures "unannotated driver $name not found in the netlist"
          continue
        }
        set loads {}
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne ""} {
          set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {[llength $loads]} {
          lappend loaded $name
        } else {
          incr unloaded
        }
      }
      if {$listed != $unannotated} {
        lappend failures "$unannotated unannotated drivers reported, $listed listed"
      }
      puts "views_read: $unannotated unannotated drivers, $unloaded of them without a load, $partial partly annotated"
      if {[llength $loaded] > $::env(READ_UNANNOTATED_MAX)} {
        lappend failures "[llength $loaded] loaded drivers unannotated (at most $::env(READ_UNANNOTATED_MAX)):\
                          [join [lrange $loaded 0 4] {, }]"
      }
      if {$partial} {
        lappend failures "$partial drivers partly annotated"
      }
    }
  }

  sdc {
    require {READ_NETLIST READ_CLOCKS}
    load_kit
    read_verilog $::env(READ_NETLIST)
    link_design $top
    if {[info exists ::env(SCAN_PINS_FREE)]} {
      unset ::env(SCAN_PINS_FREE)
    }
    begin_view
    read_sdc $view
    end_view

    foreach clock $::env(READ_CLOCKS) {
      if {[get_clocks -quiet $clock] eq ""} {
        lappend failures "no clock $clock"
      }
    }
  }

  default {
    puts "views_read: FAIL, unknown kind $kind"
    exit 2
  }
}

# ---------------------------------------------------------------- verdict
if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "FAIL  $failure"
  }
  if {[llength $failures] > 10} {
    puts "FAIL  and [expr {[llength $failures] - 10}] more"
  }
  puts "views_read: FAIL, $kind view $view"
  exit 1
}
puts "views_read: pass, $kind view $view"
exit 0
