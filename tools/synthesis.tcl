# Demotion engine synthesis (gatesyn)

# Words: output folder, top module, then the RTL files in order.
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set lefs $platform/lef

# THREADS of tools.mk, 8 by default
if {[info exists ::env(SYNTH_THREADS)] && $::env(SYNTH_THREADS) ne ""} {
  set_thread_count $::env(SYNTH_THREADS)
} else {
  set_thread_count 8
}

# read LVT first, then SLVT, then the macros, whose views are in other units
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $libs/$macro.lib
}

# read the wires of the process
read_lef -tech $lefs/asap7_tech_1x_201209.lef
read_lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lefs/fakeram_256x64.lef $lefs/fakeregfile_64x64.lef $lefs/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Keep out the cells that the platform bars, flops without a scan twin or with an asynchronous
# pin, falling-edge flops, latches and the scan flops, which the layout puts in later.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# top parameters, NAME=VALUE words in SYNTH_PARAMETERS
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}
read_rtl -top $top {*}$parameters {*}$sources

read_sdc -read_dir /opt/signoff [file normalize [file dirname [info script]]/../constraints/${top}_func.sdc]

# Write the inner stages for the equivalence checker when SYNTH_STAGES names a folder; they
# leave the netlist as it is.
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}
write_netlist $out_dir/synth.v

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_self_check > $out_dir/synth_self_check.txt
write_register_record $out_dir/synth_registers.tsv
