source [file join [file dirname [info script]] settings.tcl]

# One corner a session, so that each view gets its own clock-to-output times.
set corner $::env(LANE_CORNER)
set label [dict get {SS slow FF fast TT typical} $corner]
set stage [expr {[info exists ::env(LANE_VIEW_STAGE)] ? $::env(LANE_VIEW_STAGE) : "final"}]
set view_dir $build_dir/views
file mkdir $view_dir

# The clock port's driver would be counted into every arc of the model, so it is left out.
set ::lane_views 1
if {$stage eq "final"} {
  read_lane $build_dir/final.odb $corner
  read_spef $build_dir/final.spef
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints $project_root/flow/constraints/pim_lane.sdc
  set note "From the routed lane with extracted parasitics and its clock tree. The memories have a typical view only."
} else {
  read_lane $build_dir/3_place.odb $corner
  set_placement_rc
  estimate_parasitics -placement
  set note "Estimate from the placed lane before the clock tree, with placement parasitics and an ideal clock."
}

# TIMING MODEL
set input_slew_limit 300
set lib_file $view_dir/pim_lane_$label.lib
write_timing_model -library_name pim_lane_$label $lib_file
set handle [open $lib_file r]
set text [read $handle]
close $handle
# The model leaves the inputs without a slew limit, so the top would never see the slew that its wire
# brings to a lane's first cell. Each input but clk takes the cells' 320 ps less 20 ps, the most that the
# lane's own wire from a pin to its first cell added in flat timing at 3cdf179.
set text [regsub -all {(pin\("(?!clk")[^"]*"\) \{\n\s*direction : input;\n)} $text "\\1      max_transition : $input_slew_limit;\n"]
if {[regexp -all {max_transition : } $text] == 0} {
  puts "FAIL views: no input pin got a slew limit in $lib_file"
  exit 1
}
set handle [open $lib_file w]
puts $handle "/* $note */"
puts -nonewline $handle $text
close $handle

# INSERTION DELAY
# The top clocks each lane early by the mean arrival at the lane's registers.
set handle [open $view_dir/insertion_$label.txt w]
if {$stage eq "final"} {
  puts $handle [format "%s %.1f" $label [mean_clock_arrival clk]]
} else {
  puts $handle "$label 0.0"
}
close $handle

# ABSTRACT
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
