source [file join [file dirname [info script]] settings.tcl]

read_lane $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macro origins snap down to 2.16 um, a common multiple of the row height (0.27) and the M4
# pitch (0.048), so that the memories' M4 pins land on tracks; x snaps to the site (0.054).
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc memories_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# STAGING
# West edge, mirrored so that its M4 pins face the MAC columns to the east.
set west_top $core_top
foreach inst [memories_of fakeram_256x64] {
  lassign [macro_size $inst] width height
  set y [snap [expr {$west_top - $height}] 2.16]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  set west_top $y
}

# ACCUMULATORS
# Stacked at the east edge from the top down, pins facing west, above the south strip.
# With six columns the third goes below the staging memory, mirrored like it.
set core_bottom [expr {[$core yMin] / double($dbu)}]
set east_top $core_top
foreach inst [memories_of fakeregfile_128x64] {
  lassign [macro_size $inst] width height
  set y [snap [expr {$east_top - $height}] 2.16]
  if {$y >= $core_bottom + $south_strip} {
    set x [expr {$core_left + [snap [expr {$core_right - $width - $core_left}] 0.054]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set east_top $y
  } else {
    set y [snap [expr {$west_top - $height}] 2.16]
    if {$y < $core_bottom} {
      utl::error FLW 22 "No room for [$inst getName]"
    }
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
    set west_top $y
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-24s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# TAPS
# The halo cuts rows around each memory. Memories sit flush with the core edges, so no short
# row is left beside one without a tap.
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage 2_2_macros
