read_db $::env(INPUT_DB)
source flow/platform.tcl

set output_db $::env(OUTPUT_DB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $output_db]

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap sizes in um
# the M5 and M6 straps carry the rows and take up the macros' M4 supply pins; M7 is kept sparse for signals, and
# M8 and M9 form the top grid that is the block's supply pins; M6 is also the only signal layer that crosses the
# macro rows east to west, so its straps are kept narrow
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 4.32
set m6_width 0.16
set m6_spacing 0.096
set m6_pitch 5.44
set m7_width 0.544
set m7_spacing 0.448
set m7_pitch 21.76
set top_width 1.6
set top_spacing 1.6
set top_pitch 19.2

# no signal is routed above M7, so M8 is laid at half the M9 pitch to shorten the M7 runs up to the top grid
set m8_pitch 9.6

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.5 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 4.0

# vias
# the default cut arrays between M6 and M7 and between M8 and M9 break the deck's via spacing, so their cut
# pitch is widened to 78 nm and 114 nm
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# the core's M5 straps cross the payload and header macros and pick up their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# link register files
# a link register file draws about nine times the core's power density, and the core pitch lands only one or two M5
# straps on its 8.26 um supply pins, so most of its current crossed several um of narrow M6 to the next M7 strap.
# its own grid puts three M5 pairs on the pins and M7 straps right over them (VDD over the first and third pair, VSS
# over the middle one), and M6 then carries the current only between neighbouring straps
set link_m5_pitch 2.88
set link_m5_offset 0.3
set link_m7_width 0.288
define_pdn_grid -name links -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid links -layer M5 -width $m5_width -spacing $m5_spacing -pitch $link_m5_pitch \
  -offset $link_m5_offset -snap_to_grid
add_pdn_stripe -grid links -layer M7 -width $link_m7_width \
  -spacing [expr {$link_m5_pitch - $m5_width - $m5_spacing - $link_m7_width}] -pitch [expr {2 * $link_m5_pitch}] \
  -offset [expr {$link_m5_offset + $m5_width + $m5_spacing}] -starts_with POWER -snap_to_grid
add_pdn_connect -grid links -layers {M4 M5}
add_pdn_connect -grid links -layers {M5 M6}
add_pdn_connect -grid links -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid links -layers {M7 M8}

pdngen

# the platform gives M8 and M9 no resistance, which stops the drop analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

check_power_grid -net VDD
check_power_grid -net VSS

write_db $output_db
