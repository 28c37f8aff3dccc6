source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn
read_timing

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# DFFHQNxN becomes SDFHxN of the same flavor. Both have only QN, so every chain inverts at
# each stage. Flops with an asynchronous set or reset have no scan twin, and those of the reset
# synchronizers stay off the chains too, so no chain can end on a synchronizer's first stage.
set scan_flops {}
set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFASRHQN|DFFHQ|DFFLQN|DFFLQ)(x\d)_ASAP7_75t_(\w+)$} $master -> kind size flavor]} {
    continue
  }
  if {$kind ne "DFFHQN" || [string match $scan_exclude [$inst getName]]} {
    lappend unswapped [$inst getName]
    continue
  }
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    lappend unswapped [$inst getName]
    continue
  }
  # swapMaster needs equal pin counts, so the flop is built again under its own name.
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  lappend scan_flops $inst
}
global_connect
puts "scan: [llength $scan_flops] flops swapped, [llength $unswapped] left off the chains"
foreach name $unswapped {
  puts "scan: off chain $name"
}

# SCAN ENABLE
set enable_net [[$block findBTerm scan_en] getNet]
foreach inst $scan_flops {
  [$inst findITerm SE] connect $enable_net
}

# PLACEMENT FOR STITCHING
# A quick placement gives each flop a location. The timing-driven placement follows in the
# next stage and moves cells little against this one.
set messages $report_dir/scan_placement.log
tee -file $messages "global_placement -density $place_density"
set scan_overflow unknown
set file [open $messages]
foreach line [split [read $file] "\n"] {
  regexp {^\s*\d+\s*\|\s*([0-9.]+)\s*\|} $line -> scan_overflow
}
close $file

# CLOCK DOMAINS
# A chain never mixes clocks. Each flop is sorted by the clock that reaches its clock pin.
set domain_flops {}
foreach inst $scan_flops {
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    flow_error "[$inst getName] is clocked by '$clocks', not by exactly one clock"
  }
  dict lappend domain_flops $clocks $inst
}
foreach domain [dict keys $domain_flops] {
  if {![dict exists $scan_chains $domain]} {
    flow_error "no chains are planned for clock $domain"
  }
}

# STITCHING
# Each domain's flops are cut into vertical stripes of equal count, one a chain. A chain runs
# from the spine edge down the west half of its stripe and back up the east half, so both of
# its ends lie near the pins.
proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}
proc by_x {a b} {
  return [expr {[flop_x $a] - [flop_x $b]}]
}
proc by_y {a b} {
  return [expr {[flop_y $a] - [flop_y $b]}]
}

set chain_report {}
dict for {domain ports} $scan_chains {
  if {![dict exists $domain_flops $domain]} {
    flow_error "clock $domain has no scan flops for chains $ports"
  }
  set flops [lsort -command by_x [dict get $domain_flops $domain]]
  set count [llength $ports]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set down [lsort -decreasing -command by_y [lrange $stripe 0 [expr {$middle - 1}]]]
    set up [lsort -command by_y [lrange $stripe $middle end]]
    set order [concat $down $up]

    # The last flop drives the scan output, so its QN net must not already reach a port.
    set end_index [llength $order]
    set ports_on_net 1
    while {$ports_on_net > 0} {
      incr end_index -1
      set end_net [[[lindex $order $end_index] findITerm QN] getNet]
      set ports_on_net [llength [$end_net getBTerms]]
    }
    set order [concat [lreplace $order $end_index $end_index] [list [lindex $order $end_index]]]

    set port [lindex $ports $chain]
    set previous_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
    }

    # The scan output was tied low in the RTL: drop the tie and move the port to the chain.
    set out_term [$block findBTerm "scan_out\[$port\]"]
    set tied_net [$out_term getNet]
    foreach iterm [$tied_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
    $out_term disconnect
    odb::dbNet_destroy $tied_net
    $out_term connect $previous_net
    lappend chain_report [list $port $domain [llength $order]]
  }
}
set scan_stitched 1

# CHAIN REPORT
set file [open $report_dir/scan_chains.rpt w]
foreach chain $chain_report {
  lassign $chain port domain length
  puts $file "chain $port clock $domain length $length"
}
foreach name $unswapped {
  puts $file "off_chain $name"
}
close $file

# CHECKS
# Cells are not legal yet, so the grid is checked with macros and taps only.
check_constraints
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/4_scan.odb
stage_report 4_scan "quick placement $scan_overflow"
