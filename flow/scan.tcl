read_db $::env(INPUT_DB)
source flow/platform.tcl

set output_db $::env(OUTPUT_DB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $output_db]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# odb swaps a master only for one with the same pins, so each flop is rebuilt under its own name: D, CLK and QN
# keep their nets, SE goes to scan_en, and SI is looped to the flop's own QN until the chains are stitched after
# global placement, so that it neither floats nor pulls the flop anywhere
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} continue
  set twin [$db findMaster SDF$edge$drive$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 10 "$name: no scan twin for $master_name"
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_output"]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  dict incr swapped [$twin getName]
}

# every register is now a scan flop
set report [open $report_dir/scan_swap.txt w]
dict for {master count} $swapped {
  puts $report [format "%-24s %7d" $master $count]
}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts $report "not swapped: [$inst getName] [$master getName]"
    incr plain
  }
}
close $report
if {$plain > 0} {
  utl::error FLW 11 "$plain registers have no scan twin"
}

# the rebuilt flops take their supplies from the power grid's connection rules, where the grid is already built
global_connect

write_db $output_db
