source [file join [file dirname [info script]] .. lib common.tcl]
load_stage 5_place

set view_dir $build_dir/views
file mkdir $view_dir

# TIMING VIEW
# The view is written from the SDC without set_driving_cell, because write_timing_model would
# count the clock port's driver into every arc and the top would read hold too optimistic.
# Only the SS corner is loaded, so the view carries SS arcs alone.
set sdc_source [open $root/flow/constraints/pue_carrier.func.sdc]
set sdc_view [open $view_dir/pue_carrier_views.sdc w]
foreach line [split [read $sdc_source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sdc_view $line
  }
}
close $sdc_source
close $sdc_view
read_sdc $view_dir/pue_carrier_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# The model carries the source latency of the placed block, which is none before the tree.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pue_carrier_ss -cell_name pue_carrier $view_dir/pue_carrier_ss.lib

# ABSTRACT
# Occupied layers are blocked whole, so the top routes over the partition on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers $view_dir/pue_carrier.lef
