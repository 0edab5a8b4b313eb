source [file join [file dirname [info script]] session.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lane_views/pim_lane.lef
early_lane_views
read_slow_corner
read_verilog $build/1_synth.v
link_design valongo_pim
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# LANE OUTLINE AND BUS PIN WINDOW
# The bus pins are the lane's signal pins on its south edge, which faces the band at R0.
set lane [[ord::get_db] findMaster pim_lane]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set window_west $lane_width
set window_east 0.0
set bus_pins 0
foreach mterm [$lane getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  if {[$box yMin] > [um 1.0]} continue
  incr bus_pins
  set window_west [expr {min($window_west, [$box xMin] / double($dbu))}]
  set window_east [expr {max($window_east, [$box xMax] / double($dbu))}]
}
if {$bus_pins < 600} {
  error "pim_lane has $bus_pins signal pins on its south edge, expected the bus pin group there"
}
puts [format "lane %.3f x %.3f um, %d bus pins from x = %.3f to %.3f" $lane_width $lane_height $bus_pins $window_west $window_east]

# DIE AND COLUMNS
# Lanes sit on a 0.144 um grid, which keeps their M3 and M5 pins on the top's tracks.
set grid 0.144
set channel 10.0
set column_pitch [snap_up [expr {$lane_width + $channel}] $grid]
set strip 8.0
set strip_gap 2.0
set band 64.0
set keepout_width 40.0
set keepout_height 60.0
set clearance 2.0
set east_margin 2.0

# The keep-out is centred at a third of the die width, and its east edge plus the clearance must stay west of
# lane 1's bus pin window. With origin x0, pitch p, lane width w, window start s and east margin e,
#   die width     W  = x0 + 3p + w + e
#   keep-out east K  = W/3 + 20
#   window start  x0 + p + s >= K + 2   gives   x0 >= (w + e + 66 - 3s) / 2.
# For the planned 72 um lane with its window from s = 42.7 um and e = 2 um this is x0 >= 5.95 um.
set origin_needed [expr {($lane_width + $east_margin + 3 * ($keepout_width / 2 + $clearance) - 3 * $window_west) / 2}]
set column_origin [snap_up [expr {max($east_margin, $origin_needed + 0.2)}] $grid]
set die_width [snap_up [expr {$column_origin + 3 * $column_pitch + $lane_width + $east_margin}] 0.432]
set half_height [snap_up [expr {$strip + $strip_gap + $lane_height + $band / 2}] 0.27]
set die_height [expr {2 * $half_height}]
set band_south [expr {$half_height - $band / 2}]
set band_north [expr {$half_height + $band / 2}]
puts [format "die %.3f x %.3f um, column origin %.3f um (needed %.3f), pitch %.3f um" \
  $die_width $die_height $column_origin $origin_needed $column_pitch]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Top signals route on M2 to M7. M8 and M9 carry supply only.
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]

# LANES
# Lanes 0 to 3 sit above the band at R0 and lanes 4 to 7 below it at MX, so every bus pin group faces the band.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pim_lane"} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$column_origin + $column * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $band_north] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$band_south - $lane_height}]] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# TSV KEEP-OUT
# No cells and no M1 to M7 wiring inside it. M8 and M9 cross it.
set keepout_x [expr {$die_width / 3}]
set keepout [list [expr {$keepout_x - $keepout_width / 2}] [expr {$half_height - $keepout_height / 2}] \
  [expr {$keepout_x + $keepout_width / 2}] [expr {$half_height + $keepout_height / 2}]]
puts "keep-out $keepout"
lassign [lmap value $keepout {um $value}] kx0 ky0 kx1 ky1
set blockage [odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $kx0 $ky0 $kx1 $ky1
}

# Rows are split at a halo round the keep-out, so neither cells nor the M1 and M2 rails enter it. The halo
# is 2.16 um wide east and west and takes the 2 um of band between the keep-out and the lane rows. At
# 5b2a5a4 repair had legalized 216 BUFx12f repeaters of the column 0 crossing into those two slivers,
# which pulled hundreds of wires into 2 um of routing (one net was routed about 700 um, round the die's
# strips), and the worst static drop sat at clock buffers against the keep-out's west edge, where the
# M1 to M7 supply ends.
set halo 2.16
lassign [list [um [expr {$keepout_x - $keepout_width / 2 - $halo}]] [um $band_south] \
  [um [expr {$keepout_x + $keepout_width / 2 + $halo}]] [um $band_north]] hx0 hy0 hx1 hy1
puts [format "keep-out halo %.3f %.3f %.3f %.3f" [expr {$hx0 / double($dbu)}] [expr {$hy0 / double($dbu)}] \
  [expr {$hx1 / double($dbu)}] [expr {$hy1 / double($dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $hy0 || [$box yMin] >= $hy1 || [$box xMax] <= $hx0 || [$box xMin] >= $hx1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($hx0 - $x0) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $site_width
  }
  set east_start [expr {$x0 + (($hx1 - $x0 + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($x1 - $east_start) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

write_db $build/2_1_floorplan.odb
