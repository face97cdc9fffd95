# Scan: every flop a scan flop, eight whole chains, enables on scan_en and test_mode

source [file join [file dirname [info script]] load_layout.tcl]

set chain_count 8
set misses {}

proc has_pin {inst pin} {
  expr {[[$inst getMaster] findMTerm $pin] ne "NULL"}
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# The port that drives a net, looking back through buffers and pairs of inverters
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [expr {$inversions % 2 ? "" : [[lindex $ports 0] getName]}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    if {[string match *INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# SI pins and scan outputs that a net reaches, looking forward through buffers and
# pairs of inverters. Functional loads are passed over.
proc chain_loads {net} {
  set scan_inputs {}
  set ports {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inversions]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]] && !($inversions % 2)} {
        lappend ports [$port getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && !($inversions % 2)} {
        lappend scan_inputs $inst
      } elseif {[is_buffer $inst] && $pin eq "A" && $inversions < 8} {
        set step [string match *INV* [[$inst getMaster] getName]]
        lappend nets [[$inst findITerm Y] getNet] [expr {$inversions + $step}]
      }
    }
  }
  list $scan_inputs $ports
}

# every flop is a scan flop, and every enable comes from its port
set flops {}
set plain 0
set gates 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![has_pin $inst CLK]} continue
  if {[has_pin $inst GCLK]} {
    incr gates
    if {[source_port [[$inst findITerm SE] getNet]] ne "test_mode"} {
      lappend misses "clock gate [$inst getName] has SE off test_mode"
    }
    continue
  }
  if {![has_pin $inst SI] || ![has_pin $inst SE]} {
    incr plain
    if {$plain <= 10} {
      lappend misses "[$inst getName] ([[$inst getMaster] getName]) is no scan flop"
    }
    continue
  }
  lappend flops $inst
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend misses "[$inst getName] has SE off scan_en"
  }
}

# walk each chain from scan_in to scan_out
set seen [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  while 1 {
    lassign [chain_loads $net] scan_inputs ports
    if {[llength $scan_inputs] + [llength $ports] != 1} {
      lappend misses "chain $chain splits or ends after $length flops"
      break
    }
    if {[llength $ports]} {
      if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
        lappend misses "chain $chain ends at [lindex $ports 0]"
      }
      break
    }
    set flop [lindex $scan_inputs 0]
    if {[dict exists $seen [$flop getName]]} {
      lappend misses "chain $chain meets [$flop getName] again"
      break
    }
    dict set seen [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}
set unchained [expr {[llength $flops] - [dict size $seen]}]
if {$unchained} {
  lappend misses "$unchained scan flops on no chain"
}

foreach miss [lrange $misses 0 19] {
  puts "  $miss"
}
verdict check_scan [expr {![llength $misses]}] \
  "[llength $flops] scan flops, $plain plain flops, $gates clock gates; chains of [join $lengths {, }]; [llength $misses] misses"
