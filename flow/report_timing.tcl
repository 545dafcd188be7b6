read_db $::env(INPUT_DB)
source flow/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNERS)
set report_dir $::env(REPORT_DIR)
set name ${mode}_$corner
file mkdir $report_dir

# clocks
# after the tree, no register clock pin hangs on the clock port's own net. The port budgets then count from the
# tree's mean arrival, read with the wires estimated as in the repair after the tree, and the clocks are propagated.
# A placed database keeps ideal clocks.
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    set ::clock_tree_built 0
    break
  }
}
if {$::clock_tree_built} {
  estimate_parasitics -placement
}
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, so every gated register would be
# unclocked in shift. scan_en is left free here instead, and both inputs of every scan flop are timed at the shift clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

estimate_parasitics -placement

# paths
set report $report_dir/$name.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# scan ports, one path for each chain
report_checks -path_delay max -to [get_ports scan_out*] -group_path_count 16 -format end -digits 1 >> $report
report_checks -path_delay min -from [get_ports scan_in*] -group_path_count 16 -format end -digits 1 >> $report

# constraint coverage
set check_file $report_dir/$name.check_setup.txt
check_setup -verbose > $check_file
set handle [open $check_file]
set problems 0
foreach line [split [read $handle] \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} {
    incr problems $count
  } elseif {$line ne "" && ![string match { *} $line]} {
    error "unparsed line in $check_file: $line"
  }
}
close $handle

# summary
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_failing [sta::endpoint_violation_count max]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_failing [sta::endpoint_violation_count min]

set handle [open $report_dir/$name.summary w]
puts $handle [format "%-5s %-2s  setup worst %7.1f ps tns %9.1f ps failing %6d  hold worst %7.1f ps tns %9.1f ps failing %6d  check_setup %d" \
  $mode $corner $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing $problems]
close $handle
