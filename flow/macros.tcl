# ============================================================================
# macros.tcl : SRAM row along the north edge
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ---------------------------------------------------------------- find macros
# Each macro is known by its master and the unit that holds it. Names sort
# window 0 before window 1 and bank 0 before bank 1. The level's settings
# give the number of window macros.
set roles [list \
  keys       fakeram_256x64   u_assoc_lookup     1 \
  state      fakeram_256x64   u_reorder_manager  1 \
  window     fakeram_256x128  u_reorder_manager  $::env(SRAM_WINDOW_MACROS) \
  buffer     fakeram_256x128  u_chunk_buffer     4 \
  port_map   fakeram7_256x32  u_session_stage    1]

set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set matched 0
  foreach {role master unit count} $roles {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${unit}\\\\?\[./\]" [$inst getName]]} {
      dict lappend found $role $inst
      set matched 1
    }
  }
  if {!$matched} {
    error "macros: [$inst getName] ([[$inst getMaster] getName]) has no place in the row"
  }
}
foreach {role master unit count} $roles {
  set insts [expr {[dict exists $found $role] ? [dict get $found $role] : {}}]
  if {[llength $insts] != $count} {
    error "macros: expected $count $master under $unit for $role, found [llength $insts]"
  }
  set by_name [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]]
  dict set found $role [lmap entry $by_name { lindex $entry 1 }]
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}
proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

set keys      [dict get $found keys]
set state     [dict get $found state]
set windows   [dict get $found window]
set buffers   [dict get $found buffer]
set port_map  [dict get $found port_map]

# The 256x128 macros stand in pairs that face their pins across a channel.
# With an odd count the first window macro stands alone, its pins facing the
# logic west of it.
set wide_macros [concat $windows $buffers]
set lone_macro {}
if {[llength $wide_macros] % 2} {
  set lone_macro [lindex $wide_macros 0]
  set wide_macros [lrange $wide_macros 1 end]
}
set pairs [expr {[llength $wide_macros] / 2}]

# ---------------------------------------------------------------- channel width
# A channel takes the facing pin edges of two 256x128 macros. Their pins leave
# the channel southwards on the vertical layers M3, M5 and M7, and are given
# half of those tracks: 2 x 267 pins over half of 64.2 tracks per um needs
# 16.6 um, rounded up to whole sites.
set vertical_tracks_per_um 0.0
foreach layer_name {M3 M5 M7} {
  set vertical_tracks_per_um [expr {$vertical_tracks_per_um + 1.0 / [ord::dbu_to_microns [[$tech findLayer $layer_name] getPitch]]}]
}
set channel_pins [expr {[signal_pins [lindex $wide_macros 0]] + [signal_pins [lindex $wide_macros 1]]}]
set site_width   [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set channel      [expr {ceil($channel_pins / (0.5 * $vertical_tracks_per_um) / $site_width) * $site_width}]
puts [format "macros: %d pins a channel, %.1f vertical tracks/um, channel %.3f um" \
        $channel_pins $vertical_tracks_per_um $channel]

# ---------------------------------------------------------------- row layout
set core      [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_top  [ord::dbu_to_microns [$core yMax]]

# The width left between the macros and the channels goes to two gaps, in
# proportion to the macro pins that face them: the lookup and reorder logic
# beside the keys and state column (278 pins, and a lone window macro's), the
# session stage beside the port map (75 pins). A 261.36 um core with nine
# macros leaves 86 um, split 67.8 and 18.3 um.
set macro_width 0.0
foreach inst [concat $keys $windows $buffers $port_map] {
  set macro_width [expr {$macro_width + [width_of $inst]}]
}
# Macros that stand back to back, or one above the other, keep this far
# apart. Their M4 supply bars stop 48 nm short of the macro edge, and the
# kit wants 72 nm between wide M4 shapes, the obstructions included.
set m4_pitch   [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]
set macro_gap  [expr {2 * $m4_pitch}]

set back_to_back [expr {$pairs - 1 + [llength $lone_macro]}]
set free       [expr {$core_east - $core_west - $macro_width - $pairs * $channel - $back_to_back * $macro_gap}]
set west_pins  [expr {[signal_pins [lindex $keys 0]] + [signal_pins [lindex $state 0]]}]
foreach inst $lone_macro {
  set west_pins [expr {$west_pins + [signal_pins $inst]}]
}
set east_pins  [signal_pins [lindex $port_map 0]]
set east_gap   [expr {round($free * $east_pins / double($west_pins + $east_pins) / $site_width) * $site_width}]
set west_gap   [expr {$free - $east_gap}]
if {$west_gap < 0 || $east_gap < 0} {
  error "macros: core too narrow for the macro row ($free um left)"
}
puts [format "macros: %.3f um of macros, gaps %.3f um west and %.3f um east" $macro_width $west_gap $east_gap]

# M4 pins sit on M4 tracks when the macro origin is on the M4 pitch, and the
# origin is kept on the site grid. Each macro starts on the first site at or
# after the point given, so abutting macros never overlap.
proc place_in_row {inst orientation x top} {
  set site_width [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  set m4_pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  set y [expr {floor(($top - [height_of $inst]) / $m4_pitch + 1e-6) * $m4_pitch}]
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
  return [ord::dbu_to_microns [[$inst getBBox] xMax]]
}

# West to east. R0 has its pins on the west edge, MY on the east edge.
set keys_east [place_in_row [lindex $keys 0] MY $core_west $core_top]
set keys_south [ord::dbu_to_microns [[[lindex $keys 0] getBBox] yMin]]
place_in_row [lindex $state 0] MY $core_west [expr {$keys_south - $macro_gap}]
set x [expr {$keys_east + $west_gap}]

foreach inst $lone_macro {
  set x [expr {[place_in_row $inst R0 $x $core_top] + $macro_gap}]
}

set channels {}
foreach {west_macro east_macro} $wide_macros {
  if {$west_macro ne [lindex $wide_macros 0]} {
    set x [expr {$x + $macro_gap}]
  }
  set channel_west [place_in_row $west_macro MY $x $core_top]
  set x [place_in_row $east_macro R0 [expr {$channel_west + $channel}] $core_top]
  lappend channels [list $channel_west [ord::dbu_to_microns [[$east_macro getBBox] xMin]] \
                      [ord::dbu_to_microns [[$west_macro getBBox] yMin]]]
}

set port_map_west [expr {floor(($core_east - [width_of [lindex $port_map 0]]) / $site_width + 1e-6) * $site_width}]
if {$port_map_west < $x} {
  error "macros: port map overlaps bank 1 by [expr {$x - $port_map_west}] um"
}
place_in_row [lindex $port_map 0] R0 $port_map_west $core_top

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------- channels
# Soft blockages keep global placement out of the pin channels and leave them
# to the router. Legalization and repair may still use them.
foreach channel_box $channels {
  lassign $channel_box x_from x_to y_from
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x_from] [ord::microns_to_dbu $y_from] \
    [ord::microns_to_dbu $x_to] [ord::microns_to_dbu $core_top]]
  $blockage setSoft
  puts [format "macros: channel %.3f to %.3f um, soft blockage" $x_from $x_to]
}
