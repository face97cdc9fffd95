# Synthesis of one level, with the settings that tools.mk puts in the environment
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $reports

set_thread_count $::env(THREADS)

# slow corner, every threshold flavour, macros last
foreach flavour {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Every flop must have a scan twin of the same polarity (DFFHQN to SDFH), so the
# Q-only and falling-edge flops are barred, and so are latches. The asynchronous
# clear flop stays free for the reset synchronizers, the only RTL that asks for it. Clock
# gates come only from the RTL's wrappers. The thinnest cells stay out, as in the
# platform, to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICG*}

# The link store's 512 x 9 and the order's 256 x 8 arrays are flip-flops by design.
set_memory_limit 8192

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach assignment [split $::env(SYNTH_PARAMETERS)] {
  if {$assignment ne ""} {
    lappend parameters -parameter $assignment
  }
}
set blackboxes {}
foreach module [split $::env(SYNTH_BLACKBOXES)] {
  if {$module ne ""} {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top {*}$parameters {*}$blackboxes -ignore_assertions $::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, which the SDC
# names as a reference pin once the tree is built. A zero latency keeps the tree's
# depth out of the port paths here, as it will be there.
set_clock_latency 0 [all_clocks]

# Placement adds wire that the estimate cannot see, so synthesis aims about 40 ps
# short of the period and leaves that margin to the layout.
set_layout_estimate -figures {aim 0.946}

synthesize -effort $::env(SYNTH_EFFORT)

# results
write_netlist $out
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_self_check > $reports/self_check.txt
write_register_record $reports/registers.tsv

# threshold mix, held to at most 25% SLVT again after placement
set cells 0
set slvt 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $name]} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set share [expr {100.0 * $slvt / max(1, $cells)}]
puts [format "SLVT share: %.1f%% of %d cells" $share $cells]
if {$share > 25.0} {
  flow_warning [format "SLVT share %.1f%% is over 25%%" $share]
}
