# ======================================================================
# setup.tcl: kit views, libraries and stage files
# ======================================================================

source $::env(FLOW_CONFIG)

set platform_dir $::env(FLOW_PLATFORM)
set build_dir    $::env(FLOW_BUILD)
set report_dir   $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

proc read_kit {} {
  global platform_dir vt_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach flavor $vt_flavors {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_SS_nldm_*.lib*]
    }
  }
}

proc setup_timing {} {
  global platform_dir dont_use_cells hold_delay_cells
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) in $::crosstalk_stages} {
    timing_terms 1
  }
}

# Design repair for slew, load and wire length without SLVT cells, which
# timing repair then takes only where a path needs one
proc repair_design_without_slvt {} {
  global dont_use_cells hold_delay_cells
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_design
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
}

# Crosstalk terms of the timer, from the tool recipe
proc timing_terms {on} {
  set ::flow_crosstalk_terms $on
  source $::env(FLOW_TIMING_TERMS)
}

proc setup_routing {} {
  global min_signal_layer max_signal_layer
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
}

# ----------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------

proc open_stage {name} {
  global build_dir
  read_kit
  read_db $build_dir/$name.odb
  setup_timing
  setup_routing
}

proc save_stage {name} {
  global build_dir
  if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) in $::crosstalk_stages} {
    timing_terms off
  }
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}
