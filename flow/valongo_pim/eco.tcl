source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# ECO ON THE ROUTED DATABASE: THRESHOLD-VOLTAGE SWAPS ONLY
# The tree, the lanes' clock padding and the repairs before routing were judged on estimated wires;
# on the extracted route the registers' clock spreads wider and the lanes' clk pins come early. This
# stage mends what it can on the route's own extraction by swapping cells between their LVT and RVT
# twins, which share footprint and pins, so that no wire and no placement changes and no route is
# run again. An earlier form of this stage inserted hold buffers and routed again the nets it touched;
# on the f8cdc40 database its detailed route had 1,048,812 violations 30% into its first pass (28 GB),
# where the stage's own detailed route from scratch ends that pass at 28,446, and it was stopped
# (runs/valongo_pim/eco.rst).
read_top_corners $build/5_2_detail_route.odb
set_thread_count 6
set_top_rc
restrict_cells
set block [ord::get_db_block]
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database it runs on, and this stage writes its
# database, so the route is extracted by a session of its own that writes only the SPEF. With the
# extraction in this session, the 4c25b4e route's sign-off run found no patch on any wire and failed
# routing and drc on thousands of corner-spacing and via enclosure markers that the detailed route
# had mended (32,781 of V1.M2.EN.2 alone).
set extract_script $build/5_3_eco_extract.tcl
set handle [open $extract_script w]
puts $handle "# Written by flow/valongo_pim/eco.tcl, which runs it."
puts $handle "source [file join [file dirname [info script]] session.tcl]"
puts $handle "source [file join [file dirname [info script]] stage_report.tcl]"
puts $handle {read_top_corners $build/5_2_detail_route.odb}
puts $handle {define_process_corner -ext_model_index 0 X}
puts $handle {extract_parasitics -ext_model_file $platform/rcx_patterns.rules}
puts $handle {write_spef $build/5_3_eco_before.spef}
close $handle
file delete $build/5_3_eco_before.spef
if {[catch {exec openroad -no_init -exit $extract_script > $build/logs/5_3_eco_extract.log 2>@1} message]} {
  puts "FAIL ECO: extraction session failed ($message), see $build/logs/5_3_eco_extract.log"
  exit 1
}
if {![file exists $build/5_3_eco_before.spef]} {
  puts "FAIL ECO: extraction session wrote no $build/5_3_eco_before.spef"
  exit 1
}
read_spef -corner slow $build/5_3_eco_before.spef
read_spef -corner fast $build/5_3_eco_before.spef
read_constraints_after_tree none

proc figures {} {
  set setup [slack_ps slow max]
  set hold [expr {min([slack_ps fast min], [slack_ps slow min])}]
  scan_enable 1
  set hold [expr {min($hold, [slack_ps fast min], [slack_ps slow min])}]
  scan_enable 0
  return [list $setup $hold]
}
lassign [figures] setup_before hold_before
puts [format "ECO before: setup %.1f ps at SS, hold %.1f ps (worst of SS and FF, both modes) (%d s)" \
  $setup_before $hold_before [elapsed]]

# VT TWINS
# A cell's twin of the other threshold voltage and its flavour, or "" where there is none. Cells are
# the timer's objects, since a name with brackets is a pattern to get_cells. Swaps go through the
# timer, which changes the database's master as well.
proc twin {cell} {
  if {![regexp {^(.+)_ASAP7_75t_([LR])$} [get_property $cell ref_name] -> base vt]} { return "" }
  set other [expr {$vt eq "L" ? "R" : "L"}]
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$other]
  if {![llength $cells]} { return "" }
  return [list [lindex $cells 0] $other]
}
proc swap {cell} {
  replace_cell $cell [lindex [twin $cell] 0]
}
set swaps [dict create lane_clock 0 hold 0 setup 0 reverted 0]

# LANE CLOCK PINS
# Each lane's clk pin plus its insertion should stand within 20 ps of the mean arrival at the top's
# registers at SS and at FF. The branch's buffers and BUFx2 padding are LVT; an RVT twin is slower. A
# swap is kept while it lowers the worse of the two offsets.
set insertion [lane_insertion]
sta::worst_slack_scene [sta::find_scene slow] max
set register_mean [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
proc lane_offset {lane} {
  global insertion register_mean
  sta::worst_slack_scene [sta::find_scene slow] max
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[clock_pin_arrival [get_pins $lane/clk] $corner] + [dict get $insertion $corner] - [dict get $register_mean $corner]}]
  }
  return $offsets
}
proc worse {pair} { return [expr {max(abs([lindex $pair 0]), abs([lindex $pair 1]))}] }
set lane_lines {}
foreach lane [lane_instances] {
  regexp {(\d+)$} $lane -> index
  set before [lane_offset $lane]
  set offset $before
  # Padding from the end of its chain, then the branch from its last buffer back to the root.
  set padding {}
  set branch {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^clk_lane${index}_delay(\\d+)\$" $name -> n]} { lappend padding [list $n $name] }
    if {[regexp "^clk_lane${index}_(\\d+)\$" $name -> n]} { lappend branch [list $n $name] }
  }
  set candidates [concat [lmap entry [lsort -integer -decreasing -index 0 $padding] {lindex $entry 1}] \
    [lmap entry [lsort -integer -decreasing -index 0 $branch] {lindex $entry 1}]]
  set kept 0
  foreach name $candidates {
    if {[worse $offset] <= 5.0} break
    set cell [get_cells $name]
    set pair [twin $cell]
    if {$pair eq ""} continue
    # Early lanes want slower buffers (RVT), late ones faster (LVT).
    set want [expr {[lindex $offset 0] + [lindex $offset 1] < 0 ? "R" : "L"}]
    if {[lindex $pair 1] ne $want} continue
    swap $cell
    set trial [lane_offset $lane]
    if {[worse $trial] < [worse $offset] - 0.5} {
      set offset $trial
      incr kept
    } else {
      swap $cell
    }
  }
  dict incr swaps lane_clock $kept
  lappend lane_lines [format "%s %+.1f/%+.1f to %+.1f/%+.1f (%d swaps)" $lane {*}$before {*}$offset $kept]
}
puts "ECO lane clocks, SS/FF offsets in ps: [join $lane_lines {, }] ([elapsed] s)"

# HOLD
# Cells on a failing hold path become RVT where their own worst setup slack, read after the swaps
# before them, is at least 30 ps, more than one swap adds. The launching register counts as a cell of
# the path; lanes and clock cells don't.
proc path_cells {path} {
  set cells [dict create]
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    if {[get_property $cell ref_name] eq "pim_lane"} continue
    if {[regexp {^(clkbuf|clkload|delaybuf|clk_lane|clk_register|clk_gate)} [get_full_name $cell]]} continue
    dict set cells [get_full_name $cell] $cell
  }
  return [dict values $cells]
}
proc output_slack {cell side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set hold_lines {}
for {set round 0} {$round < 6} {incr round} {
  set candidates [dict create]
  set endpoints 0
  foreach mode {0 1} {
    scan_enable $mode
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
      incr endpoints
      foreach cell [path_cells $path] {
        set pair [twin $cell]
        if {$pair eq "" || [lindex $pair 1] ne "R"} continue
        dict set candidates [get_full_name $cell] $cell
      }
    }
  }
  scan_enable 0
  set done 0
  dict for {name cell} $candidates {
    # Setup room: the cell's worst setup slack at SS in the functional mode.
    if {[output_slack $cell max] < 30.0} continue
    swap $cell
    incr done
  }
  lassign [figures] setup hold
  lappend hold_lines [format "round %d: %d failing hold paths, %d swaps, setup %.1f ps, hold %.1f ps" $round $endpoints $done $setup $hold]
  dict incr swaps hold $done
  if {$done == 0 || $hold >= 0} break
}
puts "ECO hold: [join $hold_lines {; }] ([elapsed] s)"

# SETUP
# Cells on a failing setup path become LVT where their own worst hold slack, in both modes, is at
# least 20 ps.
set setup_lines {}
for {set round 0} {$round < 4} {incr round} {
  set candidates [dict create]
  set endpoints 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    incr endpoints
    foreach cell [path_cells $path] {
      set pair [twin $cell]
      if {$pair eq "" || [lindex $pair 1] ne "L"} continue
      dict set candidates [get_full_name $cell] $cell
    }
  }
  set done 0
  dict for {name cell} $candidates {
    set hold_room [output_slack $cell min]
    scan_enable 1
    set hold_room [expr {min($hold_room, [output_slack $cell min])}]
    scan_enable 0
    if {$hold_room < 20.0} continue
    swap $cell
    incr done
  }
  lassign [figures] setup hold
  lappend setup_lines [format "round %d: %d failing setup paths, %d swaps, setup %.1f ps, hold %.1f ps" $round $endpoints $done $setup $hold]
  dict incr swaps setup $done
  if {$done == 0 || $setup >= 0} break
}
puts "ECO setup: [join $setup_lines {; }] ([elapsed] s)"

# RESULT
# The masters changed in place, so the route and the extraction stand as they were.
lassign [figures] setup_after hold_after
puts [format "ECO after: setup %.1f ps at SS, hold %.1f ps, swaps %s (%d s)" $setup_after $hold_after $swaps [elapsed]]
check_placement -verbose
write_db $build/5_3_eco.odb
report_stage 5_3_eco [dict create setup_before $setup_before hold_before $hold_before \
  lane_clock_swaps [dict get $swaps lane_clock] hold_swaps [dict get $swaps hold] setup_swaps [dict get $swaps setup]]
