read_db $::env(INPUT_DB)
source flow/platform.tcl
read_sdc $::env(SDC)

# the scan enable is buffered here like any other signal, so its case analysis from the functional constraints is
# lifted for this step; held at 0, its 25,000 loads would stay on one unbuffered net
unset_case_analysis [get_ports scan_en]

set output_db $::env(OUTPUT_DB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $output_db]

set db [ord::get_db]
set block [ord::get_db_block]
set start_time [clock seconds]

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL* TIE* TAPCELL* FILLER* DECAP*}

# port buffers and ties
# synthesis leaves one tie cell for all constant inputs, so each load gets a tie of its own beside it
buffer_ports

# park beat port buffers
# each park beat's port buffer becomes the delay cell HB4xp67. The beat input's hold check counts from the early
# arrival of a mean register clock and its registers take the late one, which asked about 77 ps at SS of every beat
# bit: the tree stage's hold repair gave each bit one or two HB4xp67 beside its BUFx2 port buffer, 1,683 delay cells
# in the first 12 um of the west band, which the band's 80 to 100% cell density and r25's router violations there
# could not afford. The beat's setup has over 100 ps to spare after them. park*_valid keeps its BUFx2, since it starts
# the same-cycle park decision.
set beat_buffer [$db findMaster HB4xp67_ASAP7_75t_R]
set beat_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {park[0-3]_beat*} [string map {\\ {}} [$bterm getName]]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUFx2_ASAP7_75t_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 111 "[$bterm getName] does not drive a single BUFx2 port buffer"
  }
  [[lindex $loads 0] getInst] swapMaster $beat_buffer
  incr beat_buffers
}
if {$beat_buffers != 4 * 320} {
  utl::error FLW 112 "$beat_buffers park beat port buffers, not [expr {4 * 320}]"
}
utl::info FLW 113 "$beat_buffers park beat port buffers made HB4xp67"

foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  lassign [split $tie /] tie_cell tie_pin
  set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation 1 $tie_library/$tie_cell/$tie_pin
}

# launch registers
# each station's falling-edge registers are set into its own bank channel before global placement, on the row of
# the macro pin they drive and against that macro, and stay locked while the rest is placed; a placement group
# for each channel made global placement diverge (GPL-0305)
set channels [dict create]
set launch_registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {u_station_([0-7])[./]} [$inst getName] -> bank]} continue
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256"} {
    set halo [[$inst getHalo] xMin]
    dict set channels $bank west [expr {[[$inst getBBox] xMax] + $halo}]
    dict set channels $bank south [[$inst getBBox] yMin]
    dict set channels $bank north [[$inst getBBox] yMax]
  } elseif {$master eq "fakeregfile_128x64"} {
    dict set channels $bank east [expr {[[$inst getBBox] xMin] - [[$inst getHalo] xMin]}]
  } elseif {[string match SDFL* $master]} {
    dict lappend launch_registers $bank $inst
  }
}

# macro pins behind a register, through its inverters and buffers
proc macro_pins {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend pins $iterm
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pins {*}[macro_pins [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $pins
}

# row slots in a channel: two against the payload and two against the stack, leaving the middle of each row to the
# inverters and station logic
set slots_per_side 2
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps [$inst getBBox]
  }
}
set placed_launch 0
dict for {bank registers} $launch_registers {
  set channel [dict get $channels $bank]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [dict get $channel west] || [$box xMax] > [dict get $channel east]} continue
    if {[$box yMin] < [dict get $channel south] || [$box yMax] > [dict get $channel north]} continue
    set left [$box xMin]
    set right [$box xMax]
    foreach tap $taps {
      if {[$tap yMin] >= [$box yMax] || [$tap yMax] <= [$box yMin]} continue
      if {[$tap xMax] <= [$box xMin] || [$tap xMin] >= [$box xMax]} continue
      if {[$tap xMin] - [$box xMin] < [$box xMax] - [$tap xMax]} {
        set left [expr {max($left, [$tap xMax])}]
      } else {
        set right [expr {min($right, [$tap xMin])}]
      }
    }
    lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] $left $right [$row getOrient] 0 0]
  }
  if {[llength $rows] == 0} {
    utl::error FLW 25 "bank $bank channel has no rows"
  }

  set wanted {}
  foreach register $registers {
    set pins [macro_pins [[$register findITerm QN] getNet] 2]
    set side stack
    set y [expr {([dict get $channel south] + [dict get $channel north]) / 2}]
    if {[llength $pins] > 0} {
      set sum 0
      foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        set sum [expr {$sum + $pin_y}]
      }
      set y [expr {$sum / [llength $pins]}]
      if {[[[[lindex $pins 0] getInst] getMaster] getName] eq "fakeram7_256x256"} {
        set side payload
      }
    }
    lappend wanted [list $y $side $register]
  }

  foreach entry [lsort -real -index 0 $wanted] {
    lassign $entry y side register
    set width [[$register getMaster] getWidth]
    set best -1
    set best_distance 0
    set column [expr {$side eq "payload" ? 5 : 6}]
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row [lindex $rows $index]
      if {[lindex $row $column] >= $slots_per_side} continue
      set distance [expr {abs([lindex $row 0] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      utl::error FLW 26 "bank $bank channel has no slot left for [$register getName]"
    }
    lassign [lindex $rows $best] center bottom left right orient payload_count stack_count
    if {$side eq "payload"} {
      set x [expr {$left + $payload_count * $width}]
      lset rows $best 5 [expr {$payload_count + 1}]
    } else {
      set x [expr {$right - ($stack_count + 1) * $width}]
      set x [expr {$x - ($x - $left) % $site_width}]
      lset rows $best 6 [expr {$stack_count + 1}]
    }
    $register setOrient $orient
    $register setLocation $x $bottom
    $register setPlacementStatus LOCKED
    incr placed_launch
  }
}
utl::info FLW 27 "$placed_launch launch registers set into their bank channels"

# bus bits read from a netlist of split ports carry escaped brackets
proc find_port {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  utl::error FLW 24 "no port $name"
}

# park port registers
# each park port's skid and head beat registers are set beside the west edge, on the rows nearest the pin of their
# bit, and stay locked while the rest is placed. Left free, the placer drew the head registers of two ports up to
# 170 um east toward the stations, and the copies of their clock gate, which the tree sets among them, then missed
# setup by 306 ps on the gate enable, the same-cycle park decision (r17).
set port_slots 4
set port_pitch [expr {2 * [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]}]
set port_left [expr {[[$block getCoreArea] xMin] + 2 * [$block getDbUnitsPerMicron]}]
set locked_port_registers {}
set port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $port_left || [$box xMax] < $port_left + $port_slots * $port_pitch} continue
  set blocked {}
  foreach tap $taps {
    if {[$tap yMin] >= [$box yMax] || [$tap yMax] <= [$box yMin]} continue
    lappend blocked [list [$tap xMin] [$tap xMax]]
  }
  lappend port_rows [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$row getOrient] $blocked 0 [$box xMin]]
}
set port_wanted {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_ingress_([0-3])\.(skid|head)_register\[(\d+)\]_reg$} $name -> port kind bit]} continue
  set bterm [find_port "park${port}_beat\[$bit\]"]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  lappend port_wanted [list [$pin yCenter] $inst]
}
if {[llength $port_wanted] != 4 * 2 * 320} {
  utl::error FLW 83 "found [llength $port_wanted] park port beat registers, not [expr {4 * 2 * 320}]"
}
set placed_port 0
foreach entry [lsort -integer -index 0 $port_wanted] {
  lassign $entry y register
  set width [[$register getMaster] getWidth]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $port_rows]} {incr index} {
    set row [lindex $port_rows $index]
    if {[lindex $row 4] >= $port_slots} continue
    set distance [expr {abs([lindex $row 0] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    utl::error FLW 84 "no row slot left beside the west edge for [$register getName]"
  }
  lassign [lindex $port_rows $best] center bottom orient blocked count row_left
  set x [expr {$port_left + $count * $port_pitch}]
  set x [expr {$x + ($site_width - ($x - $row_left) % $site_width) % $site_width}]
  foreach span $blocked {
    lassign $span tap_left tap_right
    if {$x < $tap_right && $x + $width > $tap_left} {
      set x $tap_right
    }
  }
  lset port_rows $best 4 [expr {$count + 1}]
  $register setOrient $orient
  $register setLocation $x $bottom
  $register setPlacementStatus LOCKED
  lappend locked_port_registers $register
  incr placed_port
}
utl::info FLW 85 "$placed_port park port registers set beside the west edge"

# global placement
# the bins are filled a little above the uniform density so that cells spread over the bands and the spine; the
# routability mode may raise it, but not to the point of packing the spine
set uniform_density [gpl::get_global_placement_uniform_density]
set place_density [expr {$uniform_density + 0.1 * (1.0 - $uniform_density)}]
global_placement -timing_driven -routability_driven -density $place_density -routability_max_density 0.85

# scan chains
# flops are ordered along a serpentine of vertical strips, west to east, and cut into 16 chains of equal length;
# the falling-edge flops follow the rising ones of each chain, cut the same way, so every chain ends on them
set chain_count 16
set core [$block getCoreArea]

proc serpentine {flops strip_width} {
  global core
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set strip [expr {($x - [$core xMin]) / $strip_width}]
    set along [expr {$strip % 2 ? [$core yMax] - $y : $y - [$core yMin]}]
    lappend keyed [list $strip $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc cut {flops parts} {
  set pieces {}
  set count [llength $flops]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend pieces [lrange $flops $first $last]
  }
  return $pieces
}

set rising {}
set falling {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend rising $inst
  } elseif {[string match SDFL* $master]} {
    lappend falling $inst
  }
}

# chain ends
# each chain ends on the falling-edge flop nearest its scan_out pin, and these flops are taken out before the
# serpentine is cut. The pin's func budget leaves a flop that launches half a period late too little time for a
# wire from a far bank channel.
set chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pin [[lindex [[find_port "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set best {}
  set best_distance 0
  foreach flop $falling {
    if {$flop in $chain_ends} continue
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
    if {$best eq {} || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend chain_ends $best
}
set middle_falling {}
foreach flop $falling {
  if {$flop ni $chain_ends} {
    lappend middle_falling $flop
  }
}

set rising_strip [expr {[$core dx] / (2 * $chain_count)}]
set falling_strip [expr {2 * [$block getDbUnitsPerMicron]}]
set rising_parts [cut [serpentine $rising $rising_strip] $chain_count]
set falling_parts [cut [serpentine $middle_falling $falling_strip] $chain_count]
set chains {}
foreach rising_part $rising_parts falling_part $falling_parts end $chain_ends {
  lappend chains [concat $rising_part $falling_part [list $end]]
}

# synchronizers
# each reset synchronizer is found from its port, and its second stage is moved right behind its first, so that
# the first stage drives no other flop and ends no chain
proc flops_behind {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_behind [$output getNet]]
        }
      }
    }
  }
  return $flops
}

set synchronizers {}
foreach port {rst_n rst_axil_n} {
  set first_stage [flops_behind [[find_port $port] getNet]]
  if {[llength $first_stage] != 1} {
    utl::error FLW 20 "$port reaches [llength $first_stage] flops, not one synchronizer"
  }
  set second_stage [flops_behind [[$first_stage findITerm QN] getNet]]
  if {[llength $second_stage] != 1} {
    utl::error FLW 21 "the first stage behind $port drives [llength $second_stage] flops"
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set position [lsearch -exact $flops $second_stage]
    if {$position >= 0} {
      lset chains $chain [lreplace $flops $position $position]
    }
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set position [lsearch -exact $flops $first_stage]
    if {$position >= 0} {
      lset chains $chain [linsert $flops [expr {$position + 1}] $second_stage]
    }
  }
  lappend synchronizers $port [$first_stage getName] [$second_stage getName]
}

# stitching
# scan_out is tied low in the netlist: the tie and its buffers are removed, and each scan_out gets a buffer
# behind the last flop of its chain. The buffer is a strong LVT one, because the flop launches half a period late.
proc remove_if_dead {net} {
  global block
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      utl::error FLW 22 "[$inst getName] drives a scan output"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    if {[$input getSigType] ni {POWER GROUND}} {
      remove_if_dead $input
    }
  }
}

set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set chain_report [open $report_dir/scan_chains.txt w]
puts $chain_report [format "%-6s %7s %7s %7s %9s  %-s" chain length rising falling "um to pin" "last flop"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  # each scan_in gets a buffer beside its pin, as the functional inputs get from buffer_ports, which ran while the
  # scan inputs drove nothing; without it 5 of them met a register pin directly (the sign-off port buffer check, r19)
  set scan_in [find_port "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $port_net
  }
  set net [odb::dbNet_create $block "[$scan_in getName]_buffered"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$scan_in getBPins] 0] getBBox]
  $buffer setLocation [$pin xCenter] [expr {max([$pin yCenter], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set scan_out [find_port "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    remove_if_dead $old_net
  }
  set leftover [$block findNet [$scan_out getName]]
  if {$leftover ne "NULL"} {
    $leftover rename "[$scan_out getName]_constant"
  }
  set out_net [odb::dbNet_create $block [$scan_out getName]]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set falling_count 0
  foreach flop $flops {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      incr falling_count
    }
  }
  set pin [[lindex [$scan_out getBPins] 0] getBBox]
  set to_pin [expr {(abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])) / double($dbu)}]
  puts $chain_report [format "%-6d %7d %7d %7d %9.1f  %s" $chain [llength $flops] \
    [expr {[llength $flops] - $falling_count}] $falling_count $to_pin [[lindex $flops end] getName]]
}
foreach {port first_stage second_stage} $synchronizers {
  puts $chain_report "synchronizer on $port: $first_stage then $second_stage"
}
close $chain_report

# scan enable tree
# repair_design buffered the 25,000 scan_en loads as a chain about 30 buffers deep, which failed shift setup by
# 3.7 ns. the loads are split in halves across the longer side of their box until a group has at most
# tree_fanout of them, each group gets a buffer at its centre, and the buffers are grouped the same way up to the port
set tree_fanout 24
set tree_leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set tree_master [$db findMaster BUFx6f_ASAP7_75t_R]

proc split_groups {loads} {
  global tree_fanout
  if {[llength $loads] <= $tree_fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

set scan_enable_port [find_port scan_en]
set scan_enable_root [$scan_enable_port getNet]
foreach iterm [$scan_enable_root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set scan_enable_root [[$inst findITerm Y] getNet]
  }
}

# the timing-driven global placement already buffered the net, so its buffers are taken out and their loads
# gathered first
proc scan_enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[scan_enable_loads $output]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set loads {}
foreach iterm [scan_enable_loads $scan_enable_root] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend loads [list $iterm $x $y]
}
set tree_level 0
set tree_buffers 0
while {[llength $loads] > $tree_fanout} {
  set next_loads {}
  set master [expr {$tree_level == 0 ? $tree_leaf_master : $tree_master}]
  set group_index 0
  foreach group [split_groups $loads] {
    set name "scan_en_tree_${tree_level}_$group_index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable_root
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr group_index
    incr tree_buffers
  }
  set loads $next_loads
  incr tree_level
}
utl::info FLW 28 "scan_en tree of $tree_buffers buffers in $tree_level levels"
global_connect

# repair
estimate_parasitics -placement
repair_design
# setup repair aims 20 ps past zero for the tree and routing still to come; with the core's deep logic still
# failing by hundreds of ps, only the worst quarter of the failing endpoints is worked on, which bounds the run
if {[info exists ::env(REPAIR_SETUP)] && $::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin 20 -repair_tns 25 -skip_last_gasp
}

# legal placement
# a cell that global placement leaves over a macro can be 40 um from the nearest row, beyond the default search
detailed_placement -max_displacement {100 100}
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 23 "$violations placement violations"
}
foreach registers [concat [dict values $launch_registers] [list $locked_port_registers]] {
  foreach register $registers {
    $register setPlacementStatus PLACED
  }
}
global_connect
estimate_parasitics -placement

set place_minutes [expr {([clock seconds] - $start_time) / 60.0}]
write_db $output_db

# reports
set summary [open $report_dir/placement.txt w]
puts $summary [format "runtime %.1f minutes" $place_minutes]
puts $summary [format "placement density %.3f" $place_density]
dict for {bank registers} $launch_registers {
  set channel [dict get $channels $bank]
  set inside 0
  foreach register $registers {
    set box [$register getBBox]
    if {[$box xMin] >= [dict get $channel west] && [$box xMax] <= [dict get $channel east] &&
        [$box yMin] >= [dict get $channel south] && [$box yMax] <= [dict get $channel north]} {
      incr inside
    }
  }
  puts $summary "bank $bank channel holds $inside of [llength $registers] launch registers"
}
close $summary
sta::redirect_file_append_begin $report_dir/placement.txt
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_checks -path_delay max -group_path_count 5 > $report_dir/setup_paths.txt

# placement picture
# the gui cannot write images in this build, so KLayout draws the outlines of the placed instances by kind
set colors {
  macro 0x606060 blockage 0x303050 rising_flop 0x3080ff falling_flop 0xff3030 clock_gate 0xffd000
  repair 0x30c030 tap 0x404040 logic 0xb0b0b0 pin 0xffffff
}
set boxes_file $report_dir/placement_boxes.txt
set handle [open $boxes_file w]
puts $handle "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match SDFH* $master]} {
    set kind rising_flop
  } elseif {[string match SDFL* $master]} {
    set kind falling_flop
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[$inst getSourceType] eq "TIMING"} {
    set kind repair
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $handle

set dbu [$block getDbUnitsPerMicron]
set picture_script $report_dir/placement_picture.py
set handle [open $picture_script w]
puts $handle "import pya
words = colors.split()
colors = dict(zip(words\[0::2\], (int(value, 16) for value in words\[1::2\])))
numbers = {kind: number for number, kind in enumerate(\['die'\] + list(colors))}
layout = pya.Layout()
layout.dbu = 1.0 / $dbu
top = layout.create_cell('placement')
for line in open(boxes_file):
    kind, *corners = line.split()
    top.shapes(layout.layer(numbers\[kind\], 0)).insert(pya.Box(*map(int, corners)))
view = pya.LayoutView()
view.set_config('background-color', '#000000')
view.show_layout(layout, False)
view.clear_layers()
for kind, number in numbers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f'{number}/0@1'
    properties.fill_color = colors.get(kind, 0xffffff)
    properties.frame_color = colors.get(kind, 0xffffff)
    properties.dither_pattern = 1 if kind == 'die' else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 1600)"
close $handle
exec klayout -zz -rd boxes_file=$boxes_file -rd png_file=$report_dir/placement.png -rd colors=$colors \
  -r $picture_script
set summary [open $report_dir/placement.txt a]
puts $summary "placement.png colors: [join $colors { }]"
close $summary

# congestion estimate
# the clock is skipped, since its tree is not built yet, and one round of rip-up is enough for an estimate
# the derating is set only here, because the placer reads it too and inflated its cells to 96% with it; M2 and M3
# keep the platform's 25% for pin access, M4 keeps 20% for the macro pin stubs, and M5 to M7, which carry long
# wires over the macros, keep 15%
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion -congestion_iterations 1 -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $report_dir/congestion.rpt
