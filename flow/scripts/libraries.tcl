# =============================================================================
# libraries.tcl - Liberty and LEF of one corner
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# corner: SS, TT or FF; blocks: hardened partitions with views in views_dir
proc read_corner_libraries {corner {blocks {}} {views_dir ""}} {
  global platform_dir
  set names {slow SS typical TT fast FF}
  set lib_dir $platform_dir/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  }
  # The SRAM macros have one typical view for every corner
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
  # The ECO revision's top reads its partitions' ECO views
  set variant [expr {[info exists ::env(PARTITION_VARIANT)] ? $::env(PARTITION_VARIANT) : "base"}]
  foreach block $blocks {
    set name [lindex [dict keys [dict filter $names value $corner]] 0]
    read_liberty $views_dir/$block/$variant/views/${block}_$name.lib
  }
}

proc read_layout_lefs {{blocks {}} {views_dir ""}} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  set variant [expr {[info exists ::env(PARTITION_VARIANT)] ? $::env(PARTITION_VARIANT) : "base"}]
  foreach block $blocks {
    read_lef $views_dir/$block/$variant/views/$block.lef
  }
}
