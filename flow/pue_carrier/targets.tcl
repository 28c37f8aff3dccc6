# UTILIZATION
# The placed partition must lie in this band: the base revision starts at about 52%, and the
# narrow revision may rise to 56% at most.
set carrier_utilization_band [dict get {narrow {51.0 56.0} base {51.0 53.0}} $variant]
