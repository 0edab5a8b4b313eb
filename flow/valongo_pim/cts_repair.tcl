source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

early_lane_views
read_top_corners $build/4_1_cts.odb

# FLOPS ON TRUNK NETS
# The tree builder can hang a flop on an inner net of the tree beside the buffers that it drives: on
# the first routed top a synchronizer's first stage sat on a level-3 net with six leaf buffers and
# saw 320 ps of clock slew. Such a flop moves to the output of the nearest of those buffers, where
# it is clocked with its neighbours. Clock gates and lanes stay where the builder put them.
set block [ord::get_db_block]
set moved_flops 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst
    } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    }
  }
  if {![llength $buffers] || ![llength $flops]} continue
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    set nearest {}
    set best {}
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set nearest $buffer
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts "clock: [[$iterm getInst] getName] moved from [$net getName] to the output of [$nearest getName]"
    incr moved_flops
  }
}
puts "clock: $moved_flops flops moved off trunk nets"

set_top_rc
restrict_cells
read_constraints_after_tree

# ELECTRICAL REPAIR
# Placement held scan_en low, so its net still reaches all 11,851 SE pins straight from the port.
# It gets a port buffer here, and repair_design splits it into a tree at the fanout limit.
scan_enable free
insert_buffer -net [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer
set_max_fanout 24 [current_design]
repair_design
scan_enable 0
report_design_area

# TIMING REPAIR
# The hold margin covers the step from placement estimates to extracted wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
scan_enable 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
scan_enable 0
report_design_area
global_connect

# LEGALIZE
# No mirroring pass here: on the tree's database it gave a different result in each of five runs,
# and every stage after it then differed from run to run. Without it the stage repeats exactly.
# The design repair can put a buffer of a long wire over a lane, 33 um from the nearest row at
# 47bc56a, beyond the legalizer's default reach of 27 um, so it gets the later stages' reach.
detailed_placement -max_displacement {80 60}
check_placement -verbose

read_constraints_after_tree
report_stage 4_2_cts_repair

write_db $build/4_2_cts_repair.odb
