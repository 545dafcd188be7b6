read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]

# the swaps that the ECO session chose, one instance and its new master a line
set swapped 0
set handle [open $::env(SWAP_LIST)]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 95 "cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $handle
utl::info FLW 96 "$swapped cells swapped to SLVT"

write_db $::env(OUTPUT_DB)
