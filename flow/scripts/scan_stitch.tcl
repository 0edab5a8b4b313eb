# SCAN CHAIN STITCH
# Each chain is a dict: in, out and enable name ports; flops lists instance names, or is empty
# in at most one chain, which then takes every scan flop that the other chains don't list; avoid_end is an optional glob of flops
# that must not end the chain (a synchronizer's first stage). Flops are ordered by location in
# horizontal bands, alternating direction, and each QN feeds the next SI, so the chain inverts
# at every stage.
proc stitch_scan_chains {chains {band_um 5.4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]

  set taken {}
  foreach chain $chains {
    if {[dict exists $chain flops]} {
      foreach name [dict get $chain flops] {
        dict set taken $name 1
      }
    }
  }

  foreach chain $chains {
    set flops {}
    if {[dict exists $chain flops] && [llength [dict get $chain flops]] > 0} {
      foreach name [dict get $chain flops] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          utl::error FLW 11 "Scan chain [dict get $chain in]: no instance $name"
        }
        lappend flops $inst
      }
    } else {
      foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $taken [$inst getName]]} {
          lappend flops $inst
          dict set taken [$inst getName] 1
        }
      }
    }
    if {[llength $flops] == 0} {
      utl::error FLW 12 "Scan chain [dict get $chain in] has no flops"
    }

    # Order by band, then by x, alternating
    set keyed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $keyed] {
      lappend ordered $item
    }
    set ordered [lsort -integer -index 0 $ordered]
    set order {}
    foreach item $ordered {
      lappend order [lindex $item 3]
    }

    # Keep a flop that matches avoid_end off the end
    if {[dict exists $chain avoid_end]} {
      set pattern [dict get $chain avoid_end]
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $pattern [[lindex $order $index] getName]]} break
      }
      if {$index < 0} {
        utl::error FLW 13 "Scan chain [dict get $chain in]: every flop matches $pattern"
      }
      set last [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $last]]
    }

    # Enable
    set enable_net [port_net $block [dict get $chain enable]]
    foreach inst $order {
      [$inst findITerm SE] connect $enable_net
    }

    # Data
    set previous [port_net $block [dict get $chain in]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_QN"]
        $output connect $previous
      }
    }

    # The output port moves from its tie cell onto the last flop's QN net
    set out_port [$block findBTerm [dict get $chain out]]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set iterms [$old_net getITerms]
      if {[llength $iterms] == 1} {
        set tie [[lindex $iterms 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }

    puts "Scan chain [dict get $chain in] -> [dict get $chain out]: [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
  }
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 14 "No port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}
