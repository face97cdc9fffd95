# Taps out of the placement blockages at the spine's corners

# No cell stands in a blockage, so its taps serve nothing, and legalization
# refuses fixed cells under one.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "taps removed from placement blockages: $removed"
