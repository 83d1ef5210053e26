# TIMING ON GLOBAL ROUTES
foreach scene {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  puts [format "Global route, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $scene $setup $total $hold]
}
report_clock_skew -setup -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1
