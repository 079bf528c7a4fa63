# ASAP7 PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_site asap7sc7p5t
set platform_vts {R L SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $platform_vts {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty of one corner (SS, TT or FF) in every flavour. The SEQ views are plain
# files, the rest are compressed.
proc corner_libs {corner} {
  global platform_dir platform_vts
  set lib_dir $platform_dir/lib/NLDM
  set libs {}
  foreach vt $platform_vts {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}
set slow_libs [corner_libs SS]

# Repairs stay off the fractional drives, scan and gating cells and the leaky SLVT set.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_ASAP7_75t_SL}

proc read_platform {} {
  global tech_lef cell_lefs slow_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Several corners in one session, for repair only. Views and reports that
# need one corner's delays are written with read_platform or one corner.
proc read_platform_corners {corners} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire values from the platform, then the clock on M5, whose resistance is a third of the platform's clock estimate.
proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# A stage opens the previous stage's database with the flow SDC, and with the
# slow views unless corners are named.
proc open_stage {db_file sdc_file {corners {}}} {
  global repair_dont_use
  if {[llength $corners]} {
    read_platform_corners $corners
  } else {
    read_platform
  }
  read_db $db_file
  read_sdc $sdc_file
  set_platform_rc
  set_dont_use $repair_dont_use
}

# MODE SCENES
# Repairs time each sign-off mode at each corner, as a scene of its own, in place of the flow SDC. That SDC
# leaves scan_en and scan_mode free, so registers carry the functional and the shift clock at once and the
# clock muxes pass data into clocks, which the coupling model reads as 360 ps lost on the top's spine paths
# and 43 ps gained on a tile's multiplier path, neither of which any mode has. The first mode takes over
# the session's scenes, which keep their corner names, and the others get scenes named MODE_CORNER.
proc add_mode_scenes {mode_sdcs scene_libs} {
  set first 1
  dict for {mode sdc} $mode_sdcs {
    set_mode $mode
    if {!$first} {
      dict for {corner libs} $scene_libs {
        define_scene ${mode}_$corner -mode $mode -liberty $libs
      }
    }
    set first 0
    # The mode's scenes stand before its SDC is read, so that at_mean_arrival finds the mode's own clock
    # arrivals. Read ahead of them, its port delays counted from an arbitrary register or from none, and
    # every tile input took ten hold buffers.
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex [dict keys $mode_sdcs] 0]
  set ::session_modes [dict keys $mode_sdcs]
  puts "scenes: [scene_names], modes [dict keys $mode_sdcs]"
}

# Modes of the session, or one empty name where the session holds one SDC only
proc session_modes {} {
  if {[info exists ::session_modes]} {
    return $::session_modes
  }
  return {""}
}

proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

proc mode_sdcs {flow_sdc} {
  set sdcs [dict create]
  foreach mode {func shift capture} {
    dict set sdcs $mode [file rootname $flow_sdc].$mode.sdc
  }
  return $sdcs
}

# Crosstalk with timing windows, where the layout tool models it. The tools' make include names the script
# that turns the model on. It is sourced after the SDC, and an empty name leaves coupling grounded.
proc apply_coupling_model {{state on}} {
  set ::coupling_model $state
  if {![info exists ::env(COUPLING_MODEL)]} {
    error "COUPLING_MODEL is not set: name the coupling model's script, or set it empty for none"
  }
  if {$::env(COUPLING_MODEL) eq ""} {
    puts "coupling model: none"
    return
  }
  source $::env(COUPLING_MODEL)
}

proc write_stage {stage_dir name} {
  file mkdir $stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
}

# Count and area of the decap and filler cells by master. Neither has a Liberty view, so decap
# capacitance is not known here.
proc report_fill {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DECAP|FILLER)} $name -> kind]} {
      dict incr counts $name
    }
  }
  set handle [open $file_name w]
  puts $handle [format "%-24s %8s %10s" master cells area_um2]
  foreach kind {DECAP FILLER} {
    set total 0
    set total_area 0.0
    foreach name [lsort [dict keys $counts $kind*]] {
      set master [[ord::get_db] findMaster $name]
      set area [expr {[dict get $counts $name] * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      puts $handle [format "%-24s %8d %10.2f" $name [dict get $counts $name] $area]
      incr total [dict get $counts $name]
      set total_area [expr {$total_area + $area}]
    }
    puts $handle [format "%-24s %8d %10.2f" "[string tolower $kind] total" $total $total_area]
  }
  close $handle
}
