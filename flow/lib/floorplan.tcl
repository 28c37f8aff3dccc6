source [file join [file dirname [info script]] common.tcl]

# NETLIST
if {![file exists $netlist]} {
  flow_error "$netlist is missing"
}
read_verilog $netlist
link_design $design
read_timing
check_constraints

# OUTLINE
initialize_floorplan -site $site \
  -die_area [list 0 0 $outline_width $outline_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$outline_width - $core_margin}] [expr {$outline_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# MACROS, BLOCKAGES AND PINS
source $root/flow/$level/floorplan.tcl

# TAPS
# tapcell cuts the rows around macros and blockages and ends every row piece in a tap, so the
# short rows beside macros are covered too.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_floorplan.odb
stage_report 2_floorplan "not placed"
