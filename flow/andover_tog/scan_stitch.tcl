# The spine's scan chains, stitched by place after global placement

# Chains 32 to 37 take the clk flops and chain 38 the reg_clk flops, so no chain
# mixes the clocks or needs a lockup latch. Six clk chains keep each one shorter
# than a partition's chain, so that the partitions set the shift length.
# Each clock's flops are walked in one snake of row strips from the south edge,
# where the scan ports are, and cut into equal chains. SDFH has only QN, so the
# chains invert, which the shift test allows for.
set block [ord::get_db_block]
set strip_height [expr {10 * [[[lindex [$block getRows] 0] getBBox] dy]}]
set chains {clk {32 33 34 35 36 37} reg_clk {38}}

# clock port that a clock pin hangs from, through clock gates and buffers
proc clock_source {block iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc output_net {block inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "scan_stitch.tcl: [$inst getName] has no output"
}

# A scan port gets a buffer beside its pin, so that no chain's flop meets the
# wire outside. The tie cell that held an output low goes. An input's inner net
# is returned; an output's buffer is driven from core_net.
proc buffer_port {block port_name {core_net NULL}} {
  set port [$block findBTerm $port_name]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set driver [$old getFirstOutput]
    if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
    }
  }
  set outer [odb::dbNet_create $block $port_name]
  $port connect $outer
  set base [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $master "${base}_buffer"]
  if {[$port getIoType] eq "OUTPUT"} {
    set inner $core_net
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  } else {
    set inner [odb::dbNet_create $block "${base}_core"]
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }

  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set box [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$box xMin]), [$box xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$box yMin]), [$box yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}

# scan flops by clock
set by_clock {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  set source [clock_source $block [$inst findITerm CLK]]
  if {![dict exists $by_clock $source]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $source [list $x $y $inst]
}

# A synchronizer's first stage may sit inside a chain, but never at its end,
# where the scan output would be a second load on the crossing.
proc is_first_stage {inst} {
  string match {*stage_q\[0\]*} [$inst getName]
}

dict for {clock ports} $chains {
  set flops [dict get $by_clock $clock]
  set flop_count [llength $flops]
  set chain_count [llength $ports]
  if {$flop_count < $chain_count} {
    error "scan_stitch.tcl: only $flop_count scan flops on $clock"
  }

  # one snake over the whole core, strip by strip from the south
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set strip [expr {$y / $strip_height}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $ports $index]
    set first [expr {$index * $flop_count / $chain_count}]
    set last [expr {($index + 1) * $flop_count / $chain_count - 1}]
    set members [lrange $ordered $first $last]
    while {[is_first_stage [lindex $members end]]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    set net [buffer_port $block "scan_in\[$chain\]"]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [output_net $block $inst]
    }
    buffer_port $block "scan_out\[$chain\]" $net
    puts "Scan chain $chain ($clock): [llength $members] flops"
  }
}

# supplies of the port buffers
global_connect
