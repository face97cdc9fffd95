# Utilization: standard cells, taps and macros over the core

source [file join [file dirname [info script]] load_layout.tcl]

# the specification's 63%, with room for what placement adds
set target 63.0
set tolerance 2.0

set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
lassign [core_box] core_left core_bottom core_right core_top
set core_area [expr {double($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * $area / $core_area}]

verdict check_utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "utilization %.1f%% (%.0f of %.0f um2), target %.0f%% +- %.0f" \
    $utilization [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] $target $tolerance]
