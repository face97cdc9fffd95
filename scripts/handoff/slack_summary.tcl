# Slack of setup and hold, overall and at the worst end of each path group, for
# the read-back of a written SDC

proc write_slack_summary {file} {
  set rows {}
  foreach {check side} {setup max hold min} {
    lappend rows [format "%s,worst,,%.3f" $check [worst_slack -$side]]
    lappend rows [format "%s,total,,%.3f" $check [total_negative_slack -$side]]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
      lappend rows [format "%s,%s,%s,%.3f" $check $clock [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
  set out [open $file w]
  puts $out "check,group,endpoint,ps"
  puts $out [join [lsort $rows] \n]
  close $out
}
