read_db $::env(INPUT_DB)
source flow/platform.tcl

set output_db $::env(OUTPUT_DB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $output_db]

set db [ord::get_db]
set block [ord::get_db_block]
set top [$block getName]
set start_time [clock seconds]
set allow_congestion [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)}]
set edits all
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  set edits $::env(ECO_EDITS)
}
if {$edits ni {all swap}} {
  utl::error FLW 94 "ECO_EDITS is all or swap, not $edits"
}

# constraints
# scan_en is left free, as in the tree stage, so that hold is repaired on the shift paths too
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15

# the router's leftover violations
# the nets that the route stage's violation report names are routed again from their guides; they are found before
# any net is renamed
set violation_nets {}
if {[info exists ::env(ROUTE_VIOLATIONS)] && $::env(ROUTE_VIOLATIONS) ne ""} {
  set handle [open $::env(ROUTE_VIOLATIONS)]
  foreach {-> name} [regexp -all -inline -line {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 93 "no net $name of $::env(ROUTE_VIOLATIONS)"
    }
    if {[$net getSigType] ni {POWER GROUND} && $net ni $violation_nets} {
      lappend violation_nets $net
    }
  }
  close $handle
}

# routed parasitics
# the nets are named apart from the instances first, since a SPEF node of a net named like an instance reads as that
# instance's pin. The platform has one set of extraction rules, read at both corners.
source flow/net_names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $report_dir/$top.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

proc slack_figures {} {
  global corners
  set line {}
  foreach name $corners {
    set corner [sta::find_scene $name]
    foreach side {max min} label {setup hold} {
      append line [format "%s %s worst %7.1f ps tns %10.1f ps  " $name $label \
        [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
    }
  }
  return $line
}

set figures [list "routed: [slack_figures]"]
set slew_before [sta::max_slew_violation_count]

# cells before the changes
set places [dict create]
foreach inst [$block getInsts] {
  dict set places $inst [list [$inst getMaster] {*}[$inst getLocation]]
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL* TIE* TAPCELL* FILLER* DECAP*}

# SLVT swap on the failing paths
# an SLVT twin has the footprint and pin shapes of its RVT or LVT cell, so a swap keeps every wire. The share is
# held at SLVT_SHARE percent of the standard cells, below the specification's 25%, so that later repairs have room.
set slvt_share_limit 20.0
if {[info exists ::env(SLVT_SHARE)] && $::env(SLVT_SHARE) ne ""} {
  set slvt_share_limit $::env(SLVT_SHARE)
}
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_room [expr {int($cells * $slvt_share_limit / 100.0) - $slvt_cells}]
set slvt_rounds {}
set swaps {}
for {set round 0} {$round < 4 && $slvt_room > 0} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set db_inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$db_inst eq "NULL" || $slvt_room <= 0} continue
      set master_name [[$db_inst getMaster] getName]
      if {[regexp {^(SDF|ICG|DFF|DH|DL|TAP|FILL|DECAP)} $master_name]} continue
      if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master_name -> base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $db_inst swapMaster $twin
      lappend swaps [list [$db_inst getName] [$twin getName]]
      incr swapped
      incr slvt_room -1
    }
  }
  lappend slvt_rounds "[llength $paths] failing endpoints, $swapped cells"
  if {$swapped == 0} break
}
lappend figures "after the SLVT swap ([join $slvt_rounds {; }]): [slack_figures]"

proc write_report {summary} {
  global report_dir start_time slvt_rounds slew_before figures
  set handle [open $report_dir/eco.txt w]
  puts $handle [format "runtime %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
  puts $handle "SLVT swap: [join $slvt_rounds {; }]"
  puts $handle $summary
  puts $handle "slew limit misses at the loaded corners: $slew_before before, [sta::max_slew_violation_count] after"
  puts $handle [join $figures \n]
  close $handle
}

# with ECO_EDITS=swap the stage ends after the swap, which changes no wire. The extraction has rewritten the wires'
# encoding here, which the GDS stream then joins with warnings, so the swaps are listed and flow/eco_swap.tcl makes
# them on the routed database in a session of its own
if {$edits eq "swap"} {
  set handle [open $::env(SWAP_LIST) w]
  foreach swap $swaps {
    puts $handle $swap
  }
  close $handle
  write_report "SLVT swap only: no cell added or moved, no net routed again"
  exit
}

set grt_arguments [list -start_incremental]
if {$allow_congestion} {
  lappend grt_arguments -allow_congestion
}
global_route {*}$grt_arguments

# slew and load
# r21's routed scan enable and scan chain nets broke the slew limit at 532 pins; here they are read on their
# extracted wires
repair_design
lappend figures "after the slew repair: [slack_figures]"

# hold
if {![info exists ::env(REPAIR_HOLD)] || $::env(REPAIR_HOLD)} {
  unset_dont_use {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2} message]} {
    utl::warn FLW 90 "hold repair stopped: $message"
  }
}
lappend figures "after the hold repair: [slack_figures]"

# only the new and resized cells are legalized: every other placed cell, the clock tree's too, is locked meanwhile,
# since with them free the legalizer moved 7,474 cells for 748 new ones and 15,659 nets lost their wires (run53)
proc base_name {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $inst]
      && [base_name [lindex [dict get $places $inst] 0]] eq [base_name [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {40 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 91 "$violations placement violations after the changes"
}
global_connect

# nets to route again
# a net loses its wires where one of its cells is new, moved or of another footprint
set changed_nets [dict create]
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $places $inst]} {
    incr added
  } else {
    lassign [dict get $places $inst] master x y
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    } elseif {$master eq [$inst getMaster] || [base_name $master] eq [base_name [$inst getMaster]]} {
      continue
    } else {
      incr resized
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets $net 1
    }
  }
}

foreach net $violation_nets {
  dict set changed_nets $net 1
}

foreach net [dict keys $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set summary "$added cells added, $moved moved, $resized of another size; [llength $violation_nets] nets of the router's violations;\
  [dict size $changed_nets] nets to route again"
utl::info FLW 92 $summary

# the incremental route counts the routed wires into its grid, which the spine and bank 1's row overflow, and with
# the default 50 rounds of congestion removal it had not ended after 30 minutes (run53); the detailed route
# resolves what two rounds leave
set grt_arguments [list -end_incremental -congestion_iterations 2]
if {$allow_congestion} {
  lappend grt_arguments -allow_congestion
}
global_route {*}$grt_arguments
write_db $output_db

write_report $summary
