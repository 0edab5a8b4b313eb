source [file join [file dirname [info script]] session.tcl]
read_db $build/3_4_detail_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : [file join $project runs valongo_pim valongo_pim_placed.png]}]

# CANVAS
# One pixel is about half a micron. The picture is drawn here because the GUI can't save images headless.
set width 640
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]
set background {255 255 255}
set canvas [lrepeat $height [lrepeat $width $background]]

proc fill {box colour {outline 0}} {
  global canvas scale width height
  set x0 [expr {max(0, int([$box xMin] * $scale))}]
  set x1 [expr {min($width - 1, int([$box xMax] * $scale))}]
  set y0 [expr {max(0, $height - 1 - int([$box yMax] * $scale))}]
  set y1 [expr {min($height - 1, $height - 1 - int([$box yMin] * $scale))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      if {!$outline || $y == $y0 || $y == $y1 || $x == $x0 || $x == $x1} { lset canvas $y $x $colour }
    }
  }
}

# CONTENT
foreach blockage [$block getBlockages] { fill [$blockage getBBox] {250 200 200} }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "pim_lane"} {
    fill [$inst getBBox] {200 200 200}
    fill [$inst getBBox] {90 90 90} 1
  } elseif {[string match TAPCELL* $name]} {
    continue
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    fill [$inst getBBox] {40 80 200}
  } else {
    fill [$inst getBBox] {60 160 60}
  }
}
foreach blockage [$block getBlockages] { fill [$blockage getBBox] {200 0 0} 1 }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] { fill [$bpin getBBox] {230 150 0} }
}

# PNG
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach row $canvas { append raw [binary format c 0] [binary format c* [concat {*}$row]] }
set png [binary format c8 {137 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
file mkdir [file dirname $picture]
set out [open $picture wb]
puts -nonewline $out $png
close $out
puts "wrote $picture, [file size $picture] bytes"
