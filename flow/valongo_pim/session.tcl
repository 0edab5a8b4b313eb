# PATHS
set project [file normalize [file join [file dirname [info script]] .. ..]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build/valongo_pim"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "$project/build/pim_lane/views"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 6
set_thread_count $threads

# Liberty of the slow corner, with the lane's interim view.
proc read_slow_corner {} {
  global platform lane_views
  source $platform/liberty_suppressions.tcl
  set lib $platform/lib/NLDM
  foreach vt {L R} {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
      read_liberty $lib/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty $lane_views/pim_lane_slow.lib
}

# Placement repairs setup only, so scan_en is held low here as in functional sign-off. Left free, its
# 11,000 SE pins dominate repair at the core clock although the shift mode times them at 10 ns.
proc read_constraints {} {
  global project platform
  read_sdc $project/flow/constraints/valongo_pim.sdc
  set_case_analysis 0 [get_ports scan_en]
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Cell use follows the platform, and DFFHQx4 stays out because it has no scan twin.
proc restrict_cells {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

# Synchronizer flops, by the instance names of the pim_sync wrappers.
proc is_synchronizer {name} {
  return [regexp {_sync\.stage\\?\[[0-9]+\\?\]} $name]
}
