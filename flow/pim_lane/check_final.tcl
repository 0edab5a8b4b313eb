source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# TARGETS
set slvt_limit 28.0
# The top clocks each lane early by the insertion that the lane views give, so that figure must
# be the one measured here. 5 ps is well inside the 20 ps allowed at the lane boundary, so a
# stale figure can't hide there.
set insertion_tolerance 5.0

set db_file [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : "$build_dir/final.odb"}]
set view_dir [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "$build_dir/views"}]
set failures 0

proc verdict {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc finish {} {
  global failures db_file
  if {$failures > 0} {
    puts "FAIL check_final: $failures of the targets missed or could not be measured on $db_file"
    exit 1
  }
  puts "PASS check_final: every target met on $db_file"
  exit 0
}

if {![file exists $db_file]} {
  verdict database 0 "$db_file is missing"
  finish
}

# The insertion counts from the clk pin, as in the timing views, so the port's driver is left out.
set ::lane_views 1
read_lane_corners $db_file
set block [ord::get_db_block]

# SLVT SHARE
# Fill, decap and tap cells have no function and are not counted.
set vt_counts [dict create SL 0 L 0 R 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[string match ENDCAP* [$master getType]]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  } else {
    lappend unknown [$master getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $vt_counts]]
if {$cells == 0 || [llength $unknown] > 0} {
  verdict slvt_share 0 "can't tell the threshold voltage of [llength $unknown] cells ([lrange [lsort -unique $unknown] 0 4]) among $cells counted"
} else {
  set share [expr {100.0 * [dict get $vt_counts SL] / $cells}]
  verdict slvt_share [expr {$share <= $slvt_limit}] [format "%.1f%% SLVT of %d cells (at most %.0f%%), LVT %d, RVT %d" \
    $share $cells $slvt_limit [dict get $vt_counts L] [dict get $vt_counts R]]
}

# PARASITICS
# Corner files (final_slow.spef, final_fast.spef) go to their corners, and a single final SPEF
# goes to both. The clock is propagated first, because clock nets get no wire estimate while
# the clock is ideal.
set_propagated_clock [all_clocks]
set spef_dir [file dirname $db_file]
set spef_files [lsort [glob -nocomplain -directory $spef_dir final*.spef]]
set spef [dict create]
foreach corner {slow fast} {
  if {[file exists $spef_dir/final_$corner.spef]} {
    dict set spef $corner $spef_dir/final_$corner.spef
  }
}
if {[dict size $spef] == 0 && [llength $spef_files] == 1} {
  dict set spef slow [lindex $spef_files 0]
  dict set spef fast [lindex $spef_files 0]
}
if {[dict size $spef] == 2} {
  dict for {corner file} $spef {
    read_spef -corner $corner $file
  }
  set parasitics "RC from [join [lsort -unique [lmap file [dict values $spef] {file tail $file}]] { and }]"
} elseif {[llength $spef_files] > 0} {
  verdict parasitics 0 "can't assign [lmap file $spef_files {file tail $file}] to the slow and fast corners"
  finish
} else {
  set_placement_rc
  estimate_parasitics -placement
  set parasitics "RC estimated from placement, no final SPEF"
}

# CLOCK INSERTION
# A cell without a Liberty view would leave its part of the tree untimed.
set untimed {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend untimed $master
  }
}
if {[llength $untimed] > 0} {
  verdict liberty 0 "[llength $untimed] masters have no Liberty view: [lrange $untimed 0 4]"
}

set ::clock_tree_built 1
read_constraints $project_root/flow/constraints/pim_lane.sdc

set insertion_file $view_dir/pim_lane_insertion.txt
set given ""
if {[file exists $insertion_file]} {
  set handle [open $insertion_file r]
  set given [read $handle]
  close $handle
}
foreach corner {slow fast} label {SS FF} {
  set target insertion_[string tolower $label]
  set mean [mean_clock_arrival clk $corner]
  lassign [clock_latency_ps $corner] earliest latest
  set figures [format "mean %.1f, earliest %.1f, latest %.1f ps at %s, %s" $mean $earliest $latest $label $parasitics]
  if {![regexp -line [format {^%s\s+([-0-9.]+)\s*$} $corner] $given -> view]} {
    verdict $target 0 "$figures; no '$corner' figure in $insertion_file"
    continue
  }
  set error [expr {abs($view - $mean)}]
  verdict $target [expr {$error <= $insertion_tolerance}] [format "%s; the views give %.1f ps (%.1f apart, %.0f allowed)" \
    $figures $view $error $insertion_tolerance]
}

finish
