source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan
read_timing

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on every row, joined to vertical M5 straps. The partition's supply pins are
# its M5 straps. The top adds horizontal M6 and vertical M7 straps and brings its pins out on M7.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$grid_top_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M6 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset $upper_strap_offset
  add_pdn_stripe -grid core -layer M7 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset $upper_strap_offset
  add_pdn_connect -grid core -layers {M5 M6}
  # The default via arrays between M6 and M7 sit 34 nm apart, under the deck's 45 nm.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# MACRO GRIDS
# The SRAMs' supply is on horizontal M4 stripes, which the M5 straps cross. Macros stand in
# R0, MX, MY or R180 only, so no other orientation gets a grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# The top joins its M6 straps to each partition's M5 supply pins.
if {$level eq "iora_pue"} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells pue_carrier \
    -orient {R0 MX} -halo [lrepeat 4 0]
  add_pdn_connect -grid partition -layers {M5 M6}
}

pdngen

# CHECKS
# Standard cells are not placed yet, so the grid is checked with macros and taps only.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/3_pdn.odb
stage_report 3_pdn "not placed"
