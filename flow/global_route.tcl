read_db $::env(INPUT_DB)
source flow/platform.tcl

set output_db $::env(OUTPUT_DB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $output_db]

set block [ord::get_db_block]
set start_time [clock seconds]
set allow_congestion [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)}]

# clocks
# the tree is taken as built once no register clock pin hangs on the clock port's own net; a placed database
# keeps ideal clocks, and the constraints then read the port budgets against the ideal edge
set clock_port_net [[$block findBTerm clk] getNet]
set ::clock_tree_built 1
foreach iterm [$clock_port_net getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    set ::clock_tree_built 0
    break
  }
}
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set rule_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr rule_nets
  }
}

# global route
# the clock keeps M4 to M7 and the non-default rule that the tree builder gave its nets. The adjustments are the
# placement estimate's, so that the two overflow figures compare: M2 and M3 keep the platform's 25% for pin
# access, M4 keeps 20% for the macro pin stubs, and M5 to M7, which carry the long wires over the macros and
# already lose a fifth of their tracks to the straps, keep 15%
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15

pin_access
set congestion_file $report_dir/congestion.rpt
set grt_arguments [list -verbose -congestion_report_file $congestion_file]
if {$allow_congestion} {
  lappend grt_arguments -allow_congestion
}
# each round of congestion removal takes about four minutes on this design, so a look at a congested placement
# can cut them short
if {[info exists ::env(GRT_ITERATIONS)] && $::env(GRT_ITERATIONS) ne ""} {
  lappend grt_arguments -congestion_iterations $::env(GRT_ITERATIONS)
}
tee -variable grt_output [concat global_route $grt_arguments]
set grt_minutes [expr {([clock seconds] - $start_time) / 60.0}]

# repair and clock balance on global-route parasitics
# the routed scan enable and scan chain nets of r21 broke the slew limit at 532 pins that the placement estimate
# had passed, so slew and load are repaired again on these parasitics, with a margin of 20% since these found
# only 10 of those nets; the repair routes its new nets itself, and the legalizer's moves are routed again after it.
# the tree was balanced on the placement estimate, and in r21 its routed arrivals came out 3 to 88 ps later than
# estimated (sd 14 ps), most where its nets cross the crowded spine and bank 1's row. Global-route parasitics
# followed the routed ones there with a residual of sd 7 ps, so the tree is balanced again on them. A resized
# cell's nets can only be estimated again from placement, so each cluster keeps the difference that the global
# route made to it as an offset, and the balance runs on the placement estimate with those offsets; the
# global-route estimate is read again at the end. The repair comes first, since the sizes that the balance sets
# through the database leave the estimate in a state that the resizer refuses (EST-0104). GRT_REPAIR=0 skips both.
set balance_report {}
set clock_balanced 0
set incremental_output ""
if {$::clock_tree_built && !([info exists ::env(GRT_REPAIR)] && $::env(GRT_REPAIR) eq "0")} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL* TIE* TAPCELL* FILLER* DECAP*}
  set incremental_arguments [list -end_incremental -verbose]
  if {$allow_congestion} {
    lappend incremental_arguments -allow_congestion
  }
  estimate_parasitics -global_routing
  repair_design -slew_margin 20
  global_route -start_incremental
  detailed_placement -max_displacement {20 20}
  tee -variable repair_output [concat global_route $incremental_arguments]

  set db [ord::get_db]
  set kept_gates {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      if {![$pin is_top_level_port]} {
        lappend kept_gates [[sta::sta_to_db_pin $pin] getInst]
      }
    }
  }
  unset_timing_derate
  estimate_parasitics -global_routing
  source flow/clock_balance.tcl
  collect_levels
  set clocked_cells [clocked_cells]
  set_disable_timing $clocked_cells
  balance_round "global" 0
  set routed_times [cluster_times $cluster_list]
  estimate_parasitics -placement
  read_wires
  foreach cluster $cluster_list routed $routed_times estimated [cluster_times $cluster_list] {
    dict set wire_offsets [lindex $cluster 0] [expr {$routed - $estimated}]
  }
  set_targets
  balance_round "sized" 1
  balance_round "trimmed" 1
  balance_round "trimmed" 1 {leaf}
  unset_disable_timing $clocked_cells
  global_route -start_incremental
  detailed_placement -max_displacement {20 20}
  set violations [check_placement -verbose]
  if {$violations > 0} {
    utl::error FLW 46 "$violations placement violations after the repair and clock balance"
  }
  tee -variable incremental_output [concat global_route $incremental_arguments]
  set incremental_output "$repair_output\n$incremental_output"
  set wire_offsets {}
  estimate_parasitics -global_routing
  set_disable_timing $clocked_cells
  balance_round "rerouted" 0
  unset_disable_timing $clocked_cells
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set clock_balanced 1
}

set overflow_rows {}
set in_table 0
# the last congestion table is that of the incremental route after the clock balance, where one ran
foreach line [split "$grt_output\n$incremental_output" \n] {
  if {[string match {*GRT-0096*} $line]} {
    set overflow_rows {}
    set in_table 1
  } elseif {$in_table && [regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line \
      -> layer resource demand usage max_h max_v overflow]} {
    lappend overflow_rows [list $layer $resource $demand $usage $overflow]
    if {$layer eq "Total"} {
      set in_table 0
    }
  }
}
if {[llength $overflow_rows] == 0 || [lindex $overflow_rows end 0] ne "Total"} {
  utl::error FLW 40 "no final congestion table in the global route output"
}
set total_overflow [lindex $overflow_rows end 4]

# under congestion the global router takes the non-default rule off clock nets, with a warning for each
set dropped_rules [llength [regexp -all -inline {GRT-0273} $grt_output]]

# overflow by place
# the congestion report lists each overflowing gcell, and is written only when there is one; it is summed into
# 20 um bins, north row first
set bin 20.0
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set columns [expr {int(ceil([$die dx] / $dbu / $bin))}]
set rows [expr {int(ceil([$die dy] / $dbu / $bin))}]
set overflow_bins [dict create]
set congestion_lines {}
if {$total_overflow > 0 || [file exists $congestion_file]} {
  set handle [open $congestion_file]
  set congestion_lines [split [read $handle] \n]
  close $handle
}
set direction ""
foreach line $congestion_lines {
  if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} continue
  if {[regexp {^\s+(srcs:|comment: capacity:\d+ usage:\d+ overflow:(\d+))} $line -> field overflow]} {
    if {$field ne "srcs:"} {
      set gcell_overflow $overflow
    }
    continue
  }
  if {[regexp {^\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
    set column [expr {min($columns - 1, int(($x1 + $x2) / 2.0 / $bin))}]
    set row [expr {min($rows - 1, int(($y1 + $y2) / 2.0 / $bin))}]
    dict incr overflow_bins "$direction $column $row" $gcell_overflow
    continue
  }
  if {$line ne ""} {
    utl::error FLW 41 "unparsed line in $congestion_file: $line"
  }
}

set handle [open $report_dir/congestion_grid.txt w]
foreach direction {Horizontal Vertical} {
  set sum 0
  dict for {key overflow} $overflow_bins {
    if {[lindex $key 0] eq $direction} {
      incr sum $overflow
    }
  }
  puts $handle "$direction overflow of the reported gcells, $sum in all, in [format %.0f $bin] um bins\
    (lower left corner of each bin, north row first)"
  set header [format "%8s" "y \\ x"]
  for {set column 0} {$column < $columns} {incr column} {
    append header [format "%7d" [expr {int($column * $bin)}]]
  }
  puts $handle $header
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set text [format "%8d" [expr {int($row * $bin)}]]
    for {set column 0} {$column < $columns} {incr column} {
      set key "$direction $column $row"
      append text [format "%7d" [expr {[dict exists $overflow_bins $key] ? [dict get $overflow_bins $key] : 0}]]
    }
    puts $handle $text
  }
  puts $handle ""
}
close $handle

# antennas
# the platform's technology LEF has no antenna rules and its library no diode, and repair_antennas with no diode
# to insert throws the global route away (EST-0005 at the next estimate), so the repair runs only where a rule
# and a diode exist
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
set diodes 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    }
  }
}
set antenna_repaired 0
if {$antenna_rules > 0 && $diodes > 0} {
  set antenna_arguments [list -iterations 5 -ratio_margin 30]
  if {$allow_congestion} {
    lappend antenna_arguments -allow_congestion
  }
  set antenna_repaired [repair_antennas {*}$antenna_arguments]
  if {$antenna_repaired} {
    set violations [check_placement -verbose]
    if {$violations > 0} {
      utl::error FLW 42 "$violations placement violations after antenna repair"
    }
  }
}
write_guides [file rootname $output_db].guide

# the globally routed database and its guides let the detailed route be run again on its own
write_db $output_db

# timing at global route
# a route left with overflow has no parasitics to estimate (EST-0005), and the placement estimate stands in
set parasitics_source global_routing
if {[catch {estimate_parasitics -global_routing} message]} {
  utl::warn FLW 45 "no global-route parasitics ($message); timing from the placement estimate"
  estimate_parasitics -placement
  set parasitics_source placement
}
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/grt_hold_paths.txt
tee -quiet -variable grt_wire_length {report_wire_length -summary -global_route}

proc wire_length_total {table} {
  set total 0.0
  foreach {line length} [regexp -all -inline -line {^M\d+\s+([\d.]+)um} $table] {
    set total [expr {$total + $length}]
  }
  return $total
}

set handle [open $report_dir/global_route.txt w]
puts $handle [format "runtime %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
puts $handle "clock tree [expr {$::clock_tree_built ? {built, clocks propagated} : {not built, clocks ideal}}],\
  $rule_nets nets with a non-default rule, $dropped_rules of them routed without it (GRT-0273)"
puts $handle ""
puts $handle [format "%-6s %10s %10s %7s %9s" layer resource demand usage overflow]
foreach row $overflow_rows {
  lassign $row layer resource demand usage overflow
  puts $handle [format "%-6s %10d %10d %6.2f%% %9d" $layer $resource $demand $usage $overflow]
}
puts $handle ""
if {$clock_balanced} {
  puts $handle "clock balance on global-route parasitics, nominal delays:"
  puts $handle [join $balance_report \n]
  puts $handle ""
}
puts $handle "parasitics from $parasitics_source"
puts $handle [format "setup at %s worst %.1f ps tns %.1f ps, hold worst %.1f ps tns %.1f ps" \
  $corners $setup_worst $setup_total $hold_worst $hold_total]
if {$antenna_rules == 0 || $diodes == 0} {
  puts $handle "antenna repair not run: $antenna_rules layers with antenna rules, $diodes diode cells"
} else {
  puts $handle "antenna repair [expr {$antenna_repaired ? {inserted diodes} : {inserted nothing}}]"
}
puts $handle ""
puts $handle [string trim [regsub {\[INFO GRT-\d+\] } $grt_wire_length {}]]
puts $handle [format "total %.0f um" [wire_length_total $grt_wire_length]]
close $handle

if {$total_overflow > 0} {
  set message "global route overflow $total_overflow"
  if {$allow_congestion} {
    utl::warn FLW 43 $message
  } else {
    utl::error FLW 44 $message
  }
}
