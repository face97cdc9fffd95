# Eight scan chains, stitched by place after global placement

# SDFH has only QN, so every stage of a chain inverts, which the shift test allows
# for. All scan flops are in clk, so no chain needs a lockup latch.
set block [ord::get_db_block]
set chain_count 8
set strip_height [expr {10 * [[[lindex [$block getRows] 0] getBBox] dy]}]

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch.tcl: only $flop_count scan flops"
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

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Net that the chain's first flop reads: behind the port's buffer, if it has one.
proc scan_in_net {block port_name} {
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [output_net $block [[lindex $loads 0] getInst]]
  }
  return [buffer_port $block $port_name]
}

# A port that placement left unbuffered, because its net was tied or unread, gets
# a buffer beside its pin, so that no chain's flop meets the wire outside. An
# input's loads move behind the buffer, and its inner net is returned; an output's
# buffer is driven from core_net. The new names carry no brackets, which DEF
# readers take for bus bits.
proc buffer_port {block port_name {core_net NULL}} {
  set port [$block findBTerm $port_name]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set base [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $master "${base}_buffer"]
  set outer [$port getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block $port_name]
    $port connect $outer
  }
  if {[$port getIoType] eq "OUTPUT"} {
    set inner $core_net
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  } else {
    set inner [odb::dbNet_create $block "${base}_core"]
    foreach load [$outer getITerms] {
      set pin [[$load getMTerm] getName]
      set inst [$load getInst]
      $load disconnect
      [$inst findITerm $pin] connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }

  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set box [$block getCoreArea]
  set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$box yMin]), [$box yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}

# Joins the last flop to the port, through the port's buffer if it has one, and
# removes the tie cell that held the output low.
proc join_scan_out {block port_name net} {
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  set pin_to_move $port
  if {$old ne "NULL"} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set pin_to_move $iterm
          set old [$iterm getNet]
        }
      }
    }
  }
  if {$pin_to_move eq $port} {
    $port disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] <= 1} {
      set driver [$old getFirstOutput]
      odb::dbNet_destroy $old
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
    }
    buffer_port $block $port_name $net
    return
  }
  $pin_to_move disconnect
  $pin_to_move connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    set driver [$old getFirstOutput]
    odb::dbNet_destroy $old
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
}

# Equal bands from south to north, each walked in an even number of strips that
# turn at the ends, so that a chain starts and ends at the west side of its band,
# nearest its ports.
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set base [lindex $band 0 1]
  set height [expr {[lindex $band end 1] - $base + 1}]
  set strips [expr {2 * max(1, round($height / (2.0 * $strip_height)))}]
  set keyed {}
  foreach flop $band {
    lassign $flop x y inst
    set strip [expr {min($strips - 1, ($y - $base) * $strips / $height)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set net [scan_in_net $block "scan_in\[$chain\]"]
  foreach entry $ordered {
    set inst [lindex $entry 2]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $block $inst]
  }
  join_scan_out $block "scan_out\[$chain\]" $net
  puts "Scan chain $chain: [llength $ordered] flops"
}

# supplies of the port buffers
global_connect
