# The partition's fix stage routes every net again from a new global route, as its ECO does. The
# narrow partition's incremental reroute moved between 42 and 153 violations over its rounds and
# did not end (runs/route-fourth.rst), and on the base partition at d999c49 two rounds of 64
# iterations each stayed at 179 and 180 violations (Lef58EolKeepOut and shorts on M2 and M4
# between the rerouted nets and the wires left in place), while the ECO's full reroute ends
# clean on both.
set fix_reroute full
