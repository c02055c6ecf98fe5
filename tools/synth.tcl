# =============================================================================
# synth.tcl - gatesyn synthesis of one level
# =============================================================================

# gatesyn tools/synth.tcl LEVEL SDC OUT_DIR THREADS RTL_FILES [BLOCK_LIBS]
lassign $argv level sdc out_dir threads rtl_files block_libs

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LVT comes first, so flops and clock cells are LVT; RVT and SLVT stand beside
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]
foreach lib $block_libs {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, so plain flops map to DFFHQNx*, which the flow
# swaps to SDFH*. Registers and clock gates stay LVT, and ICGx1 stays free
# for the clock_gate wrapper.
set_dont_use [list DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL]

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

if {$level eq "engine"} {
  read_rtl -blackbox slice -blackbox pair_switch
}
read_rtl -top $level -ignore_assertions $rtl_files

set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synthesize

write_netlist $out_dir/$level.v
report_results
report_cell_usage
