read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set target_utilization 53.0
set utilization_tolerance 2.0
set halo 2.0
set channel 12.0
set chain_count 16
set chain_spread 0.01

set passed 0
set failed 0

# each check body returns a message, or raises an error that fails the check
proc check {name body} {
  global passed failed
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL $name: $message"
    incr failed
  } else {
    puts "PASS $name: $message"
    incr passed
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}

proc bank_of {inst} {
  if {![regexp {u_station_([0-7])[./]} [$inst getName] -> bank]} {
    error "[$inst getName] belongs to no station"
  }
  return $bank
}

# area of the union of rectangles {x0 y0 x1 y1}, in dbu squared
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys [expr {$j + 1}]]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $left && $right <= $x1 && $y0 <= $bottom && $top <= $y1} {
          set area [expr {$area + ($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

proc halo_rect {inst} {
  set box [$inst getBBox]
  set margin [expr {round($::halo * $::dbu)}]
  set x0 [expr {max([$box xMin] - $margin, [$::core xMin])}]
  set y0 [expr {max([$box yMin] - $margin, [$::core yMin])}]
  set x1 [expr {min([$box xMax] + $margin, [$::core xMax])}]
  set y1 [expr {min([$box yMax] + $margin, [$::core yMax])}]
  return [list $x0 $y0 $x1 $y1]
}

# flops reached from a net through buffers and inverters, by the pin they are reached on
proc reached {net pin_name} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[[$iterm getMTerm] getName] eq $pin_name} {
        lappend found $inst
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet] $pin_name]
        }
      }
    }
  }
  return $found
}

# ports reached from a net through buffers and inverters
proc reached_ports {net} {
  set found [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[reached_ports [$output getNet]]
        }
      }
    }
  }
  return $found
}

# the port that drives a net through buffers and inverters
proc driving_port {net} {
  global driving_ports
  if {[info exists driving_ports($net)]} {
    return $driving_ports($net)
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          set port [driving_port [$input getNet]]
        }
      }
    }
  }
  set driving_ports($net) $port
  return $port
}

proc find_port {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$::block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "no port $name"
}

check placement {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    error "$unplaced instances are not placed"
  }
  format "[llength [$block getInsts]] instances placed"
}

check utilization {
  set cell_area 0
  set repair_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$inst getSourceType] eq "TIMING"} {
      set repair_area [expr {$repair_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set keep_outs {}
  foreach inst $macro_insts {
    lappend keep_outs [halo_rect $inst]
  }
  set free_area [expr {double([$core dx]) * [$core dy] - [union_area $keep_outs]}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set message [format "%.1f%% of %.0f um2 free core, target %.0f%% +/- %.0f; repair adds %.1f points" $utilization \
    [expr {$free_area / $dbu / $dbu}] $target_utilization $utilization_tolerance [expr {100.0 * $repair_area / $free_area}]]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    error $message
  }
  set message
}

check halos {
  set margin [expr {round($halo * $dbu)}]
  set missing {}
  foreach inst $macro_insts {
    set box [$inst getHalo]
    if {$box eq "NULL" || [$box xMin] < $margin || [$box yMin] < $margin || [$box xMax] < $margin || [$box yMax] < $margin} {
      lappend missing [$inst getName]
    }
  }
  if {$missing ne {}} {
    error "no halo of $halo um on [join $missing {, }]"
  }
  set intruders 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macro_insts {
      lassign [halo_rect $inst] x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    error "$intruders rows reach into a macro halo"
  }
  format "[llength $macro_insts] macros with $halo um halos and no rows inside them"
}

check pockets {
  set open_pockets {}
  foreach inst $macro_insts {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set bank [bank_of $inst]
    if {$bank % 4 == 3} continue
    set box [$inst getBBox]
    set probe_x [expr {[$box xMax] + round(2 * $halo * $dbu)}]
    set probe_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= $probe_x && $probe_x <= [$area xMax] &&
          [$area yMin] <= $probe_y && $probe_y <= [$area yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_pockets $bank
    }
  }
  if {$open_pockets ne {}} {
    error "no placement blockage beside the link macro of banks [join $open_pockets {, }]"
  }
  format "the pockets beside the link macros of banks 0 to 2 and 4 to 6 are blocked"
}

check corridor {
  set corridor_west 0
  set corridor_east 0
  set spine_south 0
  set spine_north 0
  foreach inst $macro_insts {
    set master [[$inst getMaster] getName]
    set bank [bank_of $inst]
    set box [$inst getBBox]
    if {$master eq "fakeram7_256x256" && $bank == 1} {
      set corridor_west [$box xMin]
    } elseif {$master eq "fakeram_256x64" && $bank == 2} {
      set corridor_east [$box xMax]
    } elseif {$master eq "fakeram7_256x256" && $bank == 0} {
      set spine_north [$box yMin]
    } elseif {$master eq "fakeram7_256x256" && $bank == 4} {
      set spine_south [$box yMax]
    }
  }
  set probe_y [expr {($spine_south + $spine_north) / 2}]
  set found {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $corridor_west && [$area xMax] >= $corridor_east &&
        [$area yMin] <= $probe_y && [$area yMax] >= $probe_y} {
      lappend found $blockage
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] placement blockages span the spine from bank 1 to bank 2"
  }
  set blockage [lindex $found 0]
  if {![$blockage isSoft] || [$blockage getMaxDensity] <= 0.0 || [$blockage getMaxDensity] > 50.0} {
    error "the spine corridor blockage is not soft with a density from 0 to 50% ([$blockage getMaxDensity]%)"
  }
  format "the spine from bank 1 to bank 2 is open to %.0f%% of its sites" [$blockage getMaxDensity]
}

check macros {
  set expected {
    fakeram7_256x256 {R180 MY}
    fakeram_256x64 {MX R0}
    fakeregfile_128x64 {MX R0}
  }
  set problems {}
  set payload_x [dict create]
  set payload_east [dict create]
  set stack_x [dict create]
  set stack_east [dict create]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  foreach inst $macro_insts {
    set master [[$inst getMaster] getName]
    set bank [bank_of $inst]
    set north [expr {$bank < 4}]
    set orient [lindex [dict get $expected $master] [expr {$north ? 0 : 1}]]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      lappend problems "bank $bank $master is [$inst getOrient], not $orient"
    }
    if {$master eq "fakeram7_256x256"} {
      dict set payload_x $bank [$box xMin]
      set edge_gap [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
      if {$edge_gap > round(2.2 * $dbu) || $edge_gap < 0} {
        lappend problems "bank $bank payload is [microns $edge_gap] um from its core edge"
      }
      dict set payload_east $bank [$box xMax]
    } else {
      dict set stack_x $bank [$box xMin]
    }
    if {$master eq "fakeram_256x64"} {
      dict set stack_east $bank [$box xMax]
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend problems "bank $bank $master is off the site grid"
    }
    lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] origin count step
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      if {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step != 0} {
        lappend problems "bank $bank $master has its pins off the M4 tracks"
        break
      }
    }
  }
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      if {[dict get $payload_x $west] >= [dict get $payload_x $east]} {
        lappend problems "bank $west is not west of bank $east"
      }
    }
  }
  for {set bank 0} {$bank < 8} {incr bank} {
    set gap [microns [expr {[dict get $stack_x $bank] - [dict get $payload_east $bank]}]]
    if {abs($gap - $channel) > 0.1} {
      lappend problems "bank $bank channel is $gap um"
    }
  }
  set west_band [expr {[dict get $payload_x 0] - [$core xMin]}]
  set east_band [expr {[$core xMax] - [dict get $stack_east 3]}]
  if {$west_band <= $east_band} {
    lappend problems "the west band is not the wider one"
  }
  if {$problems ne {}} {
    error [join $problems {; }]
  }
  format "24 macros in two rows, orientations per bank, %.1f um channels, on the site grid and M4 tracks" $channel
}

check pins {
  set plan {
    west {{M4 M6} {park0_valid park0_ready park0_beat*} {park1_valid park1_ready park1_beat*}
                  {park2_valid park2_ready park2_beat*} {park3_valid park3_ready park3_beat*} {parked*}}
    east {{M4 M6} {replay0_valid replay0_ready replay0_beat*} {replay1_valid replay1_ready replay1_beat*}}
    north {{M5 M7} {fault_valid fault_ready fault_record*} {resume_valid resume_ready resume_cmd*}
                   {axil_aw* axil_w* axil_b* axil_ar* axil_r*}}
    south {{M5 M7} {half_rate_phase} {clk} {rst_n} {rst_axil_n} {scan_en} {scan_in*} {scan_out*}}
  }
  set problems {}
  set group_of [dict create]
  set edge_of [dict create]
  foreach {edge groups} $plan {
    set index 0
    foreach group [lrange $groups 1 end] {
      foreach bterm [$block getBTerms] {
        set name [plain [$bterm getName]]
        foreach pattern $group {
          if {[string match $pattern $name]} {
            dict set group_of $name $index
            dict set edge_of $name $edge
          }
        }
      }
      incr index
    }
  }
  set sequences [dict create west {} east {} north {} south {}]
  foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $edge_of $name]} {
      lappend problems "$name is in no pin group"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend problems "$name has [llength $pins] pins"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set along [expr {[$die yMax] - [$box yMin]}]
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set along [expr {[$die yMax] - [$box yMin]}]
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set along [$box xMin]
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set along [$box xMin]
    } else {
      lappend problems "$name is not on the die edge"
      continue
    }
    if {$edge ne [dict get $edge_of $name]} {
      lappend problems "$name is on the $edge edge, not the [dict get $edge_of $name] edge"
      continue
    }
    if {$layer ni [lindex [dict get $plan $edge] 0]} {
      lappend problems "$name is on $layer"
    }
    dict lappend sequences $edge [list $along [dict get $group_of $name] $name]
  }
  dict for {edge pins} $sequences {
    set previous 0
    foreach entry [lsort -integer -index 0 $pins] {
      lassign $entry along group name
      if {$group < $previous} {
        lappend problems "$name is out of order on the $edge edge"
        break
      }
      set previous $group
    }
  }
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set clock_box [lindex [[lindex [[find_port clk] getBPins] 0] getBoxes] 0]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  if {abs($clock_x - $middle) > $dbu} {
    lappend problems "clk is [microns [expr {$clock_x - $middle}]] um from the middle of the south edge"
  }
  foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {![dict exists $edge_of $name] || [llength [$bterm getBPins]] != 1} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {double([$box xMin] - [$die xMin]) / [$die dx]}]
    if {[string match fault_* $name] || [string match resume_* $name]} {
      if {$x > 0.5} {
        lappend problems "$name is not in the west half of the north edge"
      }
    } elseif {[string match axil_* $name] || [dict get $edge_of $name] eq "south"} {
      if {abs($x - 0.5) > 0.2} {
        lappend problems "$name is not in the middle of its edge"
      }
    }
  }
  if {$problems ne {}} {
    error "[llength $problems] problems, first: [join [lrange $problems 0 4] {; }]"
  }
  format "[dict size $edge_of] pins on their edges and layers in pipe order, clk at the middle of the south edge"
}

check scan {
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict set scan_flops $inst 0
    } elseif {[string match DFF* $master]} {
      error "[$inst getName] is not a scan flop"
    }
  }
  set first_stages {}
  foreach port {rst_n rst_axil_n} {
    lappend first_stages {*}[reached [[find_port $port] getNet] D]
  }
  if {[llength $first_stages] != 2} {
    error "found [llength $first_stages] synchronizer first stages, not 2"
  }
  set scan_enable [find_port scan_en]
  set lengths {}
  set problems {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_out [find_port "scan_out\[$chain\]"]
    set net [[find_port "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
      if {$net eq "NULL"} {
        error "chain $chain is broken after [llength $flops] flops"
      }
      set next [reached $net SI]
      if {[llength $next] == 0} break
      if {[llength $next] > 1} {
        error "chain $chain forks after [llength $flops] flops"
      }
      set flop [lindex $next 0]
      if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
        error "chain $chain loops or enters a flop twice"
      }
      dict set scan_flops $flop 1
      if {[driving_port [[$flop findITerm SE] getNet]] ne $scan_enable} {
        error "[$flop getName] has SE off scan_en"
      }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {$scan_out ni [reached_ports $net]} {
      error "chain $chain does not reach scan_out\[$chain\]"
    }
    set seen_falling 0
    foreach flop $flops {
      set falling [string match SDFL* [[$flop getMaster] getName]]
      if {$seen_falling && !$falling} {
        lappend problems "chain $chain has a rising-edge flop after a falling-edge one"
        break
      }
      set seen_falling [expr {$seen_falling || $falling}]
    }
    if {[lindex $flops end] in $first_stages} {
      lappend problems "chain $chain ends on a synchronizer's first stage"
    }
    lappend lengths [llength $flops]
  }
  set left_out 0
  dict for {flop on_chain} $scan_flops {
    if {!$on_chain} {
      incr left_out
    }
  }
  if {$left_out > 0} {
    lappend problems "$left_out scan flops are on no chain"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > max(2, $chain_spread * $longest)} {
    lappend problems "chain lengths run from $shortest to $longest"
  }
  if {$problems ne {}} {
    error [join $problems {; }]
  }
  format "$chain_count chains of $shortest to $longest flops, falling-edge flops at the ends"
}

check routing_layers {
  set signal_bottom [$block getMinRoutingLayer]
  set signal_top [$block getMaxRoutingLayer]
  set names {}
  foreach level [list $signal_bottom $signal_top] {
    set layer [$tech findRoutingLayer $level]
    if {$layer eq "NULL"} {
      error "the database holds no signal routing layers"
    }
    lappend names [$layer getName]
  }
  if {$names ne {M2 M7}} {
    error "signals route on [join $names -], not M2-M7"
  }
  format "signals route on M2-M7"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
