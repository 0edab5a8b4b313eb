# LANE CLOCK BRANCHES
# Each lane's clk pin plus the lane's insertion should stand within 20 ps of the mean arrival at the
# top's registers at SS and at FF (check-final). The ECO stage gives each lane that is early a detour
# before it repairs hold and setup, so that the repair sees the lane clocks that the design keeps; the
# lane clock stage sets the padding on the last route's extraction. Both use these procedures, which
# read the global insertion (from lane_insertion) and keep the global register_mean.

proc lane_refresh_mean {} {
  global register_mean
  sta::worst_slack_scene [sta::find_scene slow] max
  set register_mean [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
}

# Offsets of one lane at SS and FF in ps, against the register mean last refreshed.
proc lane_offset {lane} {
  global insertion register_mean
  sta::worst_slack_scene [sta::find_scene slow] max
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[clock_pin_arrival [get_pins $lane/clk] $corner] + [dict get $insertion $corner] - [dict get $register_mean $corner]}]
  }
  return $offsets
}

proc lane_all_offsets {} {
  lane_refresh_mean
  set out [dict create]
  foreach lane [lane_instances] { dict set out $lane [lane_offset $lane] }
  return $out
}

proc lane_show {label title offsets} {
  set parts {}
  dict for {lane pair} $offsets { lappend parts [format "%s %+.1f/%+.1f" $lane {*}$pair] }
  puts "$label $title: [join $parts {, }]"
}

# Every cell of the lanes' clock branches becomes its LVT twin; returns the number of swaps.
proc lane_branch_lvt {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clk_lane* $name]} continue
    if {![regexp {^(.+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} continue
    set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_L] 0]
    if {$twin eq ""} continue
    replace_cell [get_cells $name] $twin
    incr count
  }
  return $count
}

# DETOUR PLANS
# A lane more than 20 ps early at either corner gets a detour of two BUFx16f, one beside the branch's
# last buffer and one 110 um along the strip, and loses as many padding stages from the end of its
# chain as bring the worse corner nearest its target, counting 110 / 88 ps (SS / FF) for the detour
# and 19 / 10.6 ps for a padding stage (runs/valongo_pim/clock.rst, Detour trial). A lane whose best
# plan is predicted no nearer its target than the lane is now gets none (on the 88a223f route lane 4,
# with no padding stage, stood at -50.8 / -30.5 ps and a detour would have put it at +59.2 ps).
proc lane_detour_plans {offsets label} {
  set seg_ss 110.0
  set seg_ff 88.0
  set plans [dict create]
  dict for {lane pair} $offsets {
    lassign $pair oss off
    if {min($oss, $off) >= -20.0} continue
    regexp {(\d+)$} $lane -> index
    set padding {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^clk_lane${index}_delay(\\d+)\$" [$inst getName] -> n]} { lappend padding [list $n $inst] }
    }
    set padding [lmap entry [lsort -integer -index 0 $padding] {lindex $entry 1}]
    set best ""
    for {set k 0} {$k <= [llength $padding]} {incr k} {
      set worst [expr {max(abs($oss + $seg_ss - 19.0 * $k), abs($off + $seg_ff - 10.6 * $k))}]
      if {$best eq "" || $worst < [lindex $best 1]} { set best [list $k $worst] }
    }
    set now [expr {max(abs($oss), abs($off))}]
    if {[lindex $best 1] >= $now} {
      puts [format "$label plan %s: no detour, whose predicted worst %.1f ps is no better than %.1f ps now" $lane [lindex $best 1] $now]
      continue
    }
    dict set plans $lane [list $index [lindex $best 0] $padding]
    puts [format "$label plan %s: remove %d of %d padding stages, predicted worst %.1f ps" $lane [lindex $best 0] [llength $padding] [lindex $best 1]]
  }
  return $plans
}

# Carries out the plans inside an incremental window that the caller has opened. The detour's cells
# are named clk_lane<index>_<tag>_out and _back. Returns the nets whose pins changed that existed
# before (as a dict of name to net), the names of the new nets and the names of the new cells.
proc lane_add_detours {plans tag label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buf [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set touched [dict create]
  set new_nets {}
  set new_names {}
  dict for {lane plan} $plans {
    lassign $plan index k padding
    # the last branch buffer, which drives the lane's clk pin
    set last ""
    foreach inst [$block getInsts] {
      if {[regexp "^clk_lane${index}_(\\d+)\$" [$inst getName] -> n] && ($last eq "" || $n > [lindex $last 0])} { set last [list $n $inst] }
    }
    if {$last eq ""} {
      puts "FAIL $label: no clock branch buffer for $lane"
      exit 1
    }
    set last [lindex $last 1]
    # take out the last k padding stages
    foreach inst [lrange $padding end-[expr {$k - 1}] end] {
      if {$k == 0} break
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in_net
      }
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      dict set touched [$in_net getName] $in_net
    }
    # detour before the last branch buffer
    set feed [[$last findITerm A] getNet]
    set x [[$last getBBox] xMin]
    set y [[$last getBBox] yMin]
    set far_x [expr {$x + 110 * $dbu}]
    if {$far_x > 330 * $dbu} { set far_x [expr {$x - 110 * $dbu}] }
    set out_inst [odb::dbInst_create $block $buf clk_lane${index}_${tag}_out]
    set back_inst [odb::dbInst_create $block $buf clk_lane${index}_${tag}_back]
    set out_net [odb::dbNet_create $block clk_lane${index}_${tag}_out_net]
    set back_net [odb::dbNet_create $block clk_lane${index}_${tag}_back_net]
    if {$out_inst eq "NULL" || $back_inst eq "NULL" || $out_net eq "NULL" || $back_net eq "NULL"} {
      puts "FAIL $label: the detour of $lane could not be created (a name in use?)"
      exit 1
    }
    $out_net setSigType CLOCK
    $back_net setSigType CLOCK
    $out_inst setLocation $x $y
    $back_inst setLocation $far_x $y
    foreach inst [list $out_inst $back_inst] { $inst setPlacementStatus PLACED; lappend new_names [$inst getName] }
    [$last findITerm A] disconnect
    [$out_inst findITerm A] connect $feed
    [$out_inst findITerm Y] connect $out_net
    [$back_inst findITerm A] connect $out_net
    [$back_inst findITerm Y] connect $back_net
    [$last findITerm A] connect $back_net
    dict set touched [$feed getName] $feed
    lappend new_nets [$out_net getName] [$back_net getName]
    puts [format "$label %s: detour out at (%.1f, %.1f), back at (%.1f, %.1f) um" $lane [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [expr {$far_x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return [list $touched $new_nets $new_names]
}
