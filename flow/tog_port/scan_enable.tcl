# Buffer trees for scan_en and test_mode

set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# Levels, repeaters and largest fanout of the tree below a port
proc tree_shape {block port} {
  set nets [list [[$block findBTerm $port] getNet]]
  set levels 0
  set repeaters 0
  set widest 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          incr repeaters
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    set nets $next
    if {[llength $next]} {
      incr levels
    }
  }
  format "%d levels, %d buffers and inverters, largest fanout %d" $levels $repeaters $widest
}

# Timing-driven placement strings scan_en through a chain of some 30 buffers and
# inverters, one after another along the rows. They are taken out, every load
# goes back onto the port's net, and repair builds a tree afresh. A load that
# the chain reaches inverted would change its function, so it stops the step.
set port_net [[$block findBTerm scan_en] getNet]
puts "scan_en as placed: [tree_shape $block scan_en]"
set nets [list $port_net 0]
set repeaters {}
set loads {}
while {[llength $nets]} {
  set nets [lassign $nets net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend repeaters $inst
      lappend nets [[$inst findITerm Y] getNet] [expr {$inverted ^ [is_inverter $inst]}]
    } elseif {$inverted} {
      error "scan_enable.tcl: scan_en reaches [$inst getName] inverted"
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $port_net
}
foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The constraints hold both ports at 0 by case analysis, and repair leaves the
# nets of such ports unbuffered unless told.
estimate_parasitics -placement
repair_design -case_ports
puts "scan_en rebuilt: [tree_shape $block scan_en]"
puts "test_mode: [tree_shape $block test_mode]"
