read_db $::env(INPUT_DB)
source flow/platform.tcl

set corner $::env(CORNERS)
set view_dir $::env(VIEW_DIR)
set top [[ord::get_db_block] getName]
file mkdir $view_dir

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics
# the platform has one set of extraction rules, so the typical session writes the block's SPEF and the others read it
set spef $view_dir/$top.spef
if {$corner eq "TT"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
}
if {![file exists $spef]} {
  utl::error FLW 60 "no $spef; the TT session writes it first"
}
read_spef $spef

# timing model
# the driving cell of the clock port would be counted into every arc of the model, so the inputs are driven
# ideally here and the integrator's own drivers apply
set_drive 0 [all_inputs]
write_timing_model -library_name ${top}_$corner $view_dir/${top}_$corner.lib
