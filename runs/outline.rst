Outline derived again: both partitions and the top placed on it
===============================================================

Runs: ``make handoff LEVEL=pue_carrier VARIANT=<base|narrow> THREADS=6`` side by side from
commit 0df5d77 (the outline of doc/spec.rst, Floorplan), stopped and started again at 0ca1442;
top trials in build folders of their own on partition views written from the new base
partition's tree database (flow/lib/views.tcl with ``load_stage 6_cts`` and placement
parasitics in place of the SPEF, a scratch copy that is not part of the flow), so their
partition arcs are estimates.

The outline
-----------

The base die is 512.406 x 227.34 um (116,490 um2 of die against the 116,500 um2 ceiling,
2.25:1) and the narrow die 466.290 um wide (9.00% step). Partitions are 109.08 um tall, 117.504
um wide in the base revision and 109.728 um in the narrow one, with a 7.02 um spine and a 24.624
um strip. The derivation is in doc/spec.rst (Floorplan).

The narrow partition's first placement
--------------------------------------

At 0df5d77 the narrow partition's place stage stopped in its global-route estimate::

    [INFO GRT-0102] Start extra iteration 6/50
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (76, 165) usage=65535 limit=2600
    Error: place.tcl, 65 GRT-0229

A global route of the same placement without extra rounds, in a scratch session, read 7,429 of
overflow, nearly all of it on M2 and M3 in gcells of no capacity at x = 47 to 59 um, y = 73 to
108 um::

    violation type: Horizontal congestion
        comment: capacity:0 usage:3 overflow:3
        bbox = (53.5800, 78.6600) - (54.1500, 79.2300) on Layer -

That is the middle accumulator pair (x = 46.5 to 63.2 um) and, above it, the keep-out blockage,
which in the narrow partition reaches from x = 29.56 to 59.56 um and 11.49 um deep. The
partition routes only M2 and M4 east to west, and both are closed over the macros, so the one
way from the west half to the east half there was the 2.55 um band between the blockage and
the accumulators. The first layout (blockage 9.06 um deep, port strip 14.04 um) had 5 um. The
port strip is now 18.0 um deep (0ca1442), which leaves 6.5 um, and both partitions were placed
again from their floorplan.

=============================  =====================  =====================
Partition, placed (0ca1442)    base                   narrow
=============================  =====================  =====================
utilization                    52.05%                 55.79%
WNS (placement)                +97.2 ps               +101.9 ps
global route overflow          0 (6 extra rounds)     0 (10 extra rounds)
slack at the global route      +16.9 ps               +49.5 ps
after the tree                 +28.1 / -4.4 ps        +27.4 / +6.7 ps
=============================  =====================  =====================

The place stage's congestion estimate
-------------------------------------

The top's place stage had run its estimate with five congestion rounds and without the top's
own layer settings (M6 and M7 open over the partitions, channels held back on M3 and M5), so it
read 31,034 (base) and 41,732 (narrow) of overflow where the routing stage read 0. It now runs
the routing stage's rounds with the level's route_start hook (0df5d77). On the new outline the
top's place stage reads 0, as its routing stage did before.

The top's area by unit
----------------------

The top's own cells were split by unit on a placed database (each cell counts for the unit of
the first named register or macro that it drives; taps apart). First pass, placed top of
e524576, before the reset change:

===================  =======  ===========  ==========
Unit                 Cells    Area (um2)   Region
===================  =======  ===========  ==========
projection           13,273   1,707.3      strip
model update         3,581    1,216.0      strip (722.3 of it the two model macros)
registers            572      95.3         strip
AXI slave            411      62.7         strip
sequencer            324      48.8         strip
resets, clock gate   16       3.6          strip
adder tree           7,897    1,087.0      spine
broadcast            949      192.0        spine
monitor              809      126.0        spine
spine control        327      58.6         spine
taps                 8,856    258.2        all
not assigned         1,225    174.9        (drive only partition pins or ports)
total                38,240   5,030.6
===================  =======  ===========  ==========

The strip's units hold 2,411 um2 of cells besides the macros. The strip is 23.0 um wide inside
the die margin and the partitions' halo, 5,180 um2, of which the model macros and their halo
take about 764 um2, so those units fill about 55% of it. The spine's units (1,464 um2) lie on
a 5.94 um band of rows between the partitions' halos, about 2,690 um2 in the base revision less
the keep-out, about 54%, with the base channels (3.24 um of rows each) beside them. The top's
placement puts the west units in the strip and the spine west of the keep-out at half of that
area's free space (2,576 um2 over 5,334 um2 in trial C).

The top on the new outline
--------------------------

==================================  ===============  ===============  ==================
Top, base (early partition views)   trial A          trial B          trial C
==================================  ===============  ===============  ==================
netlist                             before the       ab59fa9 reset    the same, flow of
                                    reset change     change           1978db7
placed utilization                  50.45%           50.18%           50.22%
WNS placed                          -429.9 ps        -185.0 ps        -185.0 ps
global route overflow (place)       0                0                0
slack at that global route          -342.7 ps        -308.5 ps        -301.0 ps
tree stage                          stopped (pads)   stopped (pads)   see below
==================================  ===============  ===============  ==================

Trial A's worst placed path is scan_out[14] from carrier 3 (-429.9 ps): five long-wire buffers
of 100 to 228 ps each, since the spine, now 22 rows, had no room for them near the route. The
reset change took trial B to -185.0 ps, led by tap_c2_addr[0] (the partition's arc plus six
long-wire buffers to the north edge, -39.3 ps once routed globally). Trial C adds the top's
grid and scan-enable changes (2bd6892) and the pad trim (9a93ecb). Its tree stage first
stopped on a buffer that the tree's clock-net repair had put between the port and the clock
gate, counted as a second register tree (fixed in 1978db7).

Not done: the top on the routed partitions' views, and the narrow top on the new outline.
