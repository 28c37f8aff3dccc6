Top global route of the netlist of ccc42d0: the spine's M6, and the router's rounds
====================================================================================

Runs: a census of the spine's M6 in the global route of the tree database of the netlist of
ccc42d0 (the build of cee3fca, run route-thirteenth), two placements with the adder tree and
the broadcast anchored by column (runs/patches/place-anchor-west.diff and
place-anchor-east.diff, applied to the place hook of 4630263), global-route trials on the tree
database (``make route-trial``, scripts/route_trial.tcl of 9c8a456), and the top laid out again
with the flow of 9c8a456 up to its routing stage. Every trial runs at 4 threads; the stages run
at 8.

Where the spine's M6 goes
-------------------------

The routing stage's global route of the tree database (20 rounds at 3 threads, 10,467 overflow,
the same as trial stage of run route-thirteenth) was written out as guides, and every net with
an M6 guide in the spine's rows (y = 110.16 to 117.18 um) was counted with the length of those
guides. The guides were read by scripts in a scratch folder that were not committed; the figures
below are findings that chose the next runs, not results that the repository rebuilds.

=====================================  =======  =============================
Nets with M6 in the spine, by span     nets     M6 length in the spine
=====================================  =======  =============================
40 to 100 um                           1,627    26,089 um (61%)
100 to 200 um                          650      7,352 um (17%)
10 to 40 um                            1,429    7,032 um (17%)
under 10 um                            696      1,709 um (4%)
over 200 um, and clock nets            39       278 um (1%)
=====================================  =======  =============================

Most of it is long buses cut into 40 to 100 um pieces by the placement repair buffers that
stand in the spine. Followed through their buffers to the register or pin that drives them,
the largest users are:

- the last sum registers driving the model update's shift in the strip (273 buffered nets,
  6,473 um);
- the broadcast on its way to the column registers and the partitions' shared pins (276 nets,
  3,853 um);
- the gradient ports' nets to the partitions' pins at the spine's edges (620 nets, 3,562 um);
- the partitions' tap outputs (348 nets, 1,379 um), and the column sums' operands.

By position, the M6 guide pieces in the spine crowd just west of the keep-out (895 of them
between x = 140 and 160 um) and just east of it (735 between 200 and 220 um), where the routes
that go round it leave and rejoin the spine.

So most of the M6 demand in the spine is through traffic between the strip and the columns,
which has to cross the keep-out's x.

Placements with the adder tree anchored by column
-------------------------------------------------

In the placement of run route-thirteenth the adder tree's levels stand wherever the
timing-driven placement took them: 135 of the 152 last sum registers, 132 of the 144 column-pair
0 sums and 78 of the 136 column 0 sums east of the keep-out, and 742 signal nets have pins on
both sides of it (157 of them from the last sums, 107 from the column sums, and 141 from the
broadcast, which crosses twice; counted by the same scratch scripts). Two placements held those
registers in boxes on the spine at their places in the data flow during a second global
placement from the start, then freed them before the west logic step:

- west (place-anchor-west.diff): each column's sums and broadcast registers at the centre of
  its partitions' pins, the column-pair 0 sums and the last sums just west of the keep-out, the
  column-pair 1 sums half way between column 3 and them;
- east (place-anchor-east.diff): the same, with the column-pair 0 sums and the last sums at
  column 1's pins, east of the keep-out.

========================  =========================  =========================
Figure                    west                       east
========================  =========================  =========================
after global placement    -569.1 ps                  -775.6 ps
repaired and legalized    -262.4 ps                  -365.7 ps
estimate global route     20,693 overflow,           stopped at its 10th round
                          1,185,080 um, -715.0 ps
========================  =========================  =========================

Both are far worse than the free placement (-45.6 ps and no overflow in the estimate), and the
west placement's estimated wire is 37% longer (1,185,080 against 865,323 um). Why the second
global placement round the fixed registers comes out so much worse was not traced. Neither was
carried on, and the place hook stays as it was.

Global-route trials with more rounds
------------------------------------

The routing stage's router was stopped after 20 congestion rounds, a setting that had served
the older netlist (10 rounds to no overflow). The trials below give it 60 (``make route-trial
LEVEL=iora_pue VARIANT=base TRIAL=...`` on the tree database of run route-thirteenth):

==================  ===============================================  ======  ===================
Trial               Change                                           Rounds  Overflow
==================  ===============================================  ======  ===================
stage               none (run route-thirteenth)                      20      10,467
long                none                                             60      0 after 34 rounds
                                                                             (38 min, 885,373 um)
layers_long         M2 and M4 derated by 0.5 and 0.3 everywhere      60      6,854 (M6 4,128,
                                                                             M5 1,690, M7 1,010)
spine_layers        M2 and M4 derated by 0.5 and 0.3 over the        20      11,220 (M6 7,395,
                    spine's rows alone, on whole gcells west and             M5 2,571)
                    east of the keep-out
spine_layers_long   the same                                         60      10,432 (M6 7,602,
                                                                             M5 1,952)
spine_m6            spine_layers, with the spine's M6 derated by     20      12,725 (M6 7,775,
                    0.3 as well                                              M5 2,834)
spine_m6_long       the same                                         60      10,937 (M6 7,849,
                                                                             M5 1,889)
==================  ===============================================  ======  ===================

So the router itself clears the overflow when it is given the rounds: the plain route converges,
and no derate tried converges within 60 rounds; the derates over the spine alone leave more
overflow at 20 rounds than the plain route does (11,220 and 12,725 against 10,467). The
derated routes are also 6 to 10% longer (941,089 to 972,857 um). The 65 warnings GRT-0114 of the
channels' region adjustments stand in every trial; the spine's regions, on whole gcells clear of
the keep-out, add none.

Flow change
-----------

flow/iora_pue/top.tcl now gives the top's global routes 60 congestion rounds (9c8a456). Every
global route of the top reads it: the place stage's estimate, the routing stage, and the full
reroutes of the ECO and fix stages.

The top was laid out again with it from the floorplan (``make route LEVEL=iora_pue
VARIANT=base THREADS=8``). The floorplan, power grid, scan, placement and tree stages repeat the
figures of run route-thirteenth, and the tree database is the same file byte for byte, so the
trials above stand for it:

=========================  ====================================================
Stage                      netlist of ccc42d0, flow of 9c8a456
=========================  ====================================================
placement                  50.54%, -45.6 ps, estimate 0 overflow
tree                       50.74%, -142.0 ps, hold -8.5 ps
routing stage's global     0 overflow after 45 rounds (1 h 7 min, 886,933 um),
route                      -276.3 ps setup, -97.3 ps hold before any repair
detailed route, first      1,414 violations after iterations 0 to 3 (14,870,
pass                       4,602, 3,797, 1,414; 1 h 13 min), 1,344 of them in the
                           spine, on M2 (529) and M4 (468): end-of-line keep-outs
                           575, shorts 472
=========================  ====================================================

The rounds differ with the thread count (34 at 4 threads in the trial, 45 at 8 in the stage);
both are within the 60 allowed. The worst path at global route runs from a column 0 sum
(``u_adder_tree.column_sum[0][92]_reg``) into a column-pair 0 sum, through placement repair
buffers with 393 ps of slew at SS; the top's repair on routed wires is the ECO's, as before.

The detailed route's first pass is the routing stage's only pass at the top, since the ECO
routes every net again from a new global route and this stage's wires serve only its extraction.
It leaves 1,414 violations, where the older netlist's first pass went from 13,421 to 130 (run
route-eighth). Nearly all stand in the spine, on M2 and M4, where the global route also leaves
M6 at 76 to 99% of its tracks. By x, in bins of 40 um, 899 of the spine's 1,344 stand between
200 and 240 um, just east of the keep-out (194.3 um), where column 1's drain pins (207 to 229
um) meet the routes that come back into the spine from round the keep-out; 154 stand between 120
and 160 um, west of it, and 123 between 0 and 40 um, where the spine meets the strip. The ECO's
route will meet the same spine.

``make congestion-picture LEVEL=iora_pue VARIANT=base PICTURE_STAGE=6_cts PICTURE_LAYERS=M6
PICTURE_NAME=cts_60rounds`` (4 threads; the same route, 34 rounds) draws the converged route's
M6: no gcell above 100%; the spine's rows at 76 to 86% on average, its south edge row at 99%,
with gcells at 100% in every row; and the routes that go round the keep-out spread over the
partitions beside it. The means are read from the map's table (gcells of 0.57 um, the keep-out
left out).

![M6 usage of the converged global route of the tree database, netlist of ccc42d0, flow of 9c8a456: the spine's rows at 76 to 99% on average, no gcell over capacity](images/iora_pue_base_cts_60rounds_congestion_M6.png)


A taller spine
--------------

Run route-thirteenth found that a taller spine would have to come out of the partitions'
height. That also breaks a requirement: the narrow partition is placed at 55.79%, and 1.08 um
less height would take it to about 56.35%, over its limit of 56%. It is not an option.

Not run
-------

The top's ECO, fix and final stages on the netlist of ccc42d0, its sign-off, flat timing, scan
shift simulation and the SLVT share of its final netlist; the narrow top with the new setting.
The census of the spine's M6 was read by scripts that were not committed, and the anchored
placements are kept only as the two patches, outside the flow.
