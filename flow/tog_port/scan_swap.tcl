# Swap every flip-flop for its scan twin

# DFFHQN and SDFH both store the data and drive QN, so the swap keeps the polarity.
# A plain flop without a twin stops the step. Clock gates keep test_mode on their SE.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    error "scan_swap.tcl: [$inst getName] is a $master_name, which has no scan twin"
  }
}

foreach flop $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$flop getMaster] getName] -> drive flavour
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  set name [$flop getName]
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
}
puts "Scan flops swapped in: [llength $flops]"
