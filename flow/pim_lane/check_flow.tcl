# FLOW CHECKS
# Run after global placement, with the constraints read. Each check prints a PASS or FAIL
# line. On a failure the stage stops and writes check_failed.odb in place of its database.
set failures 0
set block [ord::get_db_block]

# Endpoints
tee -quiet -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
if {[string trim $setup_report] ne ""} {
  puts "FAIL constraints: check_setup reports problems"
  puts [string trim $setup_report]
  incr failures
} else {
  puts "PASS constraints: every endpoint is constrained"
}

# Macros
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend macro_problems "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_problems "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend macro_problems "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend macro_problems "$name is off the placement grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_problems "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend macro_problems "no macros found"
}
if {[llength $macro_problems] > 0} {
  puts "FAIL macros: [join $macro_problems {; }]"
  incr failures
} else {
  puts "PASS macros: [llength $macros] placed legally"
}

# Supply pins
set supply_problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $build_dir/grid_$net_name.rpt} message]} {
    lappend supply_problems "$net_name grid: $message"
  }
}
if {[llength $supply_problems] > 0} {
  puts "FAIL supply: [llength $supply_problems] problems, first [lrange $supply_problems 0 4]"
  incr failures
} else {
  puts "PASS supply: every supply pin is on its net and the grid is connected"
}

if {$failures > 0} {
  puts "FAIL flow checks: $failures failed"
  write_db $build_dir/check_failed.odb
  exit 1
}
