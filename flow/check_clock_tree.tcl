read_db $::env(INPUT_DB)
source flow/platform.tcl
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the derates of the constraints stay in, so the latest arrival carries the late derate and the earliest the early one
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set limits {clk 350.0 axil_clk 420.0}
set skew_limit 80.0

# sign-off holds every clock pin to 60 ps of slew at TT; the other corners are reported only
set slew_limits {TT 60.0}

# the constraints set no slew limit of their own; one added later must be checked here too
set handle [open $::env(SDC)]
set constraints [read $handle]
close $handle
if {[regexp -line {^\s*set_max_transition} $constraints]} {
  puts "check_clocks FAIL: $corner the constraints limit slew, which this check does not measure"
  exit 1
}

# clock arrival at a sink pin, earliest and latest, by clock, in ps from the clock's edge
proc sink_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges {}
  set iterator [$vertex out_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[$edge role] in {"Reg Clk to Q" setup hold}} {
      foreach arc [$edge timing_arcs] {
        lappend edges [$arc from_edge_name]
      }
    }
  }
  $iterator finish
  set result {}
  foreach side {min max} {
    foreach edge [lsort -unique $edges] {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        dict lappend result $clock,$side [expr {([$path arrival] - $edge_time) * 1e12}]
      }
      $paths finish
    }
  }
  return $result
}

# sinks: every register and macro clock pin, clock gates aside
sta::worst_slack_cmd max
set sinks [lsort -unique [concat [sta::all_registers -clock_pins] \
  [get_pins -of_objects [get_cells -filter "is_memory==1"] -filter "is_clock==1"]]]
set latest [dict create]
set earliest [dict create]
set unread 0
set slews {}
set pin_report [open $report_dir/$corner.sinks.txt w]
puts $pin_report [format "%-9s %8s %8s %8s  %s" clock earliest latest slew pin]
foreach pin $sinks {
  if {[get_property [$pin instance] is_clock_gate]} continue
  set arrivals [sink_arrivals $pin]
  if {[dict size $arrivals] == 0} {
    incr unread
    puts "check_clocks: no clock arrival at [get_full_name $pin]"
    continue
  }
  set slew [get_property $pin slew_max]
  lappend slews [list $slew [get_full_name $pin]]
  foreach clock [dict keys $limits] {
    if {![dict exists $arrivals $clock,max]} continue
    set late [tcl::mathfunc::max {*}[dict get $arrivals $clock,max]]
    set early [tcl::mathfunc::min {*}[dict get $arrivals $clock,min]]
    dict lappend latest $clock [list $late [get_full_name $pin]]
    dict lappend earliest $clock [list $early [get_full_name $pin]]
    puts $pin_report [format "%-9s %8.1f %8.1f %8.1f  %s" $clock $early $late $slew [get_full_name $pin]]
  }
}
close $pin_report

set failed [expr {$unread > 0}]
foreach clock [dict keys $limits] {
  if {![dict exists $latest $clock]} {
    puts "check_clocks FAIL: $corner $clock has no sink with a propagated arrival"
    set failed 1
    continue
  }
  set late [lindex [lsort -real -index 0 [dict get $latest $clock]] end]
  set early [lindex [lsort -real -index 0 [dict get $earliest $clock]] 0]
  set times [lmap sink [dict get $latest $clock] {lindex $sink 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  set limit [dict get $limits $clock]
  set verdict PASS
  if {[lindex $late 0] > $limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "check_clocks %s: %s %-8s %6d sinks, insertion %6.1f ps (limit %.0f) at %s, earliest %6.1f ps at %s,\
    mean %6.1f ps, skew %6.1f ps (limit %.0f)" $verdict $corner $clock [llength $times] [lindex $late 0] $limit \
    [lindex $late 1] [lindex $early 0] [lindex $early 1] $mean $skew $skew_limit]
}

if {[llength $slews] > 0} {
  set worst [lindex [lsort -real -index 0 $slews] end]
  if {[dict exists $slew_limits $corner]} {
    set slew_limit [dict get $slew_limits $corner]
    set over 0
    foreach entry $slews {
      if {[lindex $entry 0] > $slew_limit} {
        incr over
      }
    }
    set verdict [expr {$over > 0 ? "FAIL" : "PASS"}]
    if {$over > 0} {
      set failed 1
    }
    puts [format "check_clocks %s: %s clock pin slew %5.1f ps (limit %.0f) at %s, %d of %d pins over" $verdict \
      $corner [lindex $worst 0] $slew_limit [lindex $worst 1] $over [llength $slews]]
  } else {
    puts [format "check_clocks: %s clock pin slew %5.1f ps at %s, no limit at this corner" $corner [lindex $worst 0] \
      [lindex $worst 1]]
  }
}
if {$unread > 0} {
  puts "check_clocks FAIL: $corner $unread sinks without a clock arrival"
}
if {$failed} {
  exit 1
}
