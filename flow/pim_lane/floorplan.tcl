source [file join [file dirname [info script]] settings.tcl]

read_lane $build_dir/1_synth.odb

# OUTLINE
set accumulators 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    incr accumulators
  }
}
if {![dict exists $outlines $accumulators]} {
  utl::error FLW 21 "No outline for $accumulators accumulator memories"
}
lassign [dict get $outlines $accumulators] die_width die_height
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Synthesized area against the outline
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_margin) * ($core_top - $core_margin)}]
puts [format "Outline %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2, synthesized utilization %.1f%%" \
  $die_width $die_height $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Buffers from synthesis go, since placement and repair size the nets again
remove_buffers

# PINS
place_lane_pins

# BUS STRIP
lassign [bus_pin_window] window_left window_right
set strip [odb::dbBlockage_create [ord::get_db_block] \
  [expr {round(($window_left - $bus_strip_reach) * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round(($core_margin + $bus_strip_height) * $dbu)}]]
$strip setSoft
$strip setMaxDensity $bus_strip_density

save_stage 2_1_floorplan
