# Swap the spine's flip-flops for their scan twins

# The reset synchronizers' own flops reset asynchronously, have no scan twin and
# stay off the chains. A swapped flop keeps any station region of the flop it
# replaces.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name]} {
    lappend flops $inst
  } elseif {[string match DFFASRHQN* $master_name]} {
    incr kept
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    error "scan_swap.tcl: [$inst getName] is a $master_name, which has no scan twin"
  }
}

foreach flop $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$flop getMaster] getName] -> drive flavour
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  set name [$flop getName]
  set region [$flop getRegion]
  set nets {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
}
puts "Scan flops swapped in: [llength $flops], reset synchronizer flops kept: $kept"
