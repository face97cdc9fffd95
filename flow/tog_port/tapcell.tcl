# Taps and end caps around the macro columns

set block [ord::get_db_block]
set tap_master $::env(TAP_CELL_NAME)

proc overlaps {box area} {
  expr {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]}
}

# Blockages from the macro script: a channel ends at a macro's west edge, and the
# room beside a column ends at a macro's south or north edge.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set channels {}
set below {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach box $macro_boxes {
    if {[$area xMax] == [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      lappend channels $blockage
      break
    }
    if {([$area yMax] == [$box yMin] || [$area yMin] == [$box yMax])
        && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]} {
      lappend below $blockage
      break
    }
  }
}

# Rows under the room beside a column go, so that no row there lacks a tap.
set cut 0
foreach blockage $below {
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![overlaps $box $area]} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {([$area xMin] - [$box xMin]) / $step}]
    set east_start [expr {[$box xMin] + (([$area xMax] - [$box xMin] + $step - 1) / $step) * $step}]
    set east_sites [expr {([$box xMax] - $east_start) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
    }
    incr cut
  }
}
puts "Rows cut below the columns: $cut"

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The short rows in a channel keep their end caps, which are also their taps, so
# each channel is blocked row by row between them, in one blockage for each run of
# rows alike. A tap inside the channel that is no end cap stands in a row that goes
# on into the logic, which has taps of its own, and is removed.
set dbu [$block getDbUnitsPerMicron]
set end_cap [[[ord::get_db] findMaster $tap_master] getWidth]
set removed 0
foreach blockage $channels {
  set area [$blockage getBBox]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![overlaps $box $area]} continue
    set west [expr {[$box xMin] >= [$area xMin] ? [$box xMin] + $end_cap : [$area xMin]}]
    set east [expr {[$box xMax] <= [$area xMax] ? [$box xMax] - $end_cap : [$area xMax]}]
    lappend spans [list [$box yMin] [$box yMax] $west $east]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set box [$inst getBBox]
    if {![overlaps $box $area]} continue
    foreach span $spans {
      lassign $span bottom top west east
      if {[$box yMin] == $bottom && [$box xMax] > $west && [$box xMin] < $east} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  odb::dbBlockage_destroy $blockage
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span bottom top west east
    lassign [lindex $runs end] run_bottom run_top run_west run_east
    if {[llength $runs] && $run_top == $bottom && $run_west == $west && $run_east == $east} {
      lset runs end 1 $top
    } else {
      lappend runs $span
    }
  }
  foreach run $runs {
    lassign $run bottom top west east
    create_blockage -region [lmap value [list $west $bottom $east $top] { expr {$value / double($dbu)} }]
  }
}
puts "Taps removed from the channels: $removed"
