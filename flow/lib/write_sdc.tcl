# CONSTRAINTS AS READ
# The SDC of one mode (SDC_MODE), written out after the tree, so that the hand-off carries the
# port delays with their reference pins resolved and needs no script of the flow.
set sdc_mode $::env(SDC_MODE)
source [file join [file dirname [info script]] common.tcl]
load_stage 8_final
# Read on the extracted wires, so that the port delays name the register that sign-off picks.
# Without them the register taken at SS was 11.5 ps early (runs/correlation.rst).
read_spef $build_dir/8_final.spef
set ::clock_tree_built 1
read_sdc $root/flow/constraints/$level.$sdc_mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
