# balance
# the drivers below the quadrants are sized toward one target latency, a level at a time from the feeds down to
# the leaves. An entry is slowed only until the latest cluster of registers below it reaches the target, so that no
# level delays a cluster that is already late, and the level below takes up the rest. A second pass from the sizes
# reached, and a third over the leaves, take up what the entries of a level moved in each other through their
# shared nets. Slow RVT and LVT sizes extend the range at the early end.
set buffer_sizes {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
foreach size {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
  lappend buffer_sizes ${size}_ASAP7_75t_SL
}
set gate_sizes {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L}
foreach size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {
  lappend gate_sizes ${size}_ASAP7_75t_SL
}

# the property read brings the arrivals up to the pin's level after a resize; the path is read after it
proc latency {pin edge} {
  get_property $pin arrival_max_$edge
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  set clock [sta::find_clock [lindex [regexp -inline {^\S+ \S+ \S+ (\S+)} [$path tag]] 1]]
  return [expr {[$path arrival] - [$clock time $edge]}]
}

proc edge_latency {pin share} {
  set time 0.0
  if {$share < 1.0} {
    set time [expr {$time + (1.0 - $share) * [latency $pin rise]}]
  }
  if {$share > 0.0} {
    set time [expr {$time + $share * [latency $pin fall]}]
  }
  return $time
}

proc output_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction==output"]
}

proc load_pins {inst} {
  return [get_pins -of_objects [get_nets -of_objects [output_pin $inst]] -filter "direction==input"]
}

# clusters below an instance, each as the output of the tree cell that drives its registers and macro pins, the
# share of them clocked on the falling edge, and the pins with their edges
proc clusters_below {inst} {
  set result {}
  set sinks {}
  foreach load [load_pins $inst] {
    set cell [$load instance]
    if {[get_property $cell is_buffer] || [get_property $cell is_clock_gate]} {
      lappend result {*}[clusters_below $cell]
    } else {
      lappend sinks [list $load [expr {[string match SDFL* [get_property $cell ref_name]] ? "fall" : "rise"}]]
    }
  }
  if {[llength $sinks] > 0} {
    set falling [llength [lsearch -all -index 1 $sinks fall]]
    lappend result [list [output_pin $inst] [expr {double($falling) / [llength $sinks]}] $sinks]
  }
  return $result
}

# levels: each entry is an instance, the clusters below it and the target it is balanced to, that of the clk
# registers or that of the registers behind a kept gate
proc add_branch {inst target} {
  global levels kept_gates
  foreach load [load_pins $inst] {
    set cell [$load instance]
    if {[lsearch -exact $kept_gates [sta::sta_to_db_inst $cell]] >= 0} {
      add_branch $cell kept
    } elseif {[string match clock_mid_* [get_full_name $cell]]} {
      dict lappend levels mid [list $cell [clusters_below $cell] $target]
      add_branch $cell $target
    } else {
      dict lappend levels leaf [list $cell [clusters_below $cell] $target]
    }
  }
}

proc collect_levels {} {
  global levels cluster_list clk_clusters kept_gates
  set levels [dict create feed {} region {} mid {} leaf {}]
  foreach inst [get_cells -quiet clock_feed_*] {
    dict lappend levels feed [list $inst [clusters_below $inst] clk]
  }
  set cluster_list {}
  set clk_clusters {}
  foreach inst [get_cells clock_region_*] {
    set clusters [clusters_below $inst]
    lappend cluster_list {*}$clusters
    set target clk
    foreach load [load_pins $inst] {
      if {[lsearch -exact $kept_gates [sta::sta_to_db_inst [$load instance]]] >= 0} {
        set target kept
      }
    }
    if {$target eq "clk"} {
      dict lappend levels region [list $inst $clusters clk]
      lappend clk_clusters {*}$clusters
    }
    add_branch $inst $target
  }
}

# a swap drops the parasitic estimate of the swapped cell's nets, so those two nets are estimated again after
# each swap; without that the timer reads them as ideal wires
proc resize {inst master} {
  global db
  [sta::sta_to_db_inst $inst] swapMaster [$db findMaster $master]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in {A Y CLK GCLK}} {
      est::estimate_parasitic_net [get_nets -of_objects $pin]
    }
  }
}

proc sizes_of {inst} {
  global gate_sizes buffer_sizes
  return [expr {[string match ICG* [get_property $inst ref_name]] ? $gate_sizes : $buffer_sizes}]
}

# no driver is made smaller than the size that keeps its loads within the slew guard. SS slew reads about 1.4
# times TT, and the routed tree of r13 read about 1.07 times the estimate (1.15 at the 95th percentile), so 66 ps
# at the registers' clock pins holds the sign-off limit of 60 ps at TT. Inside the tree 90 ps keeps a mid from
# being so weak that a change of its loads moves them all
set slew_guards {leaf 66e-12 feed 90e-12 region 90e-12 mid 90e-12}
set floors {}
proc guard_slew {insts slew_guard} {
  global floors
  while {[llength $insts] > 0} {
    set raised {}
    foreach inst $insts {
      set slew [get_property [output_pin $inst] slew_max]
      if {$slew * 1e-12 > $slew_guard - 10e-12} {
        foreach load [load_pins $inst] {
          set slew [expr {max($slew, [get_property $load slew_max])}]
        }
      }
      set sizes [sizes_of $inst]
      set index [lsearch -exact $sizes [get_property $inst ref_name]]
      if {$slew * 1e-12 > $slew_guard && $index < [llength $sizes] - 1} {
        resize $inst [lindex $sizes [incr index]]
        dict set floors [get_full_name $inst] $index
        lappend raised $inst
      }
    }
    set insts $raised
  }
}

# the wire from each cluster's driver to the mean of its registers, read once for each level. A cluster's offset
# is added to its wire: the difference that global-route parasitics make against the placement estimate, read
# once before the balance at global route, since a resized cell's nets can only be estimated from placement
set wire_offsets {}
proc read_wires {} {
  global cluster_list wires wire_offsets
  set wires {}
  foreach cluster $cluster_list {
    lassign $cluster pin share sinks
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [latency {*}$sink]}]
    }
    set offset [expr {[dict exists $wire_offsets $pin] ? [dict get $wire_offsets $pin] : 0.0}]
    dict set wires $pin [expr {$sum / [llength $sinks] - [edge_latency $pin $share] + $offset}]
  }
}

proc cluster_times {clusters} {
  global wires
  return [lmap cluster $clusters {expr {[edge_latency [lindex $cluster 0] [lindex $cluster 1]] + [dict get $wires [lindex $cluster 0]]}}]
}

# a size is better if it brings the latest cluster closer to the target without passing it by more than 2 ps, or
# if it is faster while the entry is late
proc closer {time best target} {
  set limit [expr {$target + 2e-12}]
  if {$time > $limit} {
    return [expr {$best > $limit && $time < $best}]
  }
  return [expr {$best > $limit || abs($time - $target) < abs($best - $target)}]
}

# every entry of a level takes a size step at once and the timer is read once for the step, since a read after a
# resize propagates the whole clock network again (about 0.1 s). An entry stops once its latest cluster has
# crossed the target and keeps the best size it met
proc equalize {level} {
  global levels floors targets slew_guards
  set entries [dict get $levels $level]
  set active {}
  for {set i 0} {$i < [llength $entries]} {incr i} {
    lassign [lindex $entries $i] inst clusters key
    set goal($i) [dict get $targets $key]
    set sizes($i) [sizes_of $inst]
    set name [get_full_name $inst]
    set floor($i) [expr {[dict exists $floors $name] ? [dict get $floors $name] : 0}]
    set start($i) [lsearch -exact $sizes($i) [get_property $inst ref_name]]
    set index($i) $start($i)
    set best($i) $start($i)
    set time [tcl::mathfunc::max {*}[cluster_times $clusters]]
    set reached($i) $time
    set step($i) [expr {$time < $goal($i) ? -1 : 1}]
    lappend active $i
  }
  while {[llength $active] > 0} {
    set moved {}
    foreach i $active {
      set next [expr {$index($i) + $step($i)}]
      if {$next < $floor($i) || $next >= [llength $sizes($i)]} continue
      resize [lindex $entries $i 0] [lindex $sizes($i) $next]
      set index($i) $next
      lappend moved $i
    }
    set active {}
    foreach i $moved {
      set time [tcl::mathfunc::max {*}[cluster_times [lindex $entries $i 1]]]
      if {[closer $time $reached($i) $goal($i)]} {
        set best($i) $index($i)
        set reached($i) $time
      }
      if {($step($i) < 0) != ($time >= $goal($i))} {
        lappend active $i
      }
    }
  }
  set resized 0
  set insts {}
  for {set i 0} {$i < [llength $entries]} {incr i} {
    set inst [lindex $entries $i 0]
    if {$index($i) != $best($i)} {
      resize $inst [lindex $sizes($i) $best($i)]
    }
    if {$best($i) != $start($i)} {
      incr resized
    }
    lappend insts $inst
  }
  guard_slew $insts [dict get $slew_guards $level]
  return $resized
}

set balance_report {}
proc balance_round {label resize {sized {feed region mid leaf}}} {
  global levels balance_report targets
  read_wires
  foreach level {feed region mid leaf} {
    set resized {}
    if {$resize && $level in $sized} {
      set resized [format ", %4d resized" [equalize $level]]
      read_wires
    }
    foreach key {clk kept} {
      set latest_times {}
      set sum 0.0
      set count 0
      foreach entry [dict get $levels $level] {
        lassign $entry inst clusters target
        if {$target ne $key} continue
        set times [cluster_times $clusters]
        lappend latest_times [tcl::mathfunc::max {*}$times]
        foreach time $times cluster $clusters {
          set sum [expr {$sum + $time * [llength [lindex $cluster 2]]}]
          incr count [llength [lindex $cluster 2]]
        }
      }
      if {$count == 0} continue
      lappend balance_report [format "%-7s %-6s %-4s mean %6.1f ps, %4d entries with their latest cluster from %6.1f to\
        %6.1f ps%s" $label $level $key [expr {$sum / $count * 1e12}] [llength $latest_times] \
        [expr {[tcl::mathfunc::min {*}$latest_times] * 1e12}] [expr {[tcl::mathfunc::max {*}$latest_times] * 1e12}] \
        $resized]
    }
  }
}

# targets
# with every driver at its largest size, the target of clk is the latency that all but the latest 2% of its
# registers reach; those keep the largest drivers and set the insertion delay. Behind a kept gate the target is the
# latest of its registers, and its region buffer keeps the largest size. The leaf buffers of registers are read at
# BUFx12, since a larger leaf loads its mid more than it gains itself, but a macro's leaf drives some 50 fF of pins
proc set_targets {} {
  global levels buffer_sizes clk_clusters cluster_list targets balance_report
  foreach level {feed region mid leaf} {
    foreach entry [dict get $levels $level] {
      lassign $entry inst clusters
      set sizes [sizes_of $inst]
      set index end
      if {$level eq "leaf" && $sizes eq $buffer_sizes
          && ![get_property [[lindex $clusters 0 2 0 0] instance] is_memory]} {
        set index [lsearch $sizes BUFx12_*]
      }
      resize $inst [lindex $sizes $index]
    }
  }
  read_wires
  set weighted {}
  foreach time [cluster_times $clk_clusters] cluster $clk_clusters {
    lappend weighted [list $time [llength [lindex $cluster 2]]]
  }
  set weighted [lsort -real -index 0 $weighted]
  set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
  set count 0
  foreach entry $weighted {
    lassign $entry target size
    incr count $size
    if {$count >= 0.98 * $total} break
  }
  set kept_clusters [lmap cluster $cluster_list {expr {[lsearch -exact $clk_clusters $cluster] < 0 ? $cluster : [continue]}}]
  set targets [dict create clk $target kept [tcl::mathfunc::max {*}[cluster_times $kept_clusters]]]
  lappend balance_report [format "targets: clk %.1f ps (clusters from %.1f to %.1f ps with every driver at its largest\
    size), kept gates %.1f ps" [expr {$target * 1e12}] [expr {[lindex $weighted 0 0] * 1e12}] \
    [expr {[lindex $weighted end 0] * 1e12}] [expr {[dict get $targets kept] * 1e12}]]
}

# the registers and macros pass no arrival on while the tree is balanced, because a read after a resize would
# otherwise time the data paths again up to the clock pin's level, which took five to ten times as long
proc clocked_cells {} {
  return [get_cells -filter "ref_name=~SDF*||is_memory==1" *]
}
