# The partition's ECO routes every net again from a new global route. On the narrow revision the
# incremental global route ended in congestion (GRT-0232) in both of its runs, and on the base
# revision, after the synthesis that drops unread flops, the incremental detailed route left 763
# violations that four rounds of freeing their nets did not move (runs/route-fourth.rst). The
# full reroute ended with no violation on the narrow revision (runs/route-third.rst).
set eco_reroute full
