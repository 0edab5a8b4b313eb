source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

early_lane_views
read_top_corners $build/4_2_cts_repair.odb
set_top_rc
restrict_cells
read_constraints_after_tree
set report_dir $build/reports
file mkdir $report_dir

# CLOCK NON-DEFAULT RULES
# The tree builder gives its upper clock nets double width and spacing. With them, the route after
# repair at 61dd114 without the register keep stopped with GRT-0228 (an edge usage of 65535), and
# with the keep it left 125 detours; with the rules taken off here the same placement routed with no
# overflow and 30 detours (runs/valongo_pim/crossing.rst, trials S and S2). The tree is estimated
# without them, so its balance doesn't rest on them.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets nets"

# LAYERS
# Signals route on M2 to M7 and the clock on M4 to M7. Over the lanes only M6 and M7 are free,
# and M8 and M9 carry supply alone. The clock on M6 and M7 alone, the layer that the tree is
# estimated on, ended each of five rounds of 30 congestion passes with overflow, and the router
# then took the double-spacing rule off one clock net after another.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# The stage stops on any overflow left after the congestion passes. With 30 passes one placement
# ended at an overflow of 2 (one edge on M2, one on M6), so the router gets 60.
pin_access
tee -variable route_log [list global_route -congestion_report_file $report_dir/5_1_global_route_congestion.rpt \
  -congestion_iterations 60 -allow_congestion -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  puts "FAIL global route: no overflow total in the router's report"
  exit 1
}
puts "Global route overflow $overflow"
if {$overflow > 0} {
  puts "FAIL global route: overflow $overflow"
  exit 1
}

# REPAIR ON ROUTED WIRES
# Repair runs inside one incremental window, so that the router follows every buffer it adds or
# removes. Timing repair after a first window once crashed the legalizer in the router's callback
# (signal 11 in grt::GlobalRouter::addDirtyNet) on buffers that repair had removed outside it.
# A repeater on a net that crosses a lane is first put on the wire over the lane, and the nearest
# row can be further than the legalizer's default reach.
#
# Hold is repaired on placement estimates. On the global-route estimate, repair of 1,282 hold
# endpoints (-82.6 ps) made no step in 20 minutes, and what is left is measured by sign-off. At ea6b09f
# a margin of 5 ps left -46.7 ps at FF on 1,107 endpoints after extraction, where the routed clock
# spreads more than the estimate. A margin of 40 ps put 18,044 hold buffers on 15,190 endpoints, and the
# incremental global route after them had not ended in 70 minutes; 15 ps took 2,199 and routed in 3.
#
# Setup repair keeps every buffer. In the release run at 8145bfb the router stopped inside the window
# with GRT-0228 (an edge usage of 65535, a count taken below zero), raised in repair_timing -setup
# (runs/valongo_pim/release.rst), whose buffer removal deletes nets inside the window; the 3cdf179
# build's repair removed 5 buffers. In four trials with -skip_buffer_removal the setup repair met no fault.
#
# Slew is repaired without margin. With 30% on slew and 20% on capacitance the router's incremental
# update stopped in the setup repair that followed with GRT-0229 (an edge usage of 65535).
estimate_parasitics -global_routing
set_max_fanout 24 [current_design]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
scan_enable 1
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
scan_enable 0
detailed_placement -max_displacement {80 60}
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route_congestion_repair.rpt
set extra [dict create overflow $overflow]
global_connect
check_placement -verbose
write_guides $build/5_1_global_route.guide

# DETOURS
# A net whose guides run more than twice its pins' half perimeter plus 100 um has been sent round a
# congested place. They are counted here and the longest named; the count is a figure, not a limit.
# At 743a893 125 nets went round the die's strips (994 um for a net of 137 um, -1,547 ps of setup at
# SS), against 18 of at most 440 um at f8cdc40. The first route alone had 290 (675 um at most); the
# route after repair gave the same 125 with ten congestion passes and overflow allowed as with its
# defaults (runs/valongo_pim/crossing.rst).
set detours {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set guides [$net getGuides]
  if {[llength $guides] < 20} continue
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] { lappend xs [[$iterm getBBox] xMin]; lappend ys [[$iterm getBBox] yMin] }
  foreach bterm [$net getBTerms] { lappend xs [[$bterm getBBox] xMin]; lappend ys [[$bterm getBBox] yMin] }
  if {[llength $xs] < 2} continue
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$length > 2 * $hpwl + 100 * $dbu} {
    lappend detours [list [$net getName] [expr {$length / double($dbu)}] [expr {$hpwl / double($dbu)}]]
  }
}
set detours [lsort -real -decreasing -index 1 $detours]
puts "detours: [llength $detours] nets[expr {[llength $detours] ? [format {, the longest %s at %.0f um for %.0f um of pins} {*}[lindex $detours 0]] : {}}]"

# TIMING ON ROUTED WIRES
read_constraints_after_tree global_routing
dict set extra detours [llength $detours]
report_stage 5_1_global_route $extra

write_db $build/5_1_global_route.odb
