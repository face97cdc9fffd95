# Placement repair's new cells into the boundary regions whose registers they serve

# Repair and the tree add cells that join no region, and legalization would put
# them outside, away from the registers that they drive. A cell joins a region
# when every load that it drives is in that region and it stands within 20 um
# of the region's box, which takes in the hold buffers of the input registers.
# Port buffers and repeaters further out stay outside.
proc join_regions {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 20.0]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed]} continue
      if {[[$inst getMaster] getType] ne "CORE"} continue
      set region ""
      set loads 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getBTermCount] > 0} {
          set region "none"
          break
        }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set load_region [[$load getInst] getRegion]
          if {$load_region eq "NULL" || ($region ne "" && $load_region ne $region)} {
            set region "none"
            break
          }
          set region $load_region
          incr loads
        }
      }
      if {$loads == 0 || $region eq "none"} continue
      set box [lindex [$region getBoundaries] 0]
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
          && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
        $region addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "cells that joined a boundary region: $joined"
}

join_regions
