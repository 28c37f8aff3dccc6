# The ECO's global route uses the top's settings of the routing stage.
source [file join [file dirname [info script]] route_start.tcl]
# The incremental global route of the top's ECO (5,924 nets among every other net's detailed
# wires) ran 45 minutes without finishing; a full reroute of the top took about an hour.
set eco_reroute full
