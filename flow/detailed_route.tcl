read_db $::env(INPUT_DB)
source flow/platform.tcl

set output_db $::env(OUTPUT_DB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $output_db]
set allow_congestion [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)}]

# the guides of the global route stage, or those that an ECO database keeps; the clock keeps M4 to M7 as there
set_routing_layers -signal M2-M7 -clock M4-M7
set guide_file [file rootname $::env(INPUT_DB)].guide
if {[file exists $guide_file]} {
  read_guides $guide_file
}

# pins that lost their access points in an earlier attempt of an ECO route; their nets are routed again
if {[info exists ::env(LOST_ACCESS)] && [file exists $::env(LOST_ACCESS)]} {
  set block [ord::get_db_block]
  set handle [open $::env(LOST_ACCESS)]
  foreach pin [split [string trim [read $handle]] \n] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 48 "no connected pin $pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $handle
}

proc wire_length_total {table} {
  set total 0.0
  foreach {line length} [regexp -all -inline -line {^M\d+\s+([\d.]+)um} $table] {
    set total [expr {$total + $length}]
  }
  return $total
}

# detailed route
# the router's default of 64 rounds can be cut for a first look at a congested placement
set drt_start [clock seconds]
set drt_arguments [list -output_drc $report_dir/drc.rpt -verbose 1]
if {[info exists ::env(DRT_END_ITERATION)] && $::env(DRT_END_ITERATION) ne ""} {
  lappend drt_arguments -droute_end_iter $::env(DRT_END_ITERATION)
}
detailed_route {*}$drt_arguments
set router_violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $report_dir/antennas.txt]
tee -quiet -variable drt_wire_length {report_wire_length -summary -detailed_route}

write_db $output_db

set handle [open $report_dir/detailed_route.txt w]
puts $handle [format "runtime %.1f minutes" [expr {([clock seconds] - $drt_start) / 60.0}]]
puts $handle "router violations $router_violations"
puts $handle "nets over the antenna rules $antenna_violations"
puts $handle ""
puts $handle [string trim [regsub {\[INFO GRT-\d+\] } $drt_wire_length {}]]
puts $handle [format "total %.0f um" [wire_length_total $drt_wire_length]]
close $handle

if {$router_violations > 0 || $antenna_violations > 0} {
  set message "router violations $router_violations, antenna violations $antenna_violations"
  if {$allow_congestion} {
    utl::warn FLW 46 $message
  } else {
    utl::error FLW 47 $message
  }
}
