# Reads the layout named by CHECK_DEF with the flow's LEF files, for the check scripts

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The core as the flow set it. A DEF does not record it, and the outline of the
# rows is smaller here, because the rows stop at the last macro column.
proc core_box {} {
  if {[info exists ::env(CORE_AREA)] && [llength $::env(CORE_AREA)] == 4} {
    return [lmap value $::env(CORE_AREA) { expr {round($value * $::dbu)} }]
  }
  set core [$::block getCoreArea]
  list [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# One verdict line, and a non-zero exit on a miss
proc verdict {check pass text} {
  puts "$check: [expr {$pass ? {PASS} : {FAIL}}] $text"
  if {!$pass} {
    exit 1
  }
}

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match DECAP* [[$inst getMaster] getName]] || [string match FILLER* [[$inst getMaster] getName]]}
}
