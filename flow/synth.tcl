yosys -import
package require json

set report_dir $::env(REPORT_DIR)
set netlist $::env(OUTPUT_NETLIST)
set vt_flavors $::env(VT_FLAVORS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# slow corner views
# a 211120 file must come first, because the view merged for ABC takes its header from the first file and loses
# the inverters and buffers when INVBUF or SEQ leads
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set cell_libs {}
foreach flavor $vt_flavors {
  foreach family {SIMPLE AO OA} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${family}_${flavor}_SS_nldm_211120.lib.gz
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
set macro_libs {}
foreach macro [dict get $design macros] {
  lappend macro_libs $lib_dir/$macro.lib
}

set cell_args {}
foreach lib $cell_libs {
  lappend cell_args -liberty $lib
}
set macro_args {}
foreach lib $macro_libs {
  lappend macro_args -liberty $lib
}

# cells that synthesis must not pick
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* TIE* FILLER* DECAP* TAPCELL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# read
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}
# STREAMS comes from the top's default unless make is given one, for a trial count
set parameters {}
if {[info exists ::env(STREAMS)] && $::env(STREAMS) ne ""} {
  lappend parameters -G STREAMS=$::env(STREAMS)
}
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$parameters {*}[dict get $design files]
hierarchy -check -top $top
yosys proc
opt_clean

# registers that hold equal values are kept apart, because the proof against the RTL finds no partner for the
# register that a merged flop no longer names. The mark comes off before the flops are mapped.
setattr -set keep 1 {t:$*dff*}

# coarse, with the units kept
# -nordff keeps flops out of memory ports. The register map's address decode is read as a ROM, and the held write
# address taken into its port became a flop of the decoded address, which the RTL does not have.
synth -top $top -nofsm -nordff -run begin:fine
tee -q -o $report_dir/coarse_stat.txt stat -top $top

# flops and gates
proc map_cells {} {
  global seq_lib cell_args dont_use_args
  memory_map
  setattr -set keep 1 {t:$*dff*}
  opt -full
  techmap
  opt -fast
  splitnets
  yosys rename -wire -suffix _reg {t:$_*DFF*}
  setattr -unset keep {t:$_*DFF*}
  opt_clean
  dfflibmap -liberty $seq_lib {*}$dont_use_args
  opt
  abc -D 909 {*}$cell_args {*}$dont_use_args
  opt_clean -purge
}

# per-unit count, mapped with the hierarchy
design -save coarse
map_cells
tee -q -o $report_dir/unit_stat.json stat -json -top $top {*}$cell_args {*}$macro_args
tee -q -o $report_dir/unit_stat.txt stat -top $top {*}$cell_args {*}$macro_args

# the log of reading the views comes ahead of the report
proc read_stat {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [json::json2dict [string range $text [string first "\n\{" $text] end]]
}

set modules [dict get [read_stat $report_dir/unit_stat.json] modules]

proc unit_totals {module} {
  global modules
  set cells 0
  set flops 0
  set area [dict get $modules $module area]
  dict for {type count} [dict get $modules $module num_cells_by_type] {
    if {[dict exists $modules "\\$type"]} {
      lassign [unit_totals "\\$type"] sub_cells sub_flops sub_area
      incr cells [expr {$count * $sub_cells}]
      incr flops [expr {$count * $sub_flops}]
    } else {
      incr cells $count
      if {[string match {DFF*} $type] || [string match {SDF*} $type]} {
        incr flops $count
      }
    }
  }
  return [list $cells $flops $area]
}

# instances of a unit are elaborated as modules of their own, named after the module and the instance
set units [dict create]
dict for {type count} [dict get $modules "\\$top" num_cells_by_type] {
  if {![dict exists $modules "\\$type"]} continue
  set unit [lindex [split $type \$] 0]
  lassign [unit_totals "\\$type"] cells flops area
  dict update units $unit totals {
    if {![info exists totals]} {
      set totals {0 0 0 0}
    }
    lassign $totals instances sum_flops sum_cells sum_area
    set totals [list [expr {$instances + $count}] [expr {$sum_flops + $count * $flops}] \
      [expr {$sum_cells + $count * $cells}] [expr {$sum_area + $count * $area}]]
  }
}

set handle [open $report_dir/cells_by_unit.txt w]
puts $handle [format "%-22s %9s %9s %9s %11s" unit instances flops cells "area um2"]
set unit_flops 0
set unit_cells 0
dict for {unit totals} $units {
  lassign $totals instances flops cells area
  puts $handle [format "%-22s %9d %9d %9d %11.1f" $unit $instances $flops $cells $area]
  incr unit_flops $flops
  incr unit_cells $cells
}
lassign [unit_totals "\\$top"] cells flops area
puts $handle [format "%-22s %9s %9d %9d %11s" "top level" "" [expr {$flops - $unit_flops}] [expr {$cells - $unit_cells}] ""]
puts $handle [format "%-22s %9s %9d %9d %11.1f" total "" $flops $cells $area]
close $handle

# flat netlist
# the stations are flattened with the rest: mapped inside their own boundaries they kept each station's gate of the
# gather chain, but the placement came out with twice the routing overflow and 780 ps worse setup
design -load coarse
flatten
opt -full
map_cells

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

tee -q -o $report_dir/synth_stat.txt stat -top $top {*}$cell_args {*}$macro_args
tee -q -o $report_dir/synth_stat.json stat -json -top $top {*}$cell_args {*}$macro_args
write_verilog -noattr -noexpr -nohex -nodec $netlist

# threshold voltage share
set cell_types [dict get [read_stat $report_dir/synth_stat.json] modules "\\$top" num_cells_by_type]
set flavor_cells [dict create R 0 L 0 SL 0]
set all_cells 0
dict for {type count} $cell_types {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $type -> flavor]} {
    dict incr flavor_cells $flavor $count
    incr all_cells $count
  }
}
set handle [open $report_dir/vt_share.txt w]
dict for {flavor count} $flavor_cells {
  puts $handle [format "%-4s %9d %6.1f%%" $flavor $count [expr {100.0 * $count / $all_cells}]]
}
close $handle
