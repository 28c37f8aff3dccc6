# UTILIZATION
# The top counts every cell and macro of both levels over its core: about 50% in the base
# revision and 55% in the narrow one.
set top_utilization_band [dict get {narrow {54.0 56.0} base {49.0 51.0}} $variant]
