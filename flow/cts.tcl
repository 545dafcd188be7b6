read_db $::env(INPUT_DB)
source flow/platform.tcl
read_sdc $::env(SDC)

set output_db $::env(OUTPUT_DB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $output_db]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set start_time [clock seconds]

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL* TIE* TAPCELL* FILLER* DECAP*}

# the tree is balanced on nominal delays; the derates come back with the constraints after it
unset_timing_derate

# keep-outs for new cells: macros with their halos, and blockages
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [[$inst getHalo] xMin]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_point {x y} {
  global keepouts core
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set exits [list [list [expr {$x - $x0}] [expr {$x0 - 1000}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1000}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - 1000}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1000}]]]
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
      set moved 1
    }
    if {!$moved} break
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 300)}]
  return [list $x $y]
}

proc add_cell {master name x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 70 "cannot create $name"
  }
  $inst setLocation {*}[free_point $x $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc drive {driver net loads} {
  [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
}

proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# input pins on a net as {x y iterm}
proc load_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    lappend items [list $x $y $iterm]
  }
  return $items
}

# clusters
# items are cut at the median of the longer side into groups of about equal size, and a group that is still wider
# than the span is halved again; a group of a few registers would be clocked early, so it joins its nearest neighbour
proc split_into {items parts} {
  set count [llength $items]
  if {$parts <= 1 || $count <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set left [expr {$parts / 2}]
  set cut [expr {max(1, round(double($count) * $left / $parts))}]
  return [concat [split_into [lrange $sorted 0 $cut-1] $left] [split_into [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

proc narrow {items span} {
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  if {[llength $items] == 1 || max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) <= $span} {
    return [list $items]
  }
  set halves [split_into $items 2]
  return [concat [narrow [lindex $halves 0] $span] [narrow [lindex $halves 1] $span]]
}

proc clusters {items size {span 0}} {
  set groups [split_into $items [expr {max(1, int(ceil(double([llength $items]) / $size)))}]]
  if {$span == 0} {
    return $groups
  }
  set result {}
  foreach group $groups {
    lappend result {*}[narrow $group $span]
  }
  set small [expr {$size / 4}]
  while {[llength $result] > 1} {
    set index [lsearch -exact [lmap cluster $result {expr {[llength $cluster] < $small}}] 1]
    if {$index < 0} break
    set cluster [lindex $result $index]
    set result [lreplace $result $index $index]
    lassign [centroid $cluster] x y
    set best 0
    set best_distance {}
    for {set other 0} {$other < [llength $result]} {incr other} {
      lassign [centroid [lindex $result $other]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    lset result $best [concat [lindex $result $best] $cluster]
  }
  return $result
}

# sinks
# every load of clk is a scan flop, a macro clock pin or a clock gate, and behind a gate only flops and gates
set clock_sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if {![$pin is_top_level_port]} {
      lappend clock_sources [sta::sta_to_db_pin $pin]
    }
  }
}

set root_net [[$block findBTerm clk] getNet]
set gates {}
set kept_gates {}
proc find_gates {net depth} {
  global gates kept_gates clock_sources
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      if {$depth > 0} {
        utl::error FLW 71 "[$inst getName] is clocked behind a clock gate"
      }
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
      if {[lsearch -exact $clock_sources $output] >= 0} {
        lappend kept_gates $inst
      } else {
        lappend gates [list $depth $inst]
      }
      find_gates [$output getNet] [expr {$depth + 1}]
    } elseif {![string match SDF* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
      utl::error FLW 72 "[$inst getName]/[[$iterm getMTerm] getName] is an unexpected load of a clock net"
    }
  }
}
find_gates $root_net 0

set leaf_size 20
set leaf_span [expr {25 * $dbu}]

# gate copies
# a gate is copied once for every cluster of its registers and each copy is placed among them, so that the gates
# are leaves of the tree; the deepest gates are copied first. A gate that is the source of a generated clock is
# kept whole and gets leaf buffers behind it instead.
set copies 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set gate [lindex $entry 1]
  set net [[$gate findITerm GCLK] getNet]
  set groups [clusters [load_items $net] $leaf_size $leaf_span]
  $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  $gate setLocation {*}[free_point {*}[centroid [lindex $groups 0]]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [add_cell ICGx4_ASAP7_75t_SL "[$gate getName]_clone_$index" {*}[centroid $group]]
    foreach iterm [$gate getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    drive $copy [add_net "[$net getName]_clone_$index"] $group
    incr copies
  }
}

# leaf buffers
# flops get one buffer for each cluster, and each macro one buffer beside its clock pins
set leaf_count 0
proc add_leaves {net} {
  global leaf_size leaf_span leaf_count
  set flops {}
  set macros {}
  foreach item [load_items $net] {
    set inst [[lindex $item 2] getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend macros $inst $item
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $item
    }
  }
  set groups [concat [clusters $flops $leaf_size $leaf_span] [dict values $macros]]
  foreach group $groups {
    set macro [[[[lindex $group 0 2] getInst] getMaster] isBlock]
    set master [expr {$macro ? "BUFx12_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL"}]
    set name clock_leaf_[incr leaf_count]
    set leaf [add_cell $master $name {*}[centroid $group]]
    [$leaf findITerm A] connect $net
    drive $leaf [add_net $name] $group
  }
}
foreach gate $kept_gates {
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
  add_leaves [[$gate findITerm GCLK] getNet]
}
add_leaves $root_net
utl::info FLW 73 "[expr {[llength $gates] + $copies}] gates from [llength $gates], $leaf_count leaf buffers"

# mid and region buffers
# leaves are driven by mid buffers in groups of eight, and mids by region buffers in groups of six within each
# quadrant. A region buffer is pulled halfway from its loads toward its quadrant buffer, which shortens the longest
# wires of the tree. A kept gate is driven from a region buffer, to make up for the leaves behind it.
proc add_level {items fanout master prefix {toward {}}} {
  global level_count
  set inputs {}
  foreach group [clusters $items $fanout] {
    lassign [centroid $group] x y
    if {$toward ne {}} {
      set x [expr {($x + [lindex $toward 0]) / 2}]
      set y [expr {($y + [lindex $toward 1]) / 2}]
    }
    set name ${prefix}_[incr level_count($prefix)]
    set buffer [add_cell $master $name $x $y]
    drive $buffer [add_net $name] $group
    lappend inputs [list $x $y [$buffer findITerm A]]
  }
  return $inputs
}

set level_count(clock_mid) 0
set level_count(clock_region) 0
set leaves {}
set kept_items {}
foreach item [load_items $root_net] {
  if {[lsearch -exact $kept_gates [[lindex $item 2] getInst]] >= 0} {
    lappend kept_items $item
  } else {
    lappend leaves $item
  }
}
set mids [add_level $leaves 8 BUFx16f_ASAP7_75t_SL clock_mid]

set quadrants {}
foreach item [concat $mids $kept_items] {
  set side [expr {[lindex $item 0] < [$die xCenter] ? "west" : "east"}]
  set half [expr {[lindex $item 1] < [$die yCenter] ? "south" : "north"}]
  dict lappend quadrants "$side $half" $item
}

# trunk
# the root buffer stands at the clock pin and drives one wire north to the spine buffer in the middle of the die,
# which feeds a buffer for each quadrant on the spine, 8 um off its middle line
set trunk_nets [list [$root_net getName]]
set quadrant_inputs {}
dict for {quadrant items} $quadrants {
  lassign $quadrant side half
  set x [expr {[$die xMin] + [$die dx] * ($side eq "west" ? 1 : 3) / 4}]
  set y [expr {[$die yCenter] + ($half eq "south" ? -8 : 8) * $dbu}]
  set regions [add_level $items 6 BUFx24_ASAP7_75t_SL clock_region [list $x $y]]
  set name clock_quadrant_${side}_$half
  set buffer [add_cell BUFx24_ASAP7_75t_SL $name $x $y]
  drive $buffer [add_net $name] $regions
  lappend quadrant_inputs [list $x $y [$buffer findITerm A]]
  lappend trunk_nets $name
}
utl::info FLW 74 "[llength $mids] mid buffers, $level_count(clock_region) region buffers"

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set spine [add_cell BUFx24_ASAP7_75t_SL clock_spine [$pin_box xCenter] [$die yCenter]]
drive $spine [add_net clock_spine] $quadrant_inputs
set root [add_cell BUFx24_ASAP7_75t_SL clock_root [$pin_box xCenter] [$core yMin]]
[$root findITerm A] connect $root_net
drive $root [add_net clock_trunk] [list [list 0 0 [$spine findITerm A]]]
lappend trunk_nets clock_trunk clock_spine

# trunk rule: double width and spacing on M5 and M6
set widths {}
set spacings {}
foreach name {M5 M6} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# balance
# the clusters differ in size and spread, so the drivers below the quadrants are resized, a level at a time, toward
# the mean insertion delay of all registers (each on its active edge); behind a kept gate the mean is that of its own
# registers. Slow RVT and LVT sizes extend the range at the early end. A leaf that would step back stays, because a
# gate's steps are larger than the tolerance.
set buffer_sizes {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
foreach size {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
  lappend buffer_sizes ${size}_ASAP7_75t_SL
}
set gate_sizes {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L}
foreach size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {
  lappend gate_sizes ${size}_ASAP7_75t_SL
}

proc sinks_below {inst} {
  set sinks {}
  foreach output [get_pins -of_objects $inst -filter "direction==output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set load_inst [$load instance]
      if {[get_property $load_inst is_buffer] || [get_property $load_inst is_clock_gate]} {
        lappend sinks {*}[sinks_below $load_inst]
      } else {
        set edge [expr {[string match SDFL* [get_property $load_inst ref_name]] ? "fall" : "rise"}]
        lappend sinks [list [lindex [$load vertices] 0] $edge]
      }
    }
  }
  return $sinks
}

proc latency {sink} {
  lassign $sink vertex edge
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  set clock [sta::find_clock [lindex [regexp -inline {^\S+ \S+ \S+ (\S+)} [$path tag]] 1]]
  return [expr {[$path arrival] - [$clock time $edge]}]
}

set levels {}
foreach inst [get_cells clock_region_*] {
  dict lappend levels region [list $inst [sinks_below $inst]]
}
foreach gate $kept_gates {
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins [$gate getName]/GCLK]] -filter "direction==input"] {
    dict lappend levels kept [list [$load instance] [sinks_below [$load instance]]]
  }
}
foreach inst [get_cells clock_mid_*] {
  dict lappend levels mid [list $inst [sinks_below $inst]]
  foreach output [get_pins -of_objects $inst -filter "direction==output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      dict lappend levels leaf [list [$load instance] [sinks_below [$load instance]]]
    }
  }
}

# legal placement
# the tree cells are legalized before they are balanced, since the legalizer moves the larger buffers out of the
# crowded spine by several um, which the balance must see
detailed_placement -max_displacement {100 100}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 75 "$violations placement violations after the tree"
}

# a resize moves no wire, so the parasitics are estimated once and the timer updates itself after each swap
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tolerance 5e-12
set moves {}
set balance_report {}
proc balance_round {label resize} {
  global levels tolerance moves balance_report gate_sizes buffer_sizes db
  dict for {level entries} $levels {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    set deviations {}
    foreach entry $entries {
      set times [lmap sink [lindex $entry 1] {latency $sink}]
      set sum [expr {$sum + [tcl::mathop::+ {*}$times]}]
      incr count [llength $times]
      lappend deviations $times
    }
    set target [expr {$sum / $count}]
    set resized 0
    set low 0.0
    set high 0.0
    foreach entry $entries times $deviations {
      set inst [lindex $entry 0]
      set deviation [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
      set low [expr {min($low, $deviation)}]
      set high [expr {max($high, $deviation)}]
      set master [get_property $inst ref_name]
      set sizes [expr {[string match ICG* $master] ? $gate_sizes : $buffer_sizes}]
      set index [lsearch -exact $sizes $master]
      set step 0
      if {$deviation > $tolerance && $index < [llength $sizes] - 1} {
        set step 1
      } elseif {$deviation < -$tolerance && $index > 0} {
        set step -1
      }
      set name [get_full_name $inst]
      if {!$resize || $step == 0 || ($level eq "leaf" && [dict exists $moves $name] && [dict get $moves $name] == -$step)} continue
      dict set moves $name $step
      [sta::sta_to_db_inst $inst] swapMaster [$db findMaster [lindex $sizes [expr {$index + $step}]]]
      incr resized
    }
    lappend balance_report [format "%-8s %-6s mean %6.1f ps, entries from %6.1f to %+6.1f ps, %4d of %4d resized" $label \
      $level [expr {$target * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] $resized [llength $entries]]
  }
}
for {set round 0} {$round < 8} {incr round} {
  balance_round "round $round" 1
}

# the resized cells are legalized again with short moves, and the balance is read once more
detailed_placement -max_displacement {20 20}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 75 "$violations placement violations after the tree"
}
estimate_parasitics -placement
balance_round "legal" 0
set tree_minutes [expr {([clock seconds] - $start_time) / 60.0}]

# constraints again
# the port budgets count from the mean clock arrival, which the sdc takes from the built tree; scan_en stays free so
# that hold is repaired on the shift paths too
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
set figures [list "after the tree: [slack_figures]"]
set cell_counts [list [llength [$block getInsts]]]

# repair
# hold is repaired at both loaded corners, SS and FF; a repair that runs out of buffers is reported and the stage
# goes on, so that the misses show at routing. REPAIR_HOLD=0 skips it. Hold in shift is repaired after this
# session, on the database it writes (flow/shift_hold.tcl).
repair_design
lappend cell_counts [llength [$block getInsts]]
if {[info exists ::env(REPAIR_SETUP)] && $::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin 0 -repair_tns 25 -skip_last_gasp
}
lappend cell_counts [llength [$block getInsts]]
lappend figures "after setup repair: [slack_figures]"
if {![info exists ::env(REPAIR_HOLD)] || $::env(REPAIR_HOLD)} {
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
    utl::warn FLW 76 "hold repair stopped: $message"
  }
}
lappend cell_counts [llength [$block getInsts]]

detailed_placement -max_displacement {100 100}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 77 "$violations placement violations after repair"
}
global_connect
estimate_parasitics -placement
lappend figures "after repair: [slack_figures]"
balance_round "repaired" 0

write_db $output_db

# reports
set tree_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_(root|spine|quadrant|region|mid|leaf)} $name -> level]} {
    dict incr tree_cells $level
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict incr tree_cells gate
  }
}
set summary [open $report_dir/cts.txt w]
puts $summary [format "tree runtime %.1f minutes, stage runtime %.1f minutes" $tree_minutes \
  [expr {([clock seconds] - $start_time) / 60.0}]]
puts $summary "tree cells: [join [lmap {level count} $tree_cells {list $level $count}] {, }]"
puts $summary [join $balance_report \n]
lassign $cell_counts before design setup hold
puts $summary "cells added: repair_design [expr {$design - $before}], setup repair [expr {$setup - $design}],\
  hold repair [expr {$hold - $setup}]"
puts $summary [join $figures \n]
close $summary
sta::redirect_file_append_begin $report_dir/cts.txt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_checks -path_delay max -group_path_count 5 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/hold_paths.txt
