# Top scan flop swap

source $::env(TOP_SCRIPTS)/load.tcl

# Rebuild each flop as the scan flop of the same drive under the same name
# and in the same fence, because the database swaps masters only between
# cells with equal pins. The synchronizer's flops have a clear and a set,
# match no pattern here and stay off the chains.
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
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_en
  if {$group ne "NULL"} { $group addInst $scan }
}
puts "swapped [llength $flops] flops for scan flops"

# check that no plain flop is left but the synchronizer's
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && [string first u_reset_sync. [plain_name $inst]] != 0} {
    error "flop [plain_name $inst] ($master) has no scan flop"
  }
}

write_db $results/3_scan.odb
