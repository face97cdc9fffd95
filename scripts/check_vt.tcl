# Threshold mix: SLVT at most 25% of the cells

source [file join [file dirname [info script]] load_layout.tcl]

set limit 25.0

set counts {R 0 L 0 SL 0}
set total 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [is_physical $inst]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
  incr total
}
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]

puts [format "cells %d: SLVT %d, LVT %d, RVT %d" $total [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
verdict check_vt [expr {$share <= $limit}] [format "SLVT %.1f%% of cells, limit %.0f%%" $share $limit]
