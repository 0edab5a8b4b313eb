source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] route_lib.tcl]
source [file join [file dirname [info script]] trim_lib.tcl]

# SLEW SPLIT: A REPEATER HALFWAY ALONG THE ROUTE OF EACH NET STILL OVER ITS SLEW LIMIT
# After the threshold-voltage trim, the nets over the slew limit at SS are long wires that no driver
# mends. On the 61be977 route (102 pins over, the worst 0.701 ns) most are column 0 crossing nets
# from the band east of the keep-out to their repeater in the channel between lanes 4 and 5 (or 0
# and 1): the global router took them down the channel east of lane 5, along the south strip and up
# the next channel, 210 to 300 um, nearly all on M2 and M3, where the crossing plan had one M6 run over
# the lane. The others are flops whose scan output runs 120 um to the next register of the chain,
# and a scan enable net from the band to column 0's station. Repair cannot split these nets, since it
# buffers along a Steiner tree that runs over the lanes and the keep-out, where no row stands, and
# legalization then puts its repeaters back at the ends.
#
# Here each such net is split where its own route runs: the net's global-route guides are read as a
# grid of gcells, the path from the driver to the farthest pin over the limit is found in them, and a
# repeater is put at the first gcell from the path's middle outwards that lies in a row. Every sink
# whose guide path passes that gcell moves to the repeater. The repeater is the driver's own buffer
# type, or a BUFx4f where the driver is not a buffer. The repeaters are legalized with every other
# cell locked; their nets, and the nets of the cells beside them, get new global-route guides, whose
# M6 and M7 parts are widened; the whole die is then routed again along its guides, and router markers
# left are routed again on their own. Fill and the final stage follow.
read_top_corners $build/5_3_vt_trim.odb
set_thread_count 12
set_top_rc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/reports
file mkdir $report_dir
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }
set label "Slew split"

extract_apart $build/5_3_vt_trim.odb $build/5_3_slew_split_before.spef 5_3_slew_split_before $label
read_spef -corner slow $build/5_3_slew_split_before.spef
read_spef -corner fast $build/5_3_slew_split_before.spef
read_constraints_after_tree none
lassign [figures] setup_before hold_before

# Pins over the limit at SS in either mode.
proc slew_pins_both {label} {
  set pins [dict create]
  foreach mode {0 1} {
    scan_enable $mode
    foreach pin [slew_pins $label] { dict set pins $pin 1 }
  }
  scan_enable 0
  return [dict keys $pins]
}
set slew_before [slew_pins_both $label]
puts [format "$label before: setup %.1f ps at SS, hold %.1f ps (worst of SS and FF, both modes), %d pins over the slew limit at SS (%d s)" \
  $setup_before $hold_before [llength $slew_before] [elapsed]]

# NETS TO SPLIT
set over [dict create]
foreach name $slew_before {
  set net [sta_net $name]
  if {$net eq ""} {
    puts "FAIL $label: slew report pin $name not found"
    exit 1
  }
  dict lappend over [get_full_name $net] [plain $name]
}

# The gcell size: guides are whole gcells, and the narrow side of the thinnest is one.
set step 0
dict for {name pins} $over {
  set net [db_net $name]
  if {$net eq "NULL"} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach side [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]] {
      if {$step == 0 || $side < $step} { set step $side }
    }
  }
}
if {[dict size $over] && $step <= 0} {
  puts "FAIL $label: no guides on the nets over the slew limit"
  exit 1
}

set min_length [expr {40 * $dbu}]
set plans {}
set skipped [dict create]
dict for {name pins} $over {
  set net [db_net $name]
  if {$net eq "NULL"} {
    puts "FAIL $label: net $name of a pin over the slew limit is not in the database"
    exit 1
  }
  if {[$net getSigType] eq "CLOCK"} { dict lappend skipped clock $name; continue }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm } elseif {[$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} { dict lappend skipped port $name; continue }
  set cells [guide_cells $net $step]
  set source [pin_cell $driver $cells $step]
  if {$source eq ""} { dict lappend skipped off_guides $name; continue }
  # Breadth-first from the driver's gcell over the net's gcells.
  set distance [dict create $source 0]
  set parent [dict create $source ""]
  set queue [list $source]
  for {set k 0} {$k < [llength $queue]} {incr k} {
    set cell [lindex $queue $k]
    lassign [split $cell ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$i + $di}],[expr {$j + $dj}]"
      if {![dict exists $cells $next] || [dict exists $distance $next]} continue
      dict set distance $next [expr {[dict get $distance $cell] + 1}]
      dict set parent $next $cell
      lappend queue $next
    }
  }
  set driver_name "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
  set far ""
  set far_distance -1
  set off 0
  set sink_cells [dict create]
  foreach iterm $sinks {
    set cell [pin_cell $iterm $cells $step]
    if {$cell eq "" || ![dict exists $distance $cell]} { set off 1; break }
    dict set sink_cells $iterm $cell
    set pin_name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    # The farthest pin over the limit; where only the driver's own pin is over, the farthest sink.
    if {[lsearch -exact $pins $pin_name] < 0 && [lsearch -exact $pins $driver_name] < 0} continue
    if {[dict get $distance $cell] > $far_distance} {
      set far $iterm
      set far_distance [dict get $distance $cell]
    }
  }
  if {$off} { dict lappend skipped off_guides $name; continue }
  if {$far eq ""} { dict lappend skipped no_far_pin $name; continue }
  if {$far_distance * $step < $min_length} { dict lappend skipped short $name; continue }
  # The path from the driver to the farthest pin, and the gcell nearest its middle that lies in a row.
  set path {}
  for {set cell [dict get $sink_cells $far]} {$cell ne ""} {set cell [dict get $parent $cell]} {
    set path [linsert $path 0 $cell]
  }
  set middle [expr {[llength $path] / 2}]
  set chosen ""
  for {set offset 0} {$offset <= $middle && $chosen eq ""} {incr offset} {
    foreach k [list [expr {$middle - $offset}] [expr {$middle + $offset}]] {
      if {$k < 1 || $k >= [llength $path]} continue
      lassign [split [lindex $path $k] ,] i j
      if {[in_row [expr {$i * $step + $step / 2}] [expr {$j * $step + $step / 2}]]} {
        set chosen [lindex $path $k]
        set chosen_offset [expr {$k - $middle}]
        break
      }
    }
  }
  if {$chosen eq ""} { dict lappend skipped no_row_on_route $name; continue }
  set offset $chosen_offset
  # Sinks whose guide path from the driver passes the chosen gcell move to the repeater.
  set moved {}
  dict for {iterm cell} $sink_cells {
    for {} {$cell ne ""} {set cell [dict get $parent $cell]} {
      if {$cell eq $chosen} { lappend moved $iterm; break }
    }
  }
  set driver_master [[$driver getInst] getMaster]
  set master_name [expr {[string match BUF* [$driver_master getName]] ? [$driver_master getName] : "BUFx4f_ASAP7_75t_L"}]
  lappend plans [list $net $chosen $moved $master_name [expr {$far_distance * $step / double($dbu)}] $offset [llength $sinks]]
}
dict for {kind names} $skipped {
  puts "$label: [llength $names] nets not split ($kind): [join [lrange $names 0 9] {, }]"
}

# EDITS
# The router's incremental mode starts before the first edit, so that the new cells mark their nets.
global_route -start_incremental -congestion_iterations 10 -allow_congestion
set new_insts {}
set touched [dict create]
set log {}
set count 0
foreach plan $plans {
  lassign $plan net chosen moved master_name length offset fanout
  incr count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    puts "FAIL $label: no master $master_name"
    exit 1
  }
  set inst [odb::dbInst_create $block $master slew_split_$count]
  set out [odb::dbNet_create $block slew_split_net_$count]
  lassign [split $chosen ,] i j
  set x [expr {$i * $step + $step / 2}]
  set y [expr {$j * $step + $step / 2}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $out
  }
  lappend new_insts [list $inst $x $y]
  dict set touched [$net getName] $net
  dict set touched [$out getName] $out
  lappend log [format "%s: %s at (%.1f, %.1f) um, %.0f um to the farthest pin, %d of %d sinks moved, %d gcells from the middle" \
    [$net getName] $master_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $length [llength $moved] $fanout $offset]
}
puts "$label: [llength $plans] nets split ([elapsed] s)"
foreach line $log { puts "  $line" }

# The repeaters are legalized with every other cell locked.
set locked {}
set new_names [lmap entry $new_insts { [lindex $entry 0] getName }]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new_names [$inst getName]] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {80 60}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set moves {}
foreach entry $new_insts {
  lassign $entry inst x y
  set box [$inst getBBox]
  lappend moves [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
}
set largest_move [expr {[llength $moves] ? max(0, [tcl::mathfunc::max {*}$moves]) : 0}]
puts [format "$label: repeaters legalized, largest move %.1f um from the chosen gcell" $largest_move]

# Nets of the cells beside a repeater in its row are routed again too: a new cell beside an old one
# can take the old cell's pin access (DRT-1231 on the ea6b09f database, runs/valongo_pim/eco.rst).
set neighbours 0
foreach entry $new_insts {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  foreach {name net} [nets_of_cells_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0.1] {
    if {![dict exists $touched $name]} { incr neighbours }
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $report_dir/5_3_slew_split_congestion.rpt
global_connect
puts "$label: [dict size $touched] nets to route again, $neighbours of them beside a repeater ([elapsed] s)"

# WIDER M6 AND M7 GUIDES
# The incremental global route gives the long new nets M7 runs one gcell (0.57 um) wide. In the first
# run of this stage (on the 61be977 database) such a gcell lay beside a supply strap of M7, and at each
# M8 strap that crosses it, every 8 um, the strap's M7-M8 via array left the signal no track: the
# router hopped down to M6 and up again, two V6 cuts 0.19 to 0.32 um apart (Lef58CutSpacingTable),
# and 146 markers, nearly all of this kind, stayed from the 4th to the 24th pass. The M7 guides of the
# nets routed again are widened by two gcells each side, and their M6 guides likewise across their
# run, so that the router can take a track clear of the straps' vias.
set widened 0
set die [$block getDieArea]
set reach [expr {2 * $step}]
dict for {name net} $touched {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getName] ni {M6 M7}} continue
    set box [$guide getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$layer getDirection] eq "VERTICAL"} {
      set x0 [expr {max([$die xMin], $x0 - $reach)}]
      set x1 [expr {min([$die xMax], $x1 + $reach)}]
    } else {
      set y0 [expr {max([$die yMin], $y0 - $reach)}]
      set y1 [expr {min([$die yMax], $y1 + $reach)}]
    }
    set wider [odb::Rect]
    $wider init $x0 $y0 $x1 $y1
    set via_layer [$guide getViaLayer]
    set congested [$guide isCongested]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $layer $via_layer $wider $congested
    incr widened
  }
}

# Every other net's wires go too, its guides staying, and the whole die is routed along them, as in the
# ECO stage and its second round. In the first run of this stage the router routed only the nets
# without wires; at its third pass it ripped up an untouched net beside a marker, whose pin it had
# given no access point, and stopped with DRT-1231 on u_channel_if.beat_data[90]/D.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$label: $widened M6 and M7 guides widened; wires of $destroyed nets taken off, guides kept ([elapsed] s)"

# DETAILED ROUTE of the whole die, then the nets of any markers left.
set violations_first [detailed_route_retry 5_3_slew_split $label]
lassign [clean_markers 5_3_slew_split $label] markers history
set violations [llength $markers]
set routed [design_is_routed]
check_placement -verbose
write_db $build/5_3_slew_split.odb
puts "$label: detailed route done, $violations_first markers after the first route, $violations after clean-up ([join $history {; }]) ([elapsed] s)"
if {!$routed} {
  puts "FAIL $label: not every net is routed"
  exit 1
}

# RESULT ON THE NEW ROUTE'S EXTRACTION
extract_apart $build/5_3_slew_split.odb $build/5_3_slew_split_after.spef 5_3_slew_split_after $label
read_spef -corner slow $build/5_3_slew_split_after.spef
read_spef -corner fast $build/5_3_slew_split_after.spef
read_constraints_after_tree none
lassign [figures] setup_after hold_after
set slew_after [slew_pins_both $label]
puts [format "$label after: setup %.1f ps at SS, hold %.1f ps, %d pins over the slew limit at SS: %s (%d s)" \
  $setup_after $hold_after [llength $slew_after] [join [lrange $slew_after 0 9] {, }] [elapsed]]
report_stage 5_3_slew_split [dict create setup_before $setup_before hold_before $hold_before \
  slew_pins_before [llength $slew_before] slew_pins_after [llength $slew_after] nets_split [llength $plans] \
  largest_move_um $largest_move rerouted_nets [dict size $touched] router_violations $violations]
if {$violations > 0} {
  puts "OPEN $label: $violations router violations left for sign-off's routing check"
}
if {[llength $slew_after] > 0 || $setup_after < 0 || $hold_after < 0} {
  puts [format "OPEN $label: %d pins over the slew limit, setup %.1f ps, hold %.1f ps" [llength $slew_after] $setup_after $hold_after]
}
