# The top's fix stage routes the nets that its repair touches again among the ECO's wires
# (incremental, the stage's default), and its detailed route runs on into the router's repair
# iterations in one pass, as the ECO's does (flow/iora_pue/hooks/eco_start.tcl): on the top a
# call of the router spends its first three iterations on every box of the die, so rounds of
# freed nets cost about as much as the first pass. The router stops at the first iteration that
# ends clean; on the narrow partition's second fix round, which routed 1,037 nets again, that
# was its first.
set route_end_iteration 64
set route_repair_rounds 1
