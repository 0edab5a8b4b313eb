source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] route_lib.tcl]
source [file join [file dirname [info script]] lane_lib.tcl]

# CLOCK BALANCE ON THE ROUTE
# The tree is balanced on clock wires estimated on M6, and no placement estimate ranks its branches as
# the route does: on the 88a223f route the registers behind the merge FIFO's output gate came 33 ps
# after the register mean at SS and FF while its entry gates' came 5 to 24 ps before it, and with the
# platform's clock wire values the same placement put the output gate 9 ps early. The hold repair then
# put delay cells on the output mux, which cost the FIFO's select paths their setup. Here each clock
# gate's registers and each lane's clk pin are set against the register mean on this route's own
# extraction, before any data repair: a gate's feed loses padding stages or moves up one tree stage
# and gains BUFx2 stages, a lane gets the detour of lane_lib.tcl, and the die is routed again. The ECO
# stage reads this route.
set label "Clock ECO"
read_top_corners $build/5_2_detail_route.odb
set_thread_count 12
set_top_rc
restrict_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/reports
file mkdir $report_dir $build/logs
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
proc elapsed {} { return [expr {[clock seconds] - $::start}] }
set insertion [lane_insertion]
set tolerance 10.0
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc read_route {db_file tag} {
  global build label
  extract_apart $db_file $build/${tag}.spef $tag $label
  read_spef -corner slow $build/${tag}.spef
  read_spef -corner fast $build/${tag}.spef
  read_constraints_after_tree none
}

# GATE GROUPS
# The registers of a gate are those reached from its GCLK through buffers and inverters.
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pins [gated_clock_pins $inst]
  if {![llength $pins]} {
    puts "FAIL $label: clock gate [$inst getName] clocks no register"
    exit 1
  }
  dict set gates [$inst getName] [dict create inst $inst pins $pins index [dict size $gates]]
}

# Mean offset of each gate's registers from the register mean, {SS FF} in ps.
proc gate_offsets {} {
  global gates
  lane_refresh_mean
  set offsets [dict create]
  dict for {name gate} $gates {
    set pair {}
    foreach corner {slow fast} {
      set sum 0.0
      foreach pin [dict get $gate pins] { set sum [expr {$sum + [clock_pin_arrival $pin $corner]}] }
      lappend pair [expr {$sum / [llength [dict get $gate pins]] - [dict get $::register_mean $corner]}]
    }
    dict set offsets $name $pair
  }
  return $offsets
}

proc show_offsets {title offsets} {
  global label
  dict for {name pair} $offsets {
    puts [format "$label %s: %-50s %+7.1f / %+7.1f ps" $title $name {*}$pair]
  }
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {name pair} $offsets { set worst [expr {max($worst, abs([lindex $pair 0]), abs([lindex $pair 1]))}] }
  return $worst
}

# PADDING CHAINS
# BUFx2 stages named *_delay<n> right ahead of a clock pin, as the tree stage and this stage build them.
# Returns {feed padding}: the net that feeds the chain and its cells, the pin's own driver first.
proc padding_chain {iterm} {
  set padding {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]] || ![regexp {_delay\d+$} [$inst getName]]} break
    set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    if {[llength $loads] != 1} break
    lappend padding $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $padding]
}

proc rise_arrival {iterm corner} {
  return [clock_pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
}

# The chain ahead of $iterm is replaced by $count stages from $feed, placed at $location and named
# <prefix>_delay<n>. Returns {touched new_names}: the nets that lost or gained pins and the new cells.
proc set_chain {iterm feed count prefix location} {
  global block buffer
  lassign [padding_chain $iterm] - padding
  set touched [dict create [$feed getName] $feed]
  foreach inst $padding {
    set out [[$inst findITerm Y] getNet]
    set in [[$inst findITerm A] getNet]
    dict set touched [$in getName] $in
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [$out getName] ne [[$iterm getNet] getName]} { odb::dbNet_destroy $out }
  }
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  } elseif {$old ne "NULL"} {
    dict set touched [$old getName] $old
  }
  set net $feed
  set new_names {}
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_delay$i
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      puts "FAIL $::label: $name is in use"
      exit 1
    }
    set inst [odb::dbInst_create $block $buffer $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend new_names $name
    set net $out
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  return [list $touched $new_names]
}

# Best change for one chain: bypass the last $bypass cells of the feed (padding first, then at most
# one tree buffer) and add n BUFx2 stages, each worth $step {SS FF}. $points lists, from the pin
# upstream, the arrival {SS FF} at each candidate feed point's pin. Returns {bypass n predicted} or
# "" where nothing improves the worse corner by 5 ps.
proc best_change {offset points step max_add} {
  lassign $offset oss off
  lassign [lindex $points 0] pin_ss pin_ff
  set now [expr {max(abs($oss), abs($off))}]
  set best ""
  for {set bypass 0} {$bypass < [llength $points]} {incr bypass} {
    lassign [lindex $points $bypass] feed_ss feed_ff
    for {set n 0} {$n <= $max_add} {incr n} {
      set ss [expr {$oss - ($pin_ss - $feed_ss) + $n * [lindex $step 0]}]
      set ff [expr {$off - ($pin_ff - $feed_ff) + $n * [lindex $step 1]}]
      set worst [expr {max(abs($ss), abs($ff))}]
      if {$best eq "" || $worst < [lindex $best 2]} { set best [list $bypass $n $worst $ss $ff] }
    }
  }
  if {[lindex $best 2] > $now - 5.0} { return "" }
  return $best
}

# A BUFx2 stage ahead of a clock gate, as the lanes' padding measured it (runs/valongo_pim/clock.rst).
set stage_step {19.0 10.6}

# Plans for every gate off by more than the tolerance at either corner. The feed points are the chain's
# own pin, the input of each padding stage and, past the padding, the input of the tree buffer that
# drives the chain, except the clk port's own net.
proc gate_plans {offsets} {
  global gates stage_step tolerance label
  set plans [dict create]
  dict for {name gate} $gates {
    set tree_feed ""
    set offset [dict get $offsets $name]
    if {max(abs([lindex $offset 0]), abs([lindex $offset 1])) <= $tolerance} continue
    set clock_pin [[dict get $gate inst] findITerm CLK]
    lassign [padding_chain $clock_pin] feed padding
    set points [list [list [rise_arrival $clock_pin slow] [rise_arrival $clock_pin fast]]]
    foreach inst $padding {
      set input [$inst findITerm A]
      lappend points [list [rise_arrival $input slow] [rise_arrival $input fast]]
    }
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} {
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
        lappend points [list [rise_arrival $input slow] [rise_arrival $input fast]]
        set tree_feed [$input getNet]
      }
    }
    # A feed one tree stage up puts a new wire on a larger clock net, which this extraction can't
    # predict, so it is taken only where padding alone leaves the gate off by more than the tolerance
    # and the move gains 10 ps more.
    set change [best_change $offset [lrange $points 0 [llength $padding]] $stage_step 4]
    if {$tree_feed ne "" && ($change eq "" || [lindex $change 2] > $tolerance)} {
      set tree_change [best_change $offset $points $stage_step 4]
      if {$tree_change ne "" && ($change eq "" || [lindex $tree_change 2] < [lindex $change 2] - 10.0)} { set change $tree_change }
    }
    if {$change eq ""} {
      puts [format "$label plan %s: %+.1f / %+.1f ps, no change helps" $name {*}$offset]
      continue
    }
    lassign $change bypass n worst ss ff
    if {$bypass == 0 && $n == 0} continue
    set box [[dict get $gate inst] getBBox]
    set location [list [$box xMin] [$box yMin]]
    # Padding passed is padding left out; the chain is built again from its feed, or from the tree
    # buffer's input where that buffer is passed too.
    if {$bypass > [llength $padding]} {
      set plan_feed $tree_feed
      set kept 0
    } else {
      set plan_feed $feed
      set kept [expr {[llength $padding] - $bypass}]
    }
    dict set plans $name [list $clock_pin $plan_feed $kept $n $location]
    puts [format "$label plan %s: %+.1f / %+.1f ps, feed %s with %d of %d padding stages kept and %d added, predicted %+.1f / %+.1f ps" \
      $name {*}$offset [$plan_feed getName] $kept [llength $padding] $n $ss $ff]
  }
  return $plans
}

# Carries out gate plans: the kept padding stages and the new ones are built again as one chain.
proc apply_gate_plans {plans} {
  global gates
  set touched [dict create]
  set new_names {}
  dict for {name plan} $plans {
    lassign $plan clock_pin feed kept added location
    set index [dict get $gates $name index]
    lassign [set_chain $clock_pin $feed [expr {$kept + $added}] clk_gate_eco_$index $location] nets names
    set touched [dict merge $touched $nets]
    lappend new_names {*}$names
  }
  return [list $touched $new_names]
}

# AS ROUTED
read_route $build/5_2_detail_route.odb 5_3_clock_before
lassign [figures] setup0 hold0
set gate0 [gate_offsets]
set lane0 [lane_all_offsets]
show_offsets "as routed (SS / FF)" $gate0
lane_show $label "as routed (SS/FF)" $lane0
puts [format "$label: setup %.1f ps, hold %.1f ps as routed, worst gate %.1f ps, worst lane %.1f ps (%d s)" \
  $setup0 $hold0 [worst_offset $gate0] [worst_offset $lane0] [elapsed]]

# EDITS
# Lanes: branch cells to LVT and a detour for each early lane (lane_lib.tcl). Gates: padding out or in,
# or a feed one tree stage up.
set lane_vt [lane_branch_lvt]
set lane_lvt [lane_all_offsets]
lane_show $label "all LVT ($lane_vt swaps)" $lane_lvt
set detours [lane_detour_plans $lane_lvt $label]
set plans [gate_plans $gate0]
global_route -start_incremental -congestion_iterations 10 -allow_congestion
lassign [lane_add_detours $detours clock_detour $label] touched detour_nets new_names
foreach name $detour_nets { dict set touched $name [$block findNet $name] }
lassign [apply_gate_plans $plans] gate_nets gate_names
set touched [dict merge $touched $gate_nets]
lappend new_names {*}$gate_names

# ROUTE THE EDITS
# New cells are legalized with every other cell locked and the changed nets are routed again by the
# global router. Then every net's wires go and its guides stay, so that the detailed router routes the
# whole die along the detailed-route stage's guides: in the first run of this stage (c559288), which
# routed only the changed nets, the router stopped with DRT-1231 on the scan input of an untouched
# register, its second start routed the whole die again anyway and left 409 markers on the new clock
# nets after 24 passes, and the first clean-up round met 18,352 violations in its first pass. The ECO
# stage that follows routes the whole die once more, so markers left here are reported and not cleaned.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new_names [$inst getName]] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {80 60}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach name $new_names {
  set box [[$block findInst $name] getBBox]
  dict for {net_name net} [nets_of_cells_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0.1] { dict set touched $net_name $net }
}
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $report_dir/5_3_clock_congestion.rpt
global_connect
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$label: [dict size $touched] nets routed again globally, [llength $new_names] new cells, wires of $destroyed nets taken off ([elapsed] s)"
set markers [detailed_route_retry 5_3_clock $label]
puts "$label: $markers markers after the route ([elapsed] s)"
set routed [design_is_routed]
check_placement -verbose
write_db $build/5_3_clock.odb
if {!$routed} {
  puts "FAIL $label: not every net is routed"
  exit 1
}

# RESULT ON THE NEW ROUTE'S EXTRACTION
read_route $build/5_3_clock.odb 5_3_clock_after
lassign [figures] setup1 hold1
set gate1 [gate_offsets]
set lane1 [lane_all_offsets]
show_offsets "after (SS / FF)" $gate1
lane_show $label "after (SS/FF)" $lane1
puts [format "$label after: setup %.1f ps, hold %.1f ps, worst gate %.1f ps, worst lane %.1f ps, %d router markers (%d s)" \
  $setup1 $hold1 [worst_offset $gate1] [worst_offset $lane1] $markers [elapsed]]
report_stage 5_3_clock [dict create setup_before $setup0 hold_before $hold0 worst_gate_before [worst_offset $gate0] \
  worst_gate [worst_offset $gate1] worst_lane_before [worst_offset $lane0] worst_lane [worst_offset $lane1] router_violations $markers]
