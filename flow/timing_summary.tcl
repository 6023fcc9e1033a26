# TIMING SUMMARY
report_tns -max -digits 1
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
    puts [format "timing: %s %s worst slack %.1f ps at %s" $corner $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
puts [format "timing: %d setup and %d hold endpoints failing" \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
foreach clock {clk fb_clk pclk} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -path_group $clock -sort_by_slack -group_path_count 1] 0]
  if {$path ne ""} { puts [format "timing: slow setup worst slack of %s %.1f ps" $clock [get_property $path slack]] }
}
