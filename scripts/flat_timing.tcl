# Flat timing across the tiles

# One mode and one corner a session, as tests/flat/run.sh starts them.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
set out $::env(FLAT_OUT)
set tag "$mode $corner"
file mkdir $out
set faults {}

proc say {text} {
  puts "flat $::tag: $text"
  flush stdout
}

proc fault {text} {
  lappend ::faults $text
  say "FAULT $text"
}

proc finish {} {
  set summary [open $::out/summary.txt w]
  foreach line $::lines { puts $summary $line }
  close $summary
  if {[llength $::faults]} {
    say "[llength $::faults] fault(s)"
    puts "FLAT $::tag: FAIL"
    exit 1
  }
  puts "FLAT $::tag: PASS$::caveat"
  exit 0
}
set lines {}
set caveat ""

# Stop at once when an input is missing.
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    fault "$name: missing or empty file '$path'"
  }
}
if {[llength $faults]} { finish }

# Describe what is timed.
if {$stage eq "routed"} {
  say "top: routed netlist and extracted parasitics, clocks propagated through the top's tree and the tiles' trees"
} else {
  say "top: PLACED netlist with parasitics ESTIMATED from placement, clocks IDEAL (the top has no tree yet)"
  say "these figures are a trial and no sign-off figure"
  set caveat " (placed top, estimated parasitics, ideal clocks)"
}
lappend lines "stage\t$stage"
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
  say "[string tolower [string range $name 5 end]]: $::env($name)"
}

# Read the corner's libraries, flops in LVT only.
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $libs/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
read_liberty $libs/fakeram_256x128.lib

# Link the top with the tile's netlist in place of its view.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
if {![link_design ppe_top]} {
  fault "ppe_top does not link"
  finish
}

# Allow only physical cells without a timing model.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set master [get_property $cell ref_name]
  if {[get_lib_cells -quiet */$master] eq ""} { dict incr boxes $master }
}
dict for {master count} $boxes {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    say "$count $master cells without timing (physical only)"
  } else {
    fault "$count instances of $master have neither a module nor a library cell"
  }
}

# Find the tiles by master and order them by column.
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "ppe_tile"} continue
  set name [get_full_name $cell]
  if {![regexp {\[([0-9]+)\]} $name -> column]} {
    fault "tile $name has no column index"
    continue
  }
  lappend tiles [list $column $name]
}
set tiles [lmap item [lsort -integer -index 0 $tiles] { lindex $item 1 }]
say "[llength $tiles] tiles: [join $tiles {, }]"
if {[llength $tiles] != 8} { fault "expected 8 tiles, found [llength $tiles]" }
if {[llength $faults]} { finish }

proc pattern {name} {
  string map {[ \\[ ] \\]} $name
}

# Read the parasitics, the top's and each tile's once per instance, then the
# constraints, and the files again, because a load that the SDC sets after
# them is timed wrongly until they are read again.
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $::tiles {
    read_spef -path [pattern $tile] $::env(FLAT_TILE_SPEF)
  }
}
set start [clock milliseconds]
read_parasitics
say "parasitics read in [expr {([clock milliseconds] - $start) / 1000.0}] s"

set ::clock_tree_built [expr {$stage eq "routed"}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# Require parasitics on every driven net, with no net only partly annotated.
# Constant nets (tie cells) and nets without loads carry no timing and are
# left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set dangling 0
set listed {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} { set section none; continue }
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} { set section part; continue }
  set pin [string trim $line]
  if {$pin eq "" || $section eq ""} continue
  set object [lindex [get_pins -quiet [pattern $pin]] 0]
  if {$object eq ""} { set object [lindex [get_ports -quiet [pattern $pin]] 0] }
  set cell [expr {$object eq "" ? "" : [get_cells -quiet -of_objects $object]}]
  if {[llength $cell] == 1 && [regexp {TIE(HI|LO)} [get_property $cell ref_name]]} continue
  if {$object ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]]] < 2
      && [get_ports -quiet -of_objects [get_nets -quiet -of_objects $object]] eq ""} {
    incr dangling
    continue
  }
  if {$section eq "none"} { incr unannotated } else { incr partial }
  if {[llength $listed] < 10} { lappend listed "$section $pin" }
}
say "drivers without parasitics: $unannotated, partly annotated: $partial (left out: $dangling without loads)"
foreach item $listed { say "  $item" }
if {$unannotated || $partial} {
  fault "$unannotated drivers without parasitics and $partial partly annotated (a SPEF from another netlist?)"
}
lappend lines "unannotated\t$unannotated\t$partial"

# Time recovery and removal as well as setup and hold.
set sta_recovery_removal_checks_enabled 1

# Judge every path that starts and ends inside: at a register or an SRAM,
# or from rst_n, whose bound ignores the clock latency. The ports with
# budgets are reported but left to the top's sign-off, because the SDC's
# helper takes the mean arrival over every register of the session, the
# tiles' ones included, as their reference, where the top alone takes its
# own registers.
set start [clock milliseconds]
set srams [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
set starts [all_registers -clock_pins]
set ends [concat [all_registers -data_pins] [all_registers -async_pins]]
foreach pin [get_pins -quiet -of_objects $srams] {
  if {[get_property $pin direction] ne "input"} continue
  if {[get_property $pin is_clock]} { lappend starts $pin } else { lappend ends $pin }
}
lappend starts [get_ports rst_n]
proc worst_path {side args} {
  set end [lindex [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} { return {} }
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}
set judged {}
foreach side {max min} {
  set what [expr {$side eq "max" ? "setup" : "hold"}]
  lassign [worst_path $side -from $starts -to $ends] slack from to
  if {$slack eq ""} {
    fault "no $what path inside"
    continue
  }
  dict set judged $side $slack
  say [format "worst %s inside %.1f ps: %s -> %s" $what $slack $from $to]
  if {$slack < 0} { fault [format "%s slack %.1f ps inside" $what $slack] }
  lassign [worst_path $side -from [all_inputs]] slack from to
  if {$slack ne ""} { say [format "  from the inputs %.1f ps: %s -> %s (not judged here)" $slack $from $to] }
  lassign [worst_path $side -to [all_outputs]] slack from to
  if {$slack ne ""} { say [format "  to the outputs %.1f ps: %s -> %s (not judged here)" $slack $from $to] }
}
say "timed in [expr {([clock milliseconds] - $start) / 1000.0}] s"
if {[dict size $judged] == 2} {
  lappend lines [format "worst\t%.1f\t%.1f" [dict get $judged max] [dict get $judged min]]
}
with_output_to_variable tns { report_tns -digits 1 }
say "[string trim $tns] (every path)"

# Report the clock arrival at the registers of each unit, midway between
# early and late, which the top's tree is to balance across the tiles.
if {$::clock_tree_built} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set name [get_full_name $pin]
    if {[regexp {^(g_column\[[0-9]+\]\.u_tile)/} $name -> unit]} {
    } elseif {[regexp {^(u_ingress|u_egress)\.} $name -> unit]} {
    } elseif {[regexp {^g_column\[[0-9]+\]\.u_lookup\.} $name]} {
      set unit engines
    } else {
      set unit other
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    dict lappend arrivals $unit [expr {($early + $late) / 2.0}]
  }
  say "clock arrival at the registers (ps, midway between early and late):"
  say [format "  %-20s %6s %8s %8s %8s" unit count min mean max]
  set all {}
  dict for {unit times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    say [format "  %-20s %6d %8.1f %8.1f %8.1f" $unit [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    lappend lines [format "arrival\t%s\t%d\t%.1f" $unit [llength $times] $mean]
    lappend all {*}$times
  }
  say [format "  %-20s %6d %8.1f" "all (port reference)" [llength $all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
}

# Full reports: worst paths of the design
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold.txt

# Worst path through each boundary of each tile, setup and hold: the header
# from the previous tile (ingress at tile 0) and to the next (egress after
# tile 7), the results from the previous column's engine, the keys to the
# own engine, the scan chains, reset and scan enable.
set groups {
  header_in   hdr_in_*
  header_out  hdr_out_*
  result_in   res_*
  key_out     key_*
  scan_in     scan_in*
  scan_out    scan_out*
  reset       rst_n
  scan_enable scan_en
}
set cross [open $out/boundary.txt w]
set worst {}
foreach tile $tiles {
  foreach {group port} $groups {
    set pins [get_pins -quiet [pattern $tile]/$port]
    if {$pins eq ""} {
      fault "$tile has no pin $port"
      continue
    }
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        lappend lines "$tile\t$group\t$side\tuntimed"
        continue
      }
      set end [lindex $ends 0]
      set slack [expr {[get_property $end slack]}]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      lappend lines [format "%s\t%s\t%s\t%.1f\t%s\t%s" $tile $group $side $slack $from $to]
      set key [list $group $side]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $tile $from $to]
      }
      puts $cross "==== $tile $group [expr {$side eq "max" ? "setup" : "hold"}] [format %.1f $slack] ps"
      puts $cross [with_output_to_variable text { report_checks -through $pins -path_delay $side -fields {slew cap fanout} -digits 1 }]
    }
  }
}
close $cross

say "worst path through each tile boundary (ps; full paths in boundary.txt):"
say [format "  %-12s %9s %9s   %s" group setup hold "setup path"]
foreach {group port} $groups {
  set row {}
  foreach side {max min} {
    set key [list $group $side]
    lappend row [expr {[dict exists $worst $key] ? [format %.1f [lindex [dict get $worst $key] 0]] : "untimed"}]
  }
  set path ""
  if {[dict exists $worst [list $group max]]} {
    lassign [dict get $worst [list $group max]] slack tile from to
    set path "$from -> $to"
  }
  say [format "  %-12s %9s %9s   %s" $group {*}$row $path]
}

finish
