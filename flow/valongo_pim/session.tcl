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
#
# The lanes' clk pins will be clocked earlier than the registers by the lanes' own insertion, which
# their views count into every arc. On ideal clocks that lead is given to the pins as latency, so
# that placement sees the lane paths as the tree will make them.
proc read_constraints {} {
  global project platform
  read_sdc $project/flow/constraints/valongo_pim.sdc
  set_case_analysis 0 [get_ports scan_en]
  set_clock_latency [expr {-[dict get [lane_insertion] slow]}] [get_pins -of_objects [get_cells -filter "ref_name == pim_lane" *] -filter "name == clk"]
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

# LANE INSERTION
# The lane views come with the mean clock arrival at the lane's registers, measured from its
# clk pin, one line a corner.
proc lane_insertion {} {
  global lane_views
  set file $lane_views/pim_lane_insertion.txt
  if {![file exists $file]} {
    puts "FAIL lane insertion: $file does not exist"
    exit 1
  }
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set insertion {}
  foreach corner {slow fast} {
    if {![regexp -line "^$corner\\s+(\[0-9.\]+)\\s*$" $text -> value]} {
      puts "FAIL lane insertion: no '$corner' line in $file"
      exit 1
    }
    dict set insertion $corner $value
  }
  return $insertion
}
