source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_lane_corners $build_dir/5_2_detail_route.odb
set_placement_rc
set_dont_use $dont_use_cells
set report_dir $build_dir/reports
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock M4-$top_signal_layer

# EXTRACTED TIMING
# The route's own extraction, written by extract.tcl in a session of its own.
read_spef -corner slow $build_dir/5_2_detail_route.spef
read_spef -corner fast $build_dir/5_2_detail_route.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $project_root/flow/constraints/pim_lane.sdc

# Cells and places before the repair, to find the nets whose pins change
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# RVT cells on the worst setup paths are swapped to their LVT twins. The two share outline and
# pins, so the routed wires stay as they are and the database needs no new routing. A detailed
# route of touched nets on this database, and repair_timing here, both crashed.
hold_scan_enable
for {set round 0} {$round < 10 && [slack_ps slow max] < 3.0} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -slack_max 3e-12] {
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {![regsub {/[^/]+$} $pin_name {} inst_name]} continue
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} continue
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master eq "NULL"} continue
      $inst swapMaster $twin_master
      incr swapped
    }
  }
  puts [format "ECO: round %d, %d cells to LVT, setup %.1f ps" $round $swapped [slack_ps slow max]]
  if {$swapped == 0} break
}
release_scan_enable

set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "FAIL eco: $name was added"
    exit 1
  }
  lassign [dict get $before $name] master location
  set now [[$inst getMaster] getName]
  if {$now eq $master && [$inst getLocation] eq $location} continue
  regsub {_ASAP7_75t_[LRS]+$} $master {} function
  regsub {_ASAP7_75t_[LRS]+$} $now {} function_now
  set old_width [[[ord::get_db] findMaster $master] getWidth]
  if {$function ne $function_now || [$inst getLocation] ne $location || $old_width != [[$inst getMaster] getWidth]} {
    puts "FAIL eco: $name changed from $master to $now, or moved"
    exit 1
  }
  puts "ECO: $name $master -> $now"
  incr changed
}
puts "ECO: $changed cells swapped to another Vt"

# CHECK
estimate_parasitics -placement
read_spef -corner slow $build_dir/5_2_detail_route.spef
read_spef -corner fast $build_dir/5_2_detail_route.spef
hold_scan_enable
set setup [slack_ps slow max]
release_scan_enable
set hold [expr {min([slack_ps slow min], [slack_ps fast min])}]
puts [format "ECO: setup %.1f ps at SS, hold %.1f ps" $setup $hold]
save_stage 5_3_eco
