# Scan flop swap

source $::env(TILE_SCRIPTS)/load.tcl

# Rebuild each flop as the scan flop of the same drive under the same name,
# because the database swaps masters only between cells with equal pins.
set scan_en [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} {
    lappend flops [list $inst $drive]
  }
}
foreach flop $flops {
  lassign $flop inst drive
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_en
}
puts "swapped [llength $flops] flops for scan flops"

write_db $results/3_scan.odb
