# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# ---------------------------------------------------------------- inputs
# Settings and LEFs come from the layout flow's environment.
foreach name {CHECK_DEF TECH_LEF SC_LEF ADDITIONAL_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              PIN_LAYERS PLACE_UTIL_MAX SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_ASYNC_PORTS
              SRAM_WINDOW_MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: FAIL, $name is not set"
    exit 2
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0

proc verdict {name faults {detail ""}} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts [format "FAIL  %-34s %s" $name [join [lrange $faults 0 7] "; "]]
    if {[llength $faults] > 8} {
      puts [format "      %-34s and [expr {[llength $faults] - 8}] more" ""]
    }
  } else {
    puts [format "pass  %-34s %s" $name $detail]
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc area_of {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    # Fill added after routing occupies no logic area
    continue
  } else {
    lappend cells $inst
  }
}

# ---------------------------------------------------------------- outline
set faults {}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 2.0) > 0.01} {
  lappend faults [format "die is %.3f:1, not 2:1" $aspect]
}
verdict "outline 2:1, long edge south" $faults [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# ---------------------------------------------------------------- utilization
# Standard cells (taps included) and macros over the core area, and cell area
# over row area in the band under the macro row.
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [area_of [$inst getBBox]]}]
}
set macro_area 0.0
set macro_bottom [um [$core yMax]]
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_of [$inst getBBox]]}]
  set macro_bottom [expr {min($macro_bottom, [um [[$inst getBBox] yMin]])}]
}
set utilization [expr {($cell_area + $macro_area) / [area_of $core]}]

set band_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $macro_bottom} {
    set band_rows [expr {$band_rows + [area_of $box]}]
  }
}
set band_cells 0.0
foreach inst $cells {
  set box [$inst getBBox]
  if {[um [$box yMax]] <= $macro_bottom} {
    set band_cells [expr {$band_cells + [area_of $box]}]
  }
}
set band_density [expr {$band_rows > 0 ? $band_cells / $band_rows : 1.0}]

set faults {}
if {$utilization > $::env(PLACE_UTIL_MAX)} {
  lappend faults [format "core utilization %.1f %% over %.1f %%" [expr {100 * $utilization}] [expr {100 * $::env(PLACE_UTIL_MAX)}]]
}
if {$band_density > $::env(PLACE_UTIL_MAX)} {
  lappend faults [format "band under the macros %.1f %% over %.1f %%" [expr {100 * $band_density}] [expr {100 * $::env(PLACE_UTIL_MAX)}]]
}
verdict "utilization on the core area" $faults \
  [format "core %.1f %%, band under the macros %.1f %%" [expr {100 * $utilization}] [expr {100 * $band_density}]]

# ---------------------------------------------------------------- macros
# R0 or MY, top edges on the core's north edge (or under a macro of the same
# column), roles west to east, and a
# soft blockage in every channel that two facing pin edges share. R0 has its
# pins on the west edge.
set faults {}
set window_macros $::env(SRAM_WINDOW_MACROS)
set expected [list \
  u_assoc_lookup    fakeram_256x64  1 \
  u_reorder_manager fakeram_256x64  1 \
  u_reorder_manager fakeram_256x128 $window_macros \
  u_chunk_buffer    fakeram_256x128 4 \
  u_session_stage   fakeram7_256x32 1]
set expected_macros   [expr {7 + $window_macros}]
set expected_channels [expr {(4 + $window_macros) / 2}]
set order {}
foreach {unit master count} $expected {
  set matching {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${unit}\\\\?\[./\]" [$inst getName]]} {
      lappend matching $inst
    }
  }
  if {[llength $matching] != $count} {
    lappend faults "[llength $matching] $master under $unit, expected $count"
  }
  lappend order $matching
}
if {[llength $macros] != $expected_macros} {
  lappend faults "[llength $macros] macros, expected $expected_macros"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "[$inst getName] in [$inst getOrient]"
  }
  set stacked 0
  foreach other $macros {
    set above [$other getBBox]
    if {abs([um [$above yMin]] - [um [$box yMax]]) < 0.1 && [$above xMin] < [$box xMax] && [$box xMin] < [$above xMax]} {
      set stacked 1
    }
  }
  if {!$stacked && abs([um [$box yMax]] - [um [$core yMax]]) > 0.1} {
    lappend faults [format "%s top at %.3f um, core top %.3f um" [$inst getName] [um [$box yMax]] [um [$core yMax]]]
  }
}
# West edges must not decrease through the roles: lookup, state, window,
# buffer, port map.
set previous_west -1
foreach group $order {
  set group_west 1e9
  set group_east -1e9
  foreach inst $group {
    set group_west [expr {min($group_west, [um [[$inst getBBox] xMin]])}]
    set group_east [expr {max($group_east, [um [[$inst getBBox] xMax]])}]
  }
  if {[llength $group] && $group_west < $previous_west - 0.1} {
    lappend faults "[[lindex $group 0] getName] out of data-flow order"
  }
  if {[llength $group]} {
    set previous_west $group_west
  }
}
# Facing pin edges: an MY macro with an R0 macro next to it on the east.
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_boxes [$blockage getBBox]
  }
}
set channels 0
foreach west_inst $macros {
  if {[$west_inst getOrient] ne "MY"} continue
  set west_box [$west_inst getBBox]
  set nearest ""
  foreach east_inst $macros {
    set east_box [$east_inst getBBox]
    if {[$east_box xMin] >= [$west_box xMax] && [$east_box yMax] > [$west_box yMin] && [$east_box yMin] < [$west_box yMax]} {
      if {$nearest eq "" || [$east_box xMin] < [[$nearest getBBox] xMin]} {
        set nearest $east_inst
      }
    }
  }
  if {$nearest eq "" || [$nearest getOrient] ne "R0"} continue
  set gap [um [expr {[[$nearest getBBox] xMin] - [$west_box xMax]}]]
  if {$gap > 30.0} continue
  incr channels
  set covered 0
  foreach box $soft_boxes {
    if {[$box xMin] <= [$west_box xMax] + 1 && [$box xMax] >= [[$nearest getBBox] xMin] - 1 &&
        [$box yMin] <= [$west_box yMin] + 1 && [$box yMax] >= [$west_box yMax] - 1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults [format "channel %s to %s (%.1f um) has no soft blockage" [$west_inst getName] [$nearest getName] $gap]
  }
}
if {$channels != $expected_channels} {
  lappend faults "$channels pin channels, expected $expected_channels"
}
verdict "macro row, orientation, channels" $faults "[llength $macros] macros, $channels channels with soft blockages"

# Rows keep clear of every macro.
set faults {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      lappend faults "[$row getName] under [$inst getName]"
    }
  }
}
verdict "rows clear of macros" $faults "[llength [$block getRows]] rows"

# ---------------------------------------------------------------- pins
set faults {}
set pin_layers $::env(PIN_LAYERS)
set ingress_x {}
set egress_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend faults "$name has no pin"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  if {$layer ni $pin_layers} {
    lappend faults "$name on $layer"
  }
  if {[$shape yMin] == [$die yMin]} {
    set side south
  } elseif {[$shape yMax] == [$die yMax]} {
    set side north
  } else {
    set side other
  }
  if {[string match s_axis_* $name]} {
    if {$side ne "south" || $x > $middle} {
      lappend faults "$name not on the western half of the south edge"
    }
    lappend ingress_x [list $name $x]
  } elseif {[string match m_axis_* $name]} {
    if {$side ne "south" || $x < $middle} {
      lappend faults "$name not on the eastern half of the south edge"
    }
    lappend egress_x [list $name $x]
  } elseif {$side ne "north"} {
    lappend faults "$name not on the north edge"
  }
  if {$name in {clk axil_clk} && abs($x - $middle) > 0.05 * [um [$die dx]]} {
    lappend faults [format "%s %.1f um from the middle of the north edge" $name [expr {abs($x - $middle)}]]
  }
}
# Bit order: each data bus runs east from bit 0, and bit 0 is the westmost
# pin of its stream.
foreach {stream pins} [list s_axis_tdata $ingress_x m_axis_tdata $egress_x] {
  if {![llength $pins]} {
    lappend faults "no $stream pins"
    continue
  }
  set westmost [lindex [lsort -real -index 1 $pins] 0 0]
  if {$westmost ne "$stream\[0\]"} {
    lappend faults "$westmost, not $stream\[0\], is the westmost pin of its stream"
  }
  set last -1e9
  for {set bit 0} {[$block findBTerm "$stream\[$bit\]"] ne "NULL"} {incr bit} {
    set shape [lindex [[lindex [[$block findBTerm "$stream\[$bit\]"] getBPins] 0] getBoxes] 0]
    set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    if {$x <= $last} {
      lappend faults "$stream\[$bit\] west of bit [expr {$bit - 1}]"
    }
    set last $x
  }
}
verdict "pin sides, order and layers" $faults "[llength [$block getBTerms]] ports on $pin_layers"

# ---------------------------------------------------------------- routing layers
set faults {}
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend faults "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
# Signal wiring is read from the DEF's NETS section, which holds no supply.
set top_number [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_number} {
    lappend high_layers [$layer getName]
  }
}
set handle [open $::env(CHECK_DEF)]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set end   [string first "\nEND NETS" $text]
if {$start >= 0 && $end > $start && [llength $high_layers]} {
  set pattern "\\m(ROUTED|NEW)\\s+([join $high_layers |])\\M"
  foreach net_text [split [string range $text $start $end] ";"] {
    if {[regexp $pattern $net_text -> kind layer_name]} {
      regexp {^\s*-\s+(\S+)} $net_text -> net_name
      lappend faults "$net_name on $layer_name"
    }
  }
}
unset text
verdict "signal routing layers" $faults "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# ---------------------------------------------------------------- scan chains
# Each chain is traced from scan_in[i] through SI pins and the lockup latch
# to scan_out[i], across any buffers and inverters that repair put on the way.
proc net_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

source [file join [file dirname [info script]] .. flow clock_gate_of.tcl]

proc clock_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver getFirstInput] getNet]
    }
  }
  return ""
}

set faults {}
set lengths {}
set latches 0
set on_chains 0
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend faults "no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set flops 0
  set domains {}
  set last ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [net_loads $net] loads ports
    set next {}
    foreach iterm $loads {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && $master eq $::env(SCAN_LOCKUP_CELL))} {
        lappend next [$iterm getInst]
      }
    }
    if {"scan_out\[$chain\]" in $ports && ![llength $next]} {
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      set seen {}
      foreach iterm [lrange $loads 0 3] {
        lappend seen "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      }
      lappend faults "chain $chain: [llength $next] scan loads after $flops flip-flops (loads [join $seen {, }])"
      break
    }
    set inst [lindex $next 0]
    if {[[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_CELL)} {
      incr latches
      lappend domains LOCKUP
      set net [[$inst findITerm Q] getNet]
    } else {
      incr flops
      set domain [clock_port $inst CLK]
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      lappend faults "chain $chain: open after [$inst getName]"
      break
    }
  }
  if {!$ended} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  lappend lengths $flops
  incr on_chains $flops
  if {$domains ni {clk {axil_clk LOCKUP clk}}} {
    lappend faults "chain $chain runs through [join $domains { -> }]"
  }
  if {$last ne ""} {
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL"} {
      foreach bterm [$data getBTerms] {
        if {[$bterm getName] in $::env(SCAN_ASYNC_PORTS)} {
          lappend faults "chain $chain ends on [$last getName], first stage behind [$bterm getName]"
        }
      }
      foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          foreach bterm [[[[$iterm getInst] getFirstInput] getNet] getBTerms] {
            if {[$bterm getName] in $::env(SCAN_ASYNC_PORTS)} {
              lappend faults "chain $chain ends on [$last getName], first stage behind [$bterm getName]"
            }
          }
        }
      }
    }
  }
}
set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $lengths] == $chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    lappend faults "chain lengths differ by $spread"
  }
}
if {$latches != 1} {
  lappend faults "$latches lockup latches, expected 1"
}
if {$on_chains != $scan_flops} {
  lappend faults "[expr {$scan_flops - $on_chains}] of $scan_flops scan flip-flops on no chain"
}
foreach name $plain_flops {
  lappend faults "$name is not a scan flip-flop"
}
set range [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "none"}]
verdict "scan chains" $faults "$chains chains of $range flip-flops, $latches lockup latch"

# ---------------------------------------------------------------- against the frozen layout
# An ECO layout keeps the frozen level's SRAM places, pins, outline and grid
# shapes exactly. Compared as DEF text: the macros' component lines, the
# PINS section, the outline, and every wire of the SPECIALNETS section.
proc def_parts {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set parts [dict create]
  regexp {\nDIEAREA[^;]*;} $text outline
  dict set parts outline $outline
  set start [string first "\nPINS " $text]
  dict set parts pins [string range $text $start [string first "\nEND PINS" $text $start]]
  set macros {}
  set start [string first "\nCOMPONENTS " $text]
  foreach line [split [string range $text $start [string first "\nEND COMPONENTS" $text $start]] ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+(fakeram\S*)\s+(.*)$} [string trim $line] -> name master rest]} {
      lappend macros "$name $master [regsub -all {\s+} $rest { }]"
    }
  }
  dict set parts macros [lsort $macros]
  set wires {}
  set start [string first "\nSPECIALNETS " $text]
  foreach line [split [string range $text $start [string first "\nEND SPECIALNETS" $text $start]] "\n"] {
    if {[regexp {^\s*(\+\s+(ROUTED|FIXED|COVER|SHIELD)|NEW)\s} $line]} {
      lappend wires [regsub -all {\s+} [string trim $line] { }]
    }
  }
  dict set parts grid [lsort $wires]
  return $parts
}

if {[info exists ::env(CHECK_REFERENCE_DEF)] && $::env(CHECK_REFERENCE_DEF) ne ""} {
  set faults {}
  set checked [def_parts $::env(CHECK_DEF)]
  set reference [def_parts $::env(CHECK_REFERENCE_DEF)]
  foreach part {outline pins macros grid} {
    if {![llength [dict get $reference $part]]} {
      lappend faults "no $part in $::env(CHECK_REFERENCE_DEF)"
    } elseif {[dict get $checked $part] ne [dict get $reference $part]} {
      lappend faults "$part differ"
    }
  }
  verdict "frozen macros, pins, outline, grid" $faults \
    "[llength [dict get $reference macros]] macros, [llength [dict get $reference grid]] grid wires as in $::env(CHECK_REFERENCE_DEF)"
}

# ---------------------------------------------------------------- result
if {$failures} {
  puts "check_floorplan: FAIL, $failures of the targets missed in $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: pass, $::env(CHECK_DEF)"
