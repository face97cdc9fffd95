# SRAM columns against the east edge, pins facing west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Each column, west to east, lists its macros north to south. The header and link
# store stands nearest the logic, and each bank has a short column of two data
# macros beside a tall one of two data macros over its check macro.
set columns {
  {hdr link}
  {bank0_data2 bank0_data3}
  {bank0_data0 bank0_data1 bank0_check}
  {bank1_data2 bank1_data3}
  {bank1_data0 bank1_data1 bank1_check}
}
set channel 6.0
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_pitch [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}

# The role of a macro from its instance name, as u_bank1_data2 or g_bank[1].g_data[2]
proc macro_role {name} {
  set name [string map {\\ {}} $name]
  if {[string match *u_hdr_ram* $name]} {
    return hdr
  }
  if {[string match *u_link_ram* $name]} {
    return link
  }
  if {[regexp {bank\[?([0-9])\]?.*data\[?([0-9])\]?} $name -> bank index]} {
    return bank${bank}_data$index
  }
  if {[regexp {bank\[?([0-9])\]?.*check} $name -> bank]} {
    return bank${bank}_check
  }
  return ""
}

proc find_macro {macros role} {
  set found {}
  foreach inst $macros {
    if {[macro_role [$inst getName]] eq $role} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: [llength $found] macros take the place of $role"
  }
  return [lindex $found 0]
}

proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# place columns from the east edge inwards
set placed {}
set east $core_right
set column_boxes {}
foreach column [lreverse $columns] {
  set insts [lmap role $column { find_macro $macros $role }]
  set width 0.0
  foreach inst $insts {
    set width [expr {max($width, [[$inst getMaster] getWidth] / double($dbu))}]
  }
  set left [snap_down [expr {$east - $width}] $core_left $site_width]

  # Macro pins sit 60 nm above a multiple of 48 nm, so a bottom edge on that
  # multiple puts every pin on an M4 track.
  set top [snap_down $core_top 0.0 $track_pitch]
  foreach inst $insts {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set bottom [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend placed [$inst getName]
    set top $bottom
  }
  lappend column_boxes [list $left $top [expr {$left + $width}]]
  set east [expr {$left - $channel}]
}

if {[llength $placed] != [llength $macros]} {
  error "macros.tcl: placed [llength $placed] of [llength $macros] macros"
}

# The channels on the pin side stay free of logic, for pin access and, once the
# clock tree is built, hold buffers. Below a column the room is left to the logic
# where it opens to the west and is wide enough, and blocked where a taller column
# closes it in.
set lowest_west $core_top
set previous_right ""
foreach box [lreverse $column_boxes] {
  lassign $box left bottom right
  set channel_west [expr {$previous_right eq "" ? $left - $channel : $previous_right}]
  create_blockage -region [list $channel_west $bottom $left $core_top]
  set enclosed [expr {$bottom < $lowest_west - 1e-6 ? 0 : 1}]
  if {$bottom - $core_bottom < 10.0 || $enclosed} {
    create_blockage -region [list $channel_west $core_bottom $right $bottom]
  }
  set lowest_west [expr {min($lowest_west, $bottom)}]
  set previous_right $right
}
