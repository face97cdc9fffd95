# Before the tree: SRAM clocks off it, channels open to hold buffers

set block [ord::get_db_block]

# The boundary regions have placed their registers beside the pins. They go
# before the tree, because the hold buffers that the input registers need must
# stand beside them, and a region keeps every cell that is not a member out.
set regions 0
foreach region [$block getRegions] {
  if {[string match boundary_* [$region getName]]} {
    odb::dbRegion_destroy $region
    incr regions
  }
}
puts "Boundary regions released: $regions"

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers that feed them. Their clock pins come off the clock net
# now and join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# The channels on the macros' pin side were kept free of logic so far. Soft from
# here, they take the buffers that hold repair puts before the SRAM inputs.
set softened 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$area xMax] && [$box xMin] - [$area xMax] < [ord::microns_to_dbu 2.0]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      $blockage setSoft
      incr softened
      break
    }
  }
}
puts "Channel blockages made soft: $softened"
