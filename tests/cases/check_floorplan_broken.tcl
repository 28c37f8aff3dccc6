set level $::env(LEVEL)
set variant $::env(VARIANT)
set build_dir [file normalize [file join [file dirname [info script]] .. .. build $level $variant]]
read_db $build_dir/5_place.odb
set block [ord::get_db_block]

# BREAKS
# One macro turned by 90 degrees, one pin moved to the south edge, and one cell dropped into
# the keep-out. The check must report all three and fail.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
place_pin -pin_name [[lindex [$block getBTerms] 0] getName] -layer M5 -location {10 0} -pin_size {0.024 0.48} -force_to_die_boundary
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  break
}
write_db $build_dir/broken.odb
