set db [ord::get_db]
set block [ord::get_db_block]

# the leaf buffer with the most registers, driven by the weakest buffer
set leaf NULL
set most 0
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} continue
  set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {$loads > $most} {
    set leaf $inst
    set most $loads
  }
}
if {$leaf eq "NULL"} {
  error "no clock leaf buffer to weaken"
}
$leaf swapMaster [$db findMaster BUFx2_ASAP7_75t_R]
puts "clock case: [$leaf getName] drives [expr {$most - 1}] clock pins as BUFx2_ASAP7_75t_R"
