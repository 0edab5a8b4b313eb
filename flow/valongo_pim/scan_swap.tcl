source [file join [file dirname [info script]] session.tcl]
read_db $build/2_3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOP SWAP
# Every DFFHQNxN becomes the SDFHxN of its flavour under the same name, rebuilt with its nets because the scan
# cell has two more pins. Synchronizer flops stay plain and out of the chains, so no chain can end on a
# synchronizer's first stage.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} continue
  set name [$inst getName]
  if {[is_synchronizer $name]} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  incr swapped
}
puts "scan swap: $swapped flops now SDFH, $kept synchronizer flops kept plain"
if {$kept == 0} {
  error "no synchronizer flop found by name, so the clock crossings can't be told apart"
}

global_connect
write_db $build/2_4_scan_swap.odb
