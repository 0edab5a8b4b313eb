# PATHS
set project_root [file normalize [file join [file dirname [info script]] .. ..]]
if {[info exists ::env(LANE_BUILD)]} {
  set build_dir [file normalize $::env(LANE_BUILD)]
} else {
  set build_dir $project_root/build/pim_lane
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# CELLS
set vt_tags {L R}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_cell TAPCELL_ASAP7_75t_L
set memory_masters {fakeram_256x64 fakeregfile_128x64}

# OUTLINE
# The outline follows COLUMNS, which sets the number of accumulator memories. Each is sized
# from its synthesis at 54%: cells, plus 0.073 um2 for each flop that becomes an SDFH, plus
# the memories by their LEF, over 0.54, in the plan's 3:4 shape, with a 1.08 um margin, then
# rounded up to whole sites in x and to 2.16 um steps (eight rows) in y.
#   COLUMNS 4: (1,601.6 + 2,039 x 0.073 + 1,264.0) / 0.54 = 5,582 um2, 64.7 x 86.3 um of core
#   COLUMNS 6: (2,215.5 + 2,673 x 0.073 + 1,544.9) / 0.54 = 7,325 um2, 74.1 x 98.8 um of core
set outlines {
  2 {67.284 88.56}
  3 {76.302 101.52}
}
set core_margin 1.08

# PINS
# The bus pins sit in the east part of the south edge, every second track of M3 and M5, in a
# window that ends at least 1.164 um short of the east edge. Its ends lie on a 0.144 um grid,
# a common multiple of the two pin pitches.
set bus_pin_span 28.08
set bus_pin_east_margin 1.164
set bus_pin_patterns {bcast_* op_* drain_*}
# Pins reach through the core margin to the first row. With the stock 37 nm pins the router
# met each of them at the die edge and left about 3,000 end-of-line and short markers there.
set pin_length 1.0
set control_pin_patterns {clk rst_n lane_id* scan_*}

# LAYERS
set bottom_signal_layer M2
set top_signal_layer M5
set top_supply_layer M5

# MACROS
set macro_halo 2.0
# Accumulators stack on the east side down to this strip, kept for the bus registers. Any
# that don't fit go below the staging memory on the west side.
set south_strip 15.0

# PLACEMENT
set place_density 0.70
# The bus registers, their input buffers and the drain register crowd the strip behind the bus
# pins. Global placement packed it to over 90% and global routing overflowed there, so the strip
# gets a partial blockage that holds cells to 45% of its area, which leaves room for
# the hold buffers that repair adds there later. It reaches 4 um west of the window.
set bus_strip_height 14.0
set bus_strip_reach 4.0
set bus_strip_density 45
# Repair splits the scan enable and other wide nets at this fanout.
set max_fanout 24

# COMMON STEPS
proc liberty_files {corner} {
  global lib_dir vt_tags
  set files {}
  foreach vt $vt_tags {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib
  return $files
}

proc read_lane {db_file {corner SS} {sdc_file ""}} {
  global project_root platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_db $db_file
  if {$sdc_file eq ""} {
    set sdc_file $project_root/flow/constraints/pim_lane.sdc
  }
  read_constraints $sdc_file
}

# Any warning while the constraints are read stops the flow, so that a name that matches
# nothing can't pass as a constraint.
proc read_constraints {sdc_file} {
  tee -variable sdc_log [list read_sdc $sdc_file]
  set problems [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_log]
  if {$problems > 0} {
    puts "FAIL constraints: $problems warnings while reading $sdc_file"
    exit 1
  }
}

proc bus_pin_window {} {
  global bus_pin_span bus_pin_east_margin
  set block [ord::get_db_block]
  set width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set right [expr {floor(($width - $bus_pin_east_margin) / 0.144 + 1e-6) * 0.144}]
  return [list [expr {$right - $bus_pin_span}] $right]
}

# Pins go on twice: at the floorplan to fix the edges, and again after a first global
# placement, so that their order within each window follows the cells.
proc place_lane_pins {} {
  global bus_pin_patterns control_pin_patterns pin_length
  set_pin_length -hor_length $pin_length -ver_length $pin_length
  lassign [bus_pin_window] window_left window_right
  set_io_pin_constraint -pin_names [get_ports $bus_pin_patterns] -region bottom:$window_left-$window_right
  set_io_pin_constraint -pin_names [get_ports $control_pin_patterns] -region top:*
  place_pins -hor_layers M4 -ver_layers {M3 M5} \
    -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:*
}

proc set_placement_rc {} {
  global platform_dir top_signal_layer bottom_signal_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
