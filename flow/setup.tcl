# Demotion engine layout setup

# block and thread count from make; each block repeats exactly at its own count
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "demotion_engine"}]
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set lefs $platform/lef

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# technology, cells and macros
read_lef $lefs/asap7_tech_1x_201209.lef
read_lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef
set macro_cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macro_cells {
  read_lef $lefs/$macro.lef
}

# Slow and fast corners, LVT and SLVT; the macros have one view for all. The hand-off views are
# written one corner a session (FLOW_CORNER), since a timing model mixes the corners loaded.
set corner_process {slow SS typical TT fast FF}
if {[info exists ::env(FLOW_CORNER)]} {
  set corners [list $::env(FLOW_CORNER)]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $macro_cells {
    read_liberty -corner $corner $libs/$macro.lib
  }
}

# RVT views, read once a layout holds RVT cells. Only the recovery stage after routing puts them
# in, by swapping cells that have the slack for them. Loaded in the stages before, they moved the
# placement (setup at the place stage 50.4 ps against 55.1) although set_dont_use kept every RVT
# cell out, so every script opens a database by read_layout, which reads them only after a
# database that holds such cells.
proc read_rvt_views {} {
  global libs corners corner_process
  if {[info exists ::rvt_views_read]} return
  set ::rvt_views_read 1
  foreach corner $corners {
    set process [dict get $corner_process $corner]
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_RVT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_RVT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_RVT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
  }
}
proc read_layout {file} {
  read_db $file
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
      read_rvt_views
      break
    }
  }
}

# signals on M2 to M7, clocks from M4; M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

# Keep out the cells that synthesis keeps out, the plain flops, which the scan step replaces,
# and the clock gates, which only the RTL places.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# The kit's hold delay cells fall under the weak-cell pattern above. Hold repair frees them:
# each gives about twice a small buffer's delay at the fast corner in less area.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Read the constraints of the main mode with the scan enable left free, so that the
# shift paths are repaired too.
proc read_constraints {} {
  global project_dir platform design
  set ::scan_enable_free 1
  read_sdc $project_dir/constraints/${design}_func.sdc
  source $platform/setRC.tcl
}

# Start a stage from the database of the one before.
proc read_stage {stage} {
  global build_dir
  read_layout $build_dir/$stage.odb
  read_constraints
}

# Save a stage as database and DEF.
proc write_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Extract the routed wires and time on them. The timer takes the parasitics from the SPEF file.
proc extract_for_timing {name} {
  global build_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# Report setup at the slow corner and hold at the fast one, and the electrical limits.
proc report_stage_timing {stage} {
  global build_dir
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set tns [total_negative_slack -max]
  set summary [format "%s: setup worst %.1f ps (slow), total %.1f ps, hold worst %.1f ps (fast)" $stage $setup $tns $hold]
  puts $summary
  set channel [open $build_dir/$stage.timing.txt w]
  puts $channel $summary
  close $channel
  report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/$stage.setup.txt
  report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $build_dir/$stage.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.electrical.txt
}

# Pins stay where the committed abstract has them (handoff/ for the engine, its own folder there for
# the derivative), so that the controller's top takes every later layout without a change. Each signal pin gets its layer and rectangle from handoff/; the pin order
# of that file put the access lanes north, the fast-tier read west, the slow-tier write east, and
# the remap commit, registers, interrupt, clocks, resets and scan south, with the clock mid-south.
proc place_ports {} {
  global project_dir design
  set abstract $project_dir/handoff/$design.lef
  if {![file exists $abstract]} {
    set abstract $project_dir/handoff/$design/$design.lef
  }
  set channel [open $abstract]
  set pins [dict create]
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set layer ""
    } elseif {[regexp {^      LAYER (\S+) ;$} $line -> layer]} {
    } elseif {$name ne "" && ![dict exists $pins $name] && [regexp {^        RECT +(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
      dict set pins $name [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^    USE (POWER|GROUND) ;$} $line]} {
      set name ""
    } elseif {[regexp {^  END } $line]} {
      set name ""
    }
  }
  close $channel

  # Draw each port's pin as the abstract's rectangle, in database units, and fail on a port that
  # the abstract lacks or a pin left over. A centre and size would round half-unit edges.
  set tech [ord::get_db_tech]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    if {![dict exists $pins $port]} {
      error "place_ports: port $port has no pin in $abstract"
    }
    lassign [dict get $pins $port] layer x0 y0 x1 y1
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $bpin setPlacementStatus PLACED
    dict unset pins $port
  }
  if {[dict size $pins] > 0} {
    error "place_ports: [dict size $pins] pins of $abstract are not ports, such as [lindex [dict keys $pins] 0]"
  }
}

# optional hooks of the layout tool
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
