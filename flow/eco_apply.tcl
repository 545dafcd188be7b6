read_db $::env(INPUT_DB)
source flow/platform.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set allow_congestion [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)}]

# the ECO session renamed these nets before its extraction, and its edit list uses the new names
source flow/net_names.tcl

proc find_object {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 95 "the edit list names [string tolower $kind] $name, which is not in the database"
  }
  return $object
}

proc find_master {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 97 "no master $name"
  }
  return $master
}

set handle [open $::env(EDIT_LIST)]
set edits [split [string trim [read $handle]] \n]
close $handle

set reroute [dict create]
foreach edit $edits {
  if {[lindex $edit 0] eq "reroute"} {
    dict set reroute [lindex $edit 1] 1
  }
}

# the incremental route starts before the first change, so that it sees which nets lose their wires; a full route
# (ECO_ROUTE=full) has a global route of its own after the changes instead
set full_route [expr {$::env(ECO_ROUTE) eq "full"}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
if {[dict size $reroute] > 0 && !$full_route} {
  set grt_arguments [list -start_incremental]
  if {$allow_congestion} {
    lappend grt_arguments -allow_congestion
  }
  global_route {*}$grt_arguments
}

# changes, in the order that keeps every name resolvable: new nets, cells, masters, places, pins, removed nets
set counts [dict create]
foreach kind {net remove_inst inst master place disconnect connect remove_net} {
  dict set counts $kind 0
  foreach edit $edits {
    if {[lindex $edit 0] ne $kind} continue
    dict incr counts $kind
    switch $kind {
      net {
        odb::dbNet_create $block [lindex $edit 1]
      }
      remove_inst {
        set inst [find_object Inst [lindex $edit 1]]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] 1
          }
        }
        odb::dbInst_destroy $inst
      }
      inst {
        lassign $edit -> name master_name x y orient
        set inst [odb::dbInst_create $block [find_master $master_name] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType TIMING
      }
      master {
        lassign $edit -> name master_name
        [find_object Inst $name] swapMaster [find_master $master_name]
      }
      place {
        lassign $edit -> name x y orient
        set inst [find_object Inst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
      }
      disconnect {
        lassign $edit -> name pin
        set iterm [[find_object Inst $name] findITerm $pin]
        dict set reroute [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      connect {
        lassign $edit -> name pin net_name
        set iterm [[find_object Inst $name] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          dict set reroute [[$iterm getNet] getName] 1
          $iterm disconnect
        }
        $iterm connect [find_object Net $net_name]
        dict set reroute $net_name 1
      }
      remove_net {
        odb::dbNet_destroy [find_object Net [lindex $edit 1]]
      }
    }
  }
}
global_connect
utl::info FLW 96 "edits made: [join [lmap {kind count} $counts {list $kind $count}] {, }]"

set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 98 "$violations placement violations after the edits"
}

# nets that changed, and those of the router's violations, lose their wires and are routed again
# the incremental route counts the routed wires into its grid, which the spine and bank 1's row overflow, and with
# the default 50 rounds of congestion removal it had not ended after 30 minutes (run53); the detailed route
# resolves what two rounds leave
if {[dict size $reroute] > 0 && !$full_route} {
  set removed_wires 0
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed_wires
    }
  }
  utl::info FLW 99 "$removed_wires nets lost their wires and are routed again"
  set grt_arguments [list -end_incremental -congestion_iterations 2]
  if {$allow_congestion} {
    lappend grt_arguments -allow_congestion
  }
  global_route {*}$grt_arguments
}

# with ECO_ROUTE=full every signal net loses its wires and the design is routed globally again, as in the global
# route stage, and the detailed route then starts over from those guides. Routing only what changed took longer
# than a full route here, since the changed nets lie in the congested spine and channels (r24: 392 violations after
# 17 rounds and five hours, where a full route ends in about two and a half). The incremental global route of
# r27's 16,376 changed nets, the cells' moves under the new legalization among them, had not ended after 70
# minutes on one thread, where the global route stage's pin access and route take about 30.
if {[dict size $reroute] > 0 && $full_route} {
  set removed_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed_wires
    }
  }
  utl::info FLW 100 "$removed_wires nets lost their wires for a full global and detailed route"
  pin_access
  set grt_arguments {}
  if {$allow_congestion} {
    lappend grt_arguments -allow_congestion
  }
  if {[info exists ::env(GRT_ITERATIONS)] && $::env(GRT_ITERATIONS) ne ""} {
    lappend grt_arguments -congestion_iterations $::env(GRT_ITERATIONS)
  }
  global_route {*}$grt_arguments
}

write_db $::env(OUTPUT_DB)
