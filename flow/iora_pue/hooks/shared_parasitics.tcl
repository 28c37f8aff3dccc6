# PARASITICS OF THE EDITED NETS
# Sourced by the top's ECO and fix hooks (eco_start.tcl, fix_start.tcl), which set
# merged_parasitics_source (the extracted SPEF that the stage reads) and merged_parasitics_stage
# (the stage's name, for its files). The stages whose hooks use them count every shared_* file of this folder among their
# inputs (flow/physical.mk).
#
# The stage reads the extracted wires of the database it starts from, and the timer holds one
# set of parasitics: a net whose pins an edit has changed no longer matches its extracted network
# and is timed as an ideal wire, and a net that the resizer changes is timed by a wire load model
# with no wire. The balance's pads, the buffers beside the partitions' outputs and the repeaters
# above all change long nets, and on the ECO of 4073ac4 the repair that followed saw them without
# their wires: it ended at -15.3 ps, and the same database read on its own extracted wires gave
# -216.9 ps. Read the merged way below, the same edits at that point stood at -217.5 ps, and the
# repair ended at -115.9 ps (a trial of the ECO, runs/route-twelfth.rst).
# So ahead of each repair, a net that still has the pins that its extraction saw keeps its
# extracted parasitics, and every other net takes the placement estimate
# (shared_spef_merge.py). Estimating first also leaves the resizer estimating each net that it
# changes, rather than timing it without a wire.
proc merged_parasitics {tag label} {
  global block build_dir flow_corners root merged_parasitics_source merged_parasitics_stage
  set prefix $build_dir/${merged_parasitics_stage}_parasitics_$tag
  set pins_file $prefix.pins
  set file [open $pins_file w]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    puts $file "[$net getName] [join $pins { }]"
  }
  close $file
  # estimate_parasitics writes one file per corner, named after the one given.
  foreach corner $flow_corners {
    file delete ${prefix}_estimate_$corner.spef
  }
  estimate_parasitics -placement -spef_file ${prefix}_estimate.spef
  foreach corner $flow_corners {
    set estimate ${prefix}_estimate_$corner.spef
    if {![file exists $estimate]} {
      flow_error "the placement estimate $estimate was not written"
    }
    set merged ${prefix}_$corner.spef
    if {[catch {exec python3 $root/flow/iora_pue/hooks/shared_spef_merge.py \
        $merged_parasitics_source $estimate $pins_file $merged $prefix.edited} message]} {
      flow_error "the merge of $merged_parasitics_source with $estimate failed: $message"
    }
    puts $message
    read_spef -corner $corner $merged
  }
  # Nets that no longer match their extracted network, for the reroute: a clock net that keeps
  # its wires through the reroute must not be one of them (shared below, merged_parasitics_edited).
  set file [open $prefix.edited]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set ::merged_parasitics_edited $name 1
    }
  }
  close $file
  puts [format "%s: %s, on the merged parasitics: setup %.1f ps (TNS %.1f), hold %.1f ps" \
    $merged_parasitics_stage $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# EDITED NETS WITH WIRES
# The stage's reroute lets a clock net keep its wires unless the stage moved or resized a cell on
# it. An edit that only reconnects pins moves no cell: the ECO of 96628b7 took 17 balance pads
# out and put their loads on the pads' feed nets, which kept their wires, so that three clock nets
# (net14785, clknet_3_2_0_clk_regs, clknet_2_3__leaf_pipeline_clk) had a load that no wire
# reached; their extraction left the load out, and the routed database had an open on each
# (runs/route-twelfth.rst). Every net that a merge found changed is listed here, and the
# reroute takes its wires out.
set merged_parasitics_edited [dict create]
proc merged_parasitics_free_edited_wires {} {
  set freed 0
  dict for {name unused} $::merged_parasitics_edited {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  return $freed
}

# Ahead of the stage's first repair_design and of its setup repair. After the hold repair the
# setup figure is reported too, which the stage's own report (taken before the hold repair)
# leaves out.
set merged_parasitics_design_calls 0
rename repair_design merged_parasitics_repair_design
proc repair_design {args} {
  if {[incr ::merged_parasitics_design_calls] == 1} {
    merged_parasitics design "before repair_design"
  }
  uplevel 1 [list merged_parasitics_repair_design {*}$args]
}
rename repair_timing merged_parasitics_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    merged_parasitics setup "before the setup repair"
  }
  uplevel 1 [list merged_parasitics_repair_timing {*}$args]
  if {"-hold" in $args} {
    puts [format "%s: after the hold repair, on the merged parasitics and the resizer's estimates: setup %.1f ps (TNS %.1f), hold %.1f ps" \
      $::merged_parasitics_stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  }
}
