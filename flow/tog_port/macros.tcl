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

# Stacked macros stand 2.16 um apart, the two halos of their rows. The lowest pin
# and the ground bar of a macro lie within 48 nm of its south edge, which an
# abutting macro's M4 obstruction leaves without legal access, and the gap also
# lets a few wires cross the column on M2 and M4.
set stack_gap 2.16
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

# Place columns from the east edge inwards, each centred between the south and
# north edges of the core. The macros block M1 to M4, so across a column only M6
# runs east-west, and the 1,150 data wires of each bank must pass every column to
# its west. A centred column leaves a strip above and below it where these buses
# pass on all layers: at placement the global route's overflow fell from 1,768
# tracks with the columns hung from the north edge to 418.
# Macro pins sit 60 nm above a multiple of 48 nm, so a bottom edge on that
# multiple puts every pin on an M4 track.
set placed {}
set east $core_right
set column_boxes {}
foreach roles [lreverse $columns] {
  set insts [lmap role $roles { find_macro $macros $role }]
  set width 0.0
  set height 0.0
  foreach inst $insts {
    set width [expr {max($width, [[$inst getMaster] getWidth] / double($dbu))}]
    set height [expr {$height + [[$inst getMaster] getHeight] / double($dbu)}]
  }
  set height [expr {$height + ([llength $insts] - 1) * $stack_gap}]
  set left [snap_down [expr {$east - $width}] $core_left $site_width]
  set bottom [snap_down [expr {($core_top + $core_bottom - $height) / 2}] 0.0 $track_pitch]
  set top [expr {$bottom + $height}]
  lappend column_boxes [list $left $bottom [expr {$left + $width}] $top]
  foreach inst $insts {
    set top [expr {$top - [[$inst getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $left $top] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend placed [$inst getName]
    set top [expr {$top - $stack_gap}]
  }
  set east [expr {$left - $channel}]
}

if {[llength $placed] != [llength $macros]} {
  error "macros.tcl: placed [llength $placed] of [llength $macros] macros"
}

# The channels on the pin side stay free of logic, for pin access and, once the
# clock tree is built, hold buffers. The room above or below a column is left to
# the logic where some of its height opens to the west, past every column
# nearer the logic. A strip under 14 um tall is blocked, because its short rows
# would get no taps, and so is room that the columns to the west close off.
set minimum_strip 14.0
set western {}
set previous_right ""
foreach box [lreverse $column_boxes] {
  lassign $box left bottom right top
  set channel_west [expr {$previous_right eq "" ? $left - $channel : $previous_right}]
  create_blockage -region [list $channel_west $bottom $left $top]
  foreach room [list [list $core_bottom $bottom] [list $top $core_top]] {
    lassign $room low high
    set open [expr {$high - $low >= $minimum_strip}]
    if {$open} {
      # the heights of the room that the columns to the west leave open
      set free [list $room]
      foreach span $western {
        lassign $span span_low span_high
        set rest {}
        foreach piece $free {
          lassign $piece piece_low piece_high
          if {$span_low > $piece_low} {
            lappend rest [list $piece_low [expr {min($piece_high, $span_low)}]]
          }
          if {$span_high < $piece_high} {
            lappend rest [list [expr {max($piece_low, $span_high)}] $piece_high]
          }
        }
        set free [lmap piece $rest { if {[lindex $piece 1] - [lindex $piece 0] > 1e-6} { set piece } else continue }]
      }
      set open [expr {[llength $free] > 0}]
    }
    if {!$open} {
      create_blockage -region [list $channel_west $low $right $high]
    }
  }
  lappend western [list $bottom $top]
  set previous_right $right
}
