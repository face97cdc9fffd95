# Buffer trees for scan_en and test_mode

# Both ports are held by case analysis in every mode, so repair would leave
# their nets unbuffered: scan_en on the four partitions and test_mode on every
# clock gate, across the die. Each gets a buffer at its pin, and the case
# analysis is lifted for the repair that follows; the next stage reads the
# constraints again.
set block [ord::get_db_block]
foreach name {scan_en test_mode} {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $name -location [list $x $y] \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  unset_case_analysis [get_ports $name]
}
