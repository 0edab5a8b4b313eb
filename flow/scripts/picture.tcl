# Draws the placed or routed block read into the session as a small PNG: macros grey, blockages red,
# flops blue, other cells green, pins orange. The GUI can't save images headless.
proc write_picture {picture {width 640}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set ::picture_scale [expr {double($width) / [$die dx]}]
  set ::picture_width $width
  set ::picture_height [expr {int(ceil([$die dy] * $::picture_scale))}]
  set ::canvas [lrepeat $::picture_height [lrepeat $width {255 255 255}]]

  foreach blockage [$block getBlockages] { picture_fill [$blockage getBBox] {250 200 200} }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      picture_fill [$inst getBBox] {200 200 200}
      picture_fill [$inst getBBox] {90 90 90} 1
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
      picture_fill [$inst getBBox] {40 80 200}
    } else {
      picture_fill [$inst getBBox] {60 160 60}
    }
  }
  foreach blockage [$block getBlockages] { picture_fill [$blockage getBBox] {200 0 0} 1 }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { picture_fill [$bpin getBBox] {230 150 0} }
  }

  set raw ""
  foreach row $::canvas { append raw [binary format c 0] [binary format c* [concat {*}$row]] }
  set png [binary format c8 {137 80 78 71 13 10 26 10}]
  append png [picture_chunk IHDR [binary format IIccccc $width $::picture_height 8 2 0 0 0]]
  append png [picture_chunk IDAT [zlib compress $raw 9]]
  append png [picture_chunk IEND ""]
  file mkdir [file dirname $picture]
  set out [open $picture wb]
  puts -nonewline $out $png
  close $out
  puts "wrote $picture, [file size $picture] bytes"
}

proc picture_fill {box colour {outline 0}} {
  set x0 [expr {max(0, int([$box xMin] * $::picture_scale))}]
  set x1 [expr {min($::picture_width - 1, int([$box xMax] * $::picture_scale))}]
  set y0 [expr {max(0, $::picture_height - 1 - int([$box yMax] * $::picture_scale))}]
  set y1 [expr {min($::picture_height - 1, $::picture_height - 1 - int([$box yMin] * $::picture_scale))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      if {!$outline || $y == $y0 || $y == $y1 || $x == $x0 || $x == $x1} { lset ::canvas $y $x $colour }
    }
  }
}

proc picture_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
