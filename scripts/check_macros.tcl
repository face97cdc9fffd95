# SRAM placement: count, orientation, columns against the east edge and keep-outs

source [file join [file dirname [info script]] load_layout.tcl]

set expected {fakeram_256x128 9 fakeram_256x64 3}
set channel 6.0
set slack 0.01

set misses {}
lassign [core_box] core_left core_bottom core_right core_top
set macros {}
set found {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
    dict incr found [[$inst getMaster] getName]
  }
}
foreach {master count} $expected {
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$have != $count} {
    lappend misses "$have of $master, not $count"
  }
}

# Orientation R0 keeps the pins, all on the macro's west edge, facing the logic.
set east 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend misses "$name is [$inst getOrient], not R0"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < $core_left || [$box yMin] < $core_bottom || [$box xMax] > $core_right || [$box yMax] > $core_top} {
    lappend misses "$name lies outside the core"
  }
  set east [expr {max($east, [$box xMax])}]

  # the channel on the pin side must be free of other macros
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    if {[$obox xMax] <= [$box xMin]} {
      set gap [microns [expr {[$box xMin] - [$obox xMax]}]]
      if {$gap < $channel - $slack} {
        lappend misses [format "%s has %.2f um to %s on its pin side" $name $gap [$other getName]]
      }
    } elseif {[$obox xMin] < [$box xMax]} {
      lappend misses "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] && $core_right - $east > 0.06 * $dbu} {
  lappend misses [format "the columns end %.2f um short of the east edge" [microns [expr {$core_right - $east}]]]
}

# Nothing over a macro, and only buffers, inverters and taps in its channel.
set channel_dbu [expr {round($channel * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set master_name [[$inst getMaster] getName]
  set allowed [expr {[is_physical $inst] || [regexp {^(BUF|INV|CKINV|HB)} $master_name]}]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box yMax] <= [$mbox yMin] || [$box yMin] >= [$mbox yMax]} continue
    if {[$box xMax] <= [$mbox xMin] - $channel_dbu || [$box xMin] >= [$mbox xMax]} continue
    if {[$box xMin] < [$mbox xMax] && [$box xMax] > [$mbox xMin]} {
      lappend misses "[$inst getName] overlaps [$macro getName]"
      incr intruders
    } elseif {!$allowed} {
      incr intruders
      if {$intruders <= 10} {
        lappend misses "[$inst getName] ($master_name) in the channel of [$macro getName]"
      }
    }
  }
}

foreach miss $misses {
  puts "  $miss"
}
verdict check_macros [expr {![llength $misses]}] \
  "[llength $macros] macros, R0, $channel um channels on the pin side; [llength $misses] misses, $intruders cells in keep-outs"
