# Flat timing of the routed top with every partition copy in place, one corner a session.
#   FLAT_CORNER=ss|ff VARIANT=base|narrow FLAT_REPORT=FILE sta -no_init -exit scripts/flat_timing.tcl
set corner $::env(FLAT_CORNER)
set variant $::env(VARIANT)
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set partition_dir $root/build/pue_carrier/$variant
set top_dir $root/build/iora_pue/$variant
set report $::env(FLAT_REPORT)

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

foreach path [list $partition_dir/8_final.v $partition_dir/8_final.spef $top_dir/8_final.v $top_dir/8_final.spef] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# LIBRARIES
set process [string toupper $corner]
foreach tag {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${process}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS AND PARASITICS
# The partition's netlist defines module pue_carrier, so the top links flat through it.
read_verilog $partition_dir/8_final.v
read_verilog $top_dir/8_final.v
link_design iora_pue
read_spef $top_dir/8_final.spef
set copies 0
foreach inst [get_cells u_carrier*] {
  read_spef -path [get_full_name $inst] $partition_dir/8_final.spef
  incr copies
}
if {$copies != 8} {
  fail "found $copies partition copies, not 8"
}

# A net with loads but no parasitics would be timed as an ideal wire. Drivers without loads
# (the tree's dummy loads, unread inputs) have no parasitics and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation summary: $annotation"
}
set listed 0
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr listed
  set object [get_pins -quiet $name]
  if {[llength $object] > 0} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found"
  }
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend bare $name
  }
}
if {$listed != $unannotated} {
  fail "read $listed of $unannotated unannotated drivers"
}
if {[llength $bare] > 0} {
  fail "[llength $bare] drivers with loads have no parasitics: [lrange $bare 0 9]"
}
puts "parasitics: $unannotated drivers unannotated, none with a load"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $root/flow/constraints/iora_pue.func.sdc
set_propagated_clock [all_clocks]

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set file [open $report w]
puts $file "corner $corner"
puts $file "variant $variant"
puts $file "setup_ps [format %.1f $setup]"
puts $file "hold_ps [format %.1f $hold]"
puts $file "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $file "hold_tns_ps [format %.1f [total_negative_slack -min]]"

# INSERTION DELAY ACROSS THE LEVELS
# Latency of clk at every register, split into the partitions' and the top's own, since the
# command's clock figures count one level's registers only.
foreach level {partition top} {
  set count($level) 0
  set sum($level) 0.0
  set low($level) 1e9
  set high($level) -1e9
}
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  set level [expr {[string match u_carrier* [get_full_name $pin]] ? "partition" : "top"}]
  incr count($level)
  set sum($level) [expr {$sum($level) + $arrival}]
  set low($level) [expr {min($low($level), $arrival)}]
  set high($level) [expr {max($high($level), $arrival)}]
}
foreach level {partition top} {
  if {$count($level) == 0} {
    fail "no $level register on clk has an arrival"
  }
  puts $file [format "latency_%s_ps count %d mean %.1f min %.1f max %.1f" $level $count($level) \
    [expr {$sum($level) / $count($level)}] $low($level) $high($level)]
}
set all_low [expr {min($low(partition), $low(top))}]
set all_high [expr {max($high(partition), $high(top))}]
puts $file [format "skew_across_levels_ps %.1f" [expr {$all_high - $all_low}]]
puts $file [format "mean_offset_partition_minus_top_ps %.1f" \
  [expr {$sum(partition) / $count(partition) - $sum(top) / $count(top)}]]
close $file
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew capacitance} >> $report
report_checks -path_delay min -fields {slew capacitance} >> $report

puts [exec head -12 $report]
if {$setup < 0 || $hold < 0} {
  fail "negative slack at $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}
puts "FLAT TIMING PASS $corner"
