read_db $::env(INPUT_DB)
source flow/platform.tcl

# the tree is not built yet, so clocks stay ideal
puts "constraints: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "constraints: read"

# scan_en is left free in shift, as in placement, so that the ICGs pass the clock
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

if {![check_setup -verbose]} {
  puts "constraints: FAIL $::env(MODE): unconstrained endpoints, missing clocks or delays, or loops"
  exit 1
}
puts "constraints: PASS $::env(MODE)"
