source [file join [file dirname [info script]] settings.tcl]

# One corner a session, so that each view gets its own clock-to-output times.
set corner $::env(LANE_CORNER)
set label [dict get {SS slow FF fast TT typical} $corner]
set view_dir $build_dir/views
file mkdir $view_dir

# The clock port's driver would be counted into every arc of the model, so it is left out.
set ::lane_views 1
read_lane $build_dir/3_place.odb $corner
set_placement_rc
estimate_parasitics -placement

set note "Estimate from the placed lane before the clock tree, with placement parasitics and an ideal clock."

set lib_file $view_dir/pim_lane_$label.lib
write_timing_model -library_name pim_lane_$label $lib_file
set handle [open $lib_file r]
set text [read $handle]
close $handle
set handle [open $lib_file w]
puts $handle "/* $note */"
puts -nonewline $handle $text
close $handle

if {$corner eq "SS"} {
  set lef_file $view_dir/pim_lane.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set handle [open $lef_file r]
  set text [read $handle]
  close $handle
  set handle [open $lef_file w]
  puts $handle "# $note"
  puts -nonewline $handle $text
  close $handle
}
