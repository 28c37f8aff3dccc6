# TIMING VIEW AND ABSTRACT
# One corner a session (VIEW_CORNER = ss, tt or ff), since with several corners loaded the
# fast view would get the slow clock-to-output and hide hold misses at the level above. The
# session that writes the SS view also writes the abstract.
set view_corner $::env(VIEW_CORNER)
set flow_corners [list $view_corner]
source [file join [file dirname [info script]] common.tcl]
load_stage 8_final

set view_dir $build_dir/views
file mkdir $view_dir

# The view is written from the SDC without set_driving_cell, because write_timing_model would
# count the clock port's driver into every arc and the top would read hold too optimistic.
set sdc_source [open $root/flow/constraints/$level.func.sdc]
set sdc_view [open $view_dir/${level}_views.sdc w]
foreach line [split [read $sdc_source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sdc_view $line
  }
}
close $sdc_source
close $sdc_view
# SDC between two reads of the SPEF, as in the final stage (runs/correlation.rst).
read_spef $build_dir/8_final.spef
set ::clock_tree_built 1
read_sdc $view_dir/${level}_views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/8_final.spef

# The model carries the level's own insertion delay in its arcs, from the clock pin.
write_timing_model -library_name ${level}_$view_corner -cell_name $level \
  $view_dir/${level}_$view_corner.lib

# Occupied layers are blocked whole, so the level above routes over the block only above them.
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
