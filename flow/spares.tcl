# ============================================================================
# spares.tcl : spare cell clusters on a grid over the core
# ============================================================================

if {$::env(SPARE_CLUSTERS) == 0} {
  return
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- cluster content
# One row stretch a cluster, west to east. The flip-flops stand at both ends
# and the tie cells in the middle, so the tie net stays short.
set spare_cells {
  flop     SDFHx1_ASAP7_75t_R
  nand2    NAND2x1_ASAP7_75t_R
  nor2     NOR2x1_ASAP7_75t_R
  inverter INVx1_ASAP7_75t_R
  aoi21    AOI21x1_ASAP7_75t_R
  xor2     XOR2x1_ASAP7_75t_R
  tielo    TIELOx1_ASAP7_75t_R
  tiehi    TIEHIx1_ASAP7_75t_R
  aoi22    AOI22x1_ASAP7_75t_R
  oai21    OAI21x1_ASAP7_75t_R
  inverter INVx1_ASAP7_75t_R
  nor2     NOR2x1_ASAP7_75t_R
  nand2    NAND2x1_ASAP7_75t_R
  flop     SDFHx1_ASAP7_75t_R
}

set cluster_width 0
foreach {kind master_name} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  incr cluster_width [$master getWidth]
}

# ---------------------------------------------------------------- keep-out
# Macros with their row halo, and every placement blockage (the channels)
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------- grid
# As many whole pitches as fit the core in each direction, centred on it.
# Points are numbered south to north, west to east.
set core    [$block getCoreArea]
set pitch_x [ord::microns_to_dbu $::env(SPARE_PITCH_X)]
set pitch_y [ord::microns_to_dbu $::env(SPARE_PITCH_Y)]
set columns [expr {max(1, [$core dx] / $pitch_x)}]
set lines   [expr {max(1, [$core dy] / $pitch_y)}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch_y) / 2}]

set points {}
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {$first_y + $line * $pitch_y}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch_x}]
    set kept 1
    foreach box $keep_out {
      lassign $box x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set kept 0
        break
      }
    }
    if {$kept} {
      lappend points [list $x $y]
    }
  }
}
if {[llength $points] != $::env(SPARE_CLUSTERS)} {
  error "spares: a grid of $::env(SPARE_PITCH_X) x $::env(SPARE_PITCH_Y) um gives [llength $points]\
         clusters ($columns x $lines points before the keep-out), SPARE_CLUSTERS is $::env(SPARE_CLUSTERS)"
}

# ---------------------------------------------------------------- free row stretches
# A stretch is a run of sites clear of fixed cells (taps, macros, spares)
# and blockages. Fixed single-row cells are looked up by their row.
set fixed_by_row [dict create]
set tall_boxes $keep_out
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_sites {row occupied} {
  set box    [$row getBBox]
  set origin [$box xMin]
  set site   [[$row getSite] getWidth]
  set taken  {}
  foreach span $occupied {
    lassign $span x_min x_max
    if {$x_max <= $origin || $x_min >= [$box xMax]} continue
    lappend taken [list [expr {max(0, ($x_min - $origin) / $site)}] \
                        [expr {min([$row getSiteCount], ($x_max - $origin + $site - 1) / $site)}]]
  }
  set free {}
  set next 0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span first last
    if {$first > $next} {
      lappend free [list $next $first]
    }
    set next [expr {max($next, $last)}]
  }
  if {$next < [$row getSiteCount]} {
    lappend free [list $next [$row getSiteCount]]
  }
  return $free
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set occupied [expr {[dict exists $fixed_by_row [$box yMin]] ? [dict get $fixed_by_row [$box yMin]] : {}}]
  foreach tall $tall_boxes {
    lassign $tall x_min y_min x_max y_max
    if {$y_min < [$box yMax] && $y_max > [$box yMin]} {
      lappend occupied [list $x_min $x_max]
    }
  }
  lappend rows [list $row $occupied [free_sites $row $occupied]]
}

# ---------------------------------------------------------------- place clusters
# Each cluster takes the stretch whose centre lies nearest its grid point,
# sites and row orientation as the row gives them, and is fixed there so
# that placement and legalization work around it.
set clock_net [[$block findBTerm clk] getNet]

# The scan enable net is the one on the scan flip-flops' SE pins, which is
# behind the port buffer by now.
set enable_counts [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} {
    dict incr enable_counts [$net getName]
  }
}
if {![dict size $enable_counts]} {
  error "spares: no scan flip-flop has its SE pin connected"
}
set enable_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $enable_counts] 0]
set enable_net [$block findNet $enable_name]

set report [open $::env(REPORTS_DIR)/3_spares.txt w]
puts $report [format "%-8s %10s %10s %10s %10s %8s  %s" cluster "grid x" "grid y" "placed x" "placed y" distance row]

set cluster 0
set worst 0.0
foreach point $points {
  lassign $point point_x point_y
  set best {}
  set row_index 0
  foreach entry $rows {
    lassign $entry row occupied free
    set box    [$row getBBox]
    set site   [[$row getSite] getWidth]
    set sites  [expr {($cluster_width + $site - 1) / $site}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dy [expr {abs($centre_y - $point_y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      incr row_index
      continue
    }
    foreach span $free {
      lassign $span first last
      if {$last - $first < $sites} continue
      set start [expr {round(($point_x - $cluster_width / 2.0 - [$box xMin]) / double($site))}]
      set start [expr {min(max($start, $first), $last - $sites)}]
      set x [expr {[$box xMin] + $start * $site}]
      set distance [expr {hypot($x + $cluster_width / 2.0 - $point_x, $dy)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row_index $x $start $sites]
      }
    }
    incr row_index
  }
  if {![llength $best]} {
    error "spares: no free row stretch of [ord::dbu_to_microns $cluster_width] um for cluster $cluster"
  }
  lassign $best distance row_index x start sites
  lassign [lindex $rows $row_index] row occupied
  set box [$row getBBox]
  lappend occupied [list $x [expr {$x + $sites * [[$row getSite] getWidth]}]]
  lset rows $row_index [list $row $occupied [free_sites $row $occupied]]

  # Cells, west to east
  set prefix [format "spare_%02d" $cluster]
  set low_net [odb::dbNet_create $block "${prefix}_low"]
  set counts [dict create]
  set cells {}
  foreach {kind master_name} $spare_cells {
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    lappend cells $kind $inst
  }

  # Ties and clocks
  foreach {kind inst} $cells {
    switch -- $kind {
      tielo {
        [$inst findITerm L] connect $low_net
        $inst setDoNotTouch 1
      }
      tiehi {
        $inst setDoNotTouch 1
      }
      flop {
        [$inst findITerm D] connect $low_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low_net
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $low_net setDoNotTouch 1

  set worst [expr {max($worst, $distance)}]
  puts $report [format "%-8d %10.3f %10.3f %10.3f %10.3f %8.3f  %s" $cluster \
                  [ord::dbu_to_microns $point_x] [ord::dbu_to_microns $point_y] \
                  [ord::dbu_to_microns [expr {[$box xMin] + $start * [[$row getSite] getWidth]}]] \
                  [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [expr {round($distance)}]] [$row getName]]
  incr cluster
}
close $report

global_connect
puts [format "spares: %d clusters of %d cells, %.3f um each, at most %.3f um from their grid points" \
        $cluster [expr {[llength $spare_cells] / 2}] [ord::dbu_to_microns $cluster_width] \
        [ord::dbu_to_microns [expr {round($worst)}]]]
