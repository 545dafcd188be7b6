set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macros {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}

# technology and cell views
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# corners
set vt_flavors {RVT LVT}
if {[info exists ::env(VT_FLAVORS)]} {
  set vt_flavors $::env(VT_FLAVORS)
}

# a report of one corner loads that corner alone, because a generated clock mixes the latencies of loaded corners
set corners {SS FF}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
source $platform_dir/liberty_suppressions.tcl

foreach corner $corners {
  foreach flavor $vt_flavors {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    foreach family {SIMPLE AO OA} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_211120.lib.gz
    }
  }

  # the macros have a typical view only, derated in the constraints
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# wire parasitics
# OpenROAD sets wire RC only on a linked design, so a script that links a netlist after this file goes without,
# which is enough until the design is placed
if {[ord::get_db_block] ne "NULL"} {
  source $platform_dir/setRC.tcl

  # clock nets are routed on M5, which has less than half the resistance of the platform's clock estimate
  set_wire_rc -clock -layer M5
}
