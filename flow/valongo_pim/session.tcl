# PATHS
set project [file normalize [file join [file dirname [info script]] .. ..]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build/valongo_pim"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "$project/build/pim_lane/views"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 6
set_thread_count $threads

# LANE VIEWS BEFORE AND AFTER ROUTING
# The lane views give every input but clk a 300 ps slew limit, so that the top sees the slew that its
# wire brings to a lane's first cell (runs/valongo_pim/flat_slew.rst). The stages that place, build the
# tree and route globally estimate the long wires over the lanes on the platform's signal RC, above what
# the router gives them on M6 and M7; with the limits their repairs buffered 1,782 nets at placement
# instead of 1,441 and 828 on the global route's wires, in the die's middle band where the route was
# already at its fullest, and the route after that repair either did not end (with the hold buffers) or
# left setup at -427 ps round the keep-out (runs/valongo_pim/release.rst, Global route trials). Those
# stages therefore read a copy of each lane view without the input limits, written into the build
# folder by lane_liberty; every stage from the detailed route on, the ECO stages that repair on
# extracted wires among them, the hand-off views and sign-off read the views themselves.
set lane_input_limits 1
proc early_lane_views {} {
  set ::lane_input_limits 0
}
proc lane_liberty {corner} {
  global lane_views build
  set view $lane_views/pim_lane_$corner.lib
  if {$::lane_input_limits} {
    return $view
  }
  set handle [open $view r]
  set text [read $handle]
  close $handle
  set removed [regsub -all {(direction : input;\n)\s*max_transition : [0-9.]+;\n} $text {\1} text]
  if {$removed == 0} {
    puts "FAIL lane views: no input slew limit to leave out in $view"
    exit 1
  }
  file mkdir $build/lane_early
  set copy $build/lane_early/pim_lane_$corner.lib
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  puts "lane views: $removed input slew limits left out of $copy"
  return $copy
}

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
  read_liberty [lane_liberty slow]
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
