read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
file mkdir [file dirname $::env(OUTPUT_NETLIST)] [file dirname $::env(CHAIN_FILE)]

# bus bits read from a netlist of split ports carry escaped brackets
proc find_port {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  utl::error FLW 60 "no port $name"
}

# chain tracing
# from a net, the scan path goes on through buffers and inverters to exactly one SI pin or one scan_out port;
# each hit comes back with the inverters passed on the way
proc scan_loads {net depth inversions} {
  set hits {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend hits [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend hits [list flop $inst $inversions]
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      set passed [expr {$inversions + [string match INV* $master]}]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend hits {*}[scan_loads [$output getNet] [expr {$depth - 1}] $passed]
        }
      }
    }
  }
  return $hits
}

# the tester drives scan_in after a falling edge and samples scan_out before the next rising edge; counted in
# half cycles, a rising flop takes its data at the next even edge and a falling flop at the next odd one
set handle [open $::env(CHAIN_FILE) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[find_port "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 61 "scan_in\[$chain\] is not connected"
  }
  set length 0
  set falling 0
  set inversions 0
  set edge 1
  while {1} {
    # hold repair puts a dozen buffers in series on some scan paths into the axil_clk registers
    set hits [scan_loads $net 64 0]
    if {[llength $hits] != 1} {
      utl::error FLW 62 "chain $chain: the net [$net getName] leads to [llength $hits] scan loads, not one"
    }
    lassign [lindex $hits 0] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      if {[$target getName] ni [list "scan_out\[$chain\]" "scan_out\\\[$chain\\\]"]} {
        utl::error FLW 63 "chain $chain ends on [$target getName]"
      }
      break
    }
    incr length
    incr inversions
    if {[string match SDFL* [[$target getMaster] getName]]} {
      incr falling
      set edge [expr {$edge % 2 ? $edge + 2 : $edge + 1}]
    } else {
      set edge [expr {$edge % 2 ? $edge + 1 : $edge + 2}]
    }
    set net [[$target findITerm QN] getNet]
  }
  set latency [expr {$edge / 2}]
  puts $handle "$chain $length $falling [expr {$inversions % 2}] $latency"
  utl::info FLW 64 "chain $chain: $length flops, $falling falling, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $handle

# simulation views
# the kit has Verilog models for its RVT cells only, so every LVT cell is written as its RVT twin, which has the
# same function and pins
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 65 "[$inst getName]: no RVT twin for $master"
  }
  $inst swapMaster $twin
  incr swapped
}
utl::info FLW 66 "$swapped cells written as their RVT twins"

# names
# before the finish, the tree's buffers still drive nets of their own names, which a verilog module cannot hold beside
# the instances, so such nets are renamed here as the finish renames them
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  if {![$net rename $new_name]} {
    utl::error FLW 67 "cannot rename net $name"
  }
  incr renamed
}
utl::info FLW 68 "$renamed nets renamed apart from the instances of the same name"

set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
