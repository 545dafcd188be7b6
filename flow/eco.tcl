read_db $::env(INPUT_DB)
source flow/platform.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set db [ord::get_db]
set block [ord::get_db_block]
set top [$block getName]
set start_time [clock seconds]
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
# instance's pin. The platform has one set of extraction rules, read at every loaded corner.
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

# cells, nets and connections before the changes, by name, since a removed object's handle can be reused
set places [dict create]
set pins_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set places $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set pins_before [list $name [[$iterm getMTerm] getName]] [$net getName]
    }
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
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

# edit list
# the extraction has rewritten the wires' encoding in this session, which the GDS stream then joins with warnings,
# and the route after such a database stopped twice (r23). So no database is written here: the changes are listed,
# and flow/eco_apply.tcl makes them on the routed database in a session of its own.
proc write_edits {reroute_nets} {
  global block places pins_before nets_before
  set handle [open $::env(EDIT_LIST) w]
  set current [dict create]
  foreach inst [$block getInsts] {
    dict set current [$inst getName] $inst
  }
  foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]]} {
      puts $handle [list net [$net getName]]
    }
  }
  foreach name [dict keys $places] {
    if {![dict exists $current $name]} {
      puts $handle [list remove_inst $name]
    }
  }
  dict for {name inst} $current {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    if {![dict exists $places $name]} {
      puts $handle [list inst $name $master $x $y $orient]
    } else {
      lassign [dict get $places $name] old_master old_x old_y old_orient
      if {$master ne $old_master} {
        puts $handle [list master $name $master]
      }
      if {[list $x $y $orient] ne [list $old_x $old_y $old_orient]} {
        puts $handle [list place $name $x $y $orient]
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
      set key [list $name [[$iterm getMTerm] getName]]
      set old_net [expr {[dict exists $pins_before $key] ? [dict get $pins_before $key] : ""}]
      set new_net [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$new_net eq $old_net} continue
      if {$new_net eq ""} {
        puts $handle [list disconnect {*}$key]
      } else {
        puts $handle [list connect {*}$key $new_net]
      }
    }
  }
  set now [dict create]
  foreach net [$block getNets] {
    dict set now [$net getName] 1
  }
  foreach name [dict keys $nets_before] {
    if {![dict exists $now $name]} {
      puts $handle [list remove_net $name]
    }
  }
  foreach net $reroute_nets {
    puts $handle [list reroute [$net getName]]
  }
  close $handle
}

# with ECO_EDITS=swap the stage ends after the swap, which changes no wire
if {$edits eq "swap"} {
  write_edits {}
  write_report "SLVT swap only: no cell added or moved, no net routed again"
  exit
}

# clock pin slew at TT
# the tree's own balance slowed some leaf and gate drivers, and 38 clock pins of r22's final layout were over the
# 60 ps limit at TT. The driver of each clock pin over 57 ps at TT is sized one step up its family, in up to three
# rounds; this moves its sinks a few ps earlier.
set clock_ladders {
  {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set clock_slew_limit 57.0
set clock_resized 0

# a pin's slew property is the worst over the loaded corners, so the vertex is read for the one corner
proc slew_at {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach transition {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $transition [list [sta::find_scene $corner]] max 0 3])}]
  }
  return $worst
}

if {"TT" in $corners} {
  set clock_pins [all_registers -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend clock_pins $pin
    }
  }
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach pin $clock_pins {
      if {[slew_at $pin TT] <= $clock_slew_limit} continue
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
      }
    }
    set resized 0
    foreach inst [dict keys $drivers] {
      if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavor]} continue
      foreach ladder $clock_ladders {
        set step [lsearch -exact $ladder $size]
        if {$step >= 0 && $step < [llength $ladder] - 1} {
          $inst swapMaster [$db findMaster [lindex $ladder [expr {$step + 1}]]_ASAP7_75t_$flavor]
          incr resized
        }
      }
    }
    incr clock_resized $resized
    if {$resized == 0} break
  }
}
lappend figures "after $clock_resized clock drivers sized up for the slew at TT: [slack_figures]"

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

# hold misses that the repair leaves (RSZ-0064)
# each gets a delay cell in front of its register pin, where the pin's setup slack has room for it, in up to three
# rounds, since one cell gives about 25 ps at SS
set delay_cells 0
if {![info exists ::env(REPAIR_HOLD)] || $::env(REPAIR_HOLD)} {
  set delay_master [lindex [get_lib_cells */HB2xp67_ASAP7_75t_R] 0]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      if {[get_property $pin slack_max] < 60} continue
      set db_iterm [sta::sta_to_db_pin $pin]
      if {$db_iterm eq "NULL"} continue
      lassign [$db_iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$db_iterm getInst] getLocation] x y
      }
      insert_buffer -buffer_cell $delay_master -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_delay_$delay_cells -net_name eco_hold_delay_net_$delay_cells
      incr delay_cells
      incr inserted
    }
    if {$inserted == 0} break
  }
}
lappend figures "after $delay_cells delay cells on the hold misses left: [slack_figures]"

# only the new and resized cells are legalized: every other placed cell, the clock tree's too, is locked meanwhile,
# since with them free the legalizer moved 7,474 cells for 748 new ones and 15,659 nets lost their wires (run53).
# A full route (ECO_ROUTE=full) routes every net again anyway, so there only the tree's buffers and gates stay
# locked. With all locked, 331 of r25's 797 new cells moved more than 5 um (up to 22.9 um) to free sites, and one
# such delay cell cost a park input 105 ps of setup; with the logic free none moved more than 4.5 um.
set move_logic [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "full"}]
proc base_name {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}]
}
proc base_master_name {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$move_logic && ![string match clock_* $name] && ![string match ICG* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [base_master_name [lindex [dict get $places $name] 0]] eq [base_name [$inst getMaster]]} {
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
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } else {
    lassign [dict get $places $name] master x y
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    } elseif {[base_master_name $master] eq [base_name [$inst getMaster]]} {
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

set summary "$added cells added, $moved moved, $resized of another size; [llength $violation_nets] nets of the router's violations;\
  [dict size $changed_nets] nets to route again"
utl::info FLW 92 $summary
write_edits [dict keys $changed_nets]
write_report $summary
