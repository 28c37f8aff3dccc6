Top ECO of the netlist of ccc42d0: its global route ends congested, and a clock branch across the keep-out
===========================================================================================================

Runs: the base top's ECO (``make eco LEVEL=iora_pue VARIANT=base THREADS=8`` at 638af7c, the
flow of 9c8a456) on the routing stage's database of run route-fourteenth; the ECO's steps up to
its global route repeated by a scratch script that wrote the database there (not committed), with
the same figures; censuses of that database and of the routing stage's; clock arrivals on the
routing stage's extracted wires; the tree stage with a change of the tree hook
(runs/patches/tree-keepout.diff), in a build folder of its own; and the routing stage's global
route of both tree databases with timing read on the global route's parasitics (scratch scripts,
4 threads each). The narrow partition was built again
from an empty folder at 4 threads. Scripts that were not committed are named so below; their
figures chose the changes, and the repository rebuilds the stages, not those readings.

The ECO
-------

The ECO repaired on the merged parasitics of the routing stage's extracted wires, then routed
every signal net again from a new global route with 60 rounds, the clock nets keeping their wires
(flow/iora_pue/hooks/shared_reroute.tcl):

==============================================  ==============================================
Step                                            figure
==============================================  ==============================================
edits ahead of the repair                       554 partition outputs buffered beside their
                                                pins, 253 repeaters on 134 port-chain nets, 75
                                                ports buffered, 2 memory clock buffers; clock
                                                balance: 10 pads out, 20 in
before repair_design                            setup -443.9 ps (TNS -27,806.0), hold -72.2 ps
before the setup repair                         setup -359.9 ps (TNS -21,397.1), hold -122.2 ps
after the setup repair                          -150.5 ps, 132 endpoints (u_projection.scale[13])
hold repair                                     1,541 endpoints; the resizer reports 1,417 hold
                                                buffers, the census below counts 3,570 new
                                                hold cells; setup -150.3 ps (TNS -6,745.4),
                                                hold +10.0 ps
legalization                                    largest move 60.8 um, half-perimeter length
                                                685,286 to 718,239 um (+5%)
reroute                                         16,207 nets touched; the wires of 28,028
                                                signal nets taken out, 272 clock nets keep
                                                theirs
global route, 60 rounds, 8 threads              4,191 overflow (M6 3,263, M7 493, M5 387, M4
                                                18, M2 16, M3 14), 974,836 um (the routing
                                                stage's: 0 after 45 rounds, 886,933 um)
==============================================  ==============================================

The router stopped the stage (GRT-0116) after 2 h 26 min, and the stage kept no database. Its
congestion report lists 266 gcells of the two-dimensional route, all between x = 100 and 220 um
and y = 90 and 130 um, round the keep-out (164.3 to 194.3 um by 98.7 to 128.7 um); 113 of them
lie inside it at capacity 0, where a net goes straight through, most of them on one net (_01951_,
from ``u_adder_tree.column_sum[1][90]_reg`` at x = 197 um to a buffer at x = 114 um, 58 gcells).
So the ECO's edits filled the routes round the keep-out that the routing stage's global route
had found.

The database before that global route, as the scratch script wrote it, against the routing
stage's (cells without fill and taps, by where they stand):

=============================  ==================  ==================
Census                         routing stage       ECO before its route
=============================  ==================  ==================
cells in the west strip        23,784              26,666
cells in the spine             11,320              12,627
cells in the channels          1,485               2,006
hold cells (hold*)             2,093               5,663
nets with pins on both sides   742                 751
of the keep-out
=============================  ==================  ==================

The 3,570 new hold cells stand in chains; followed to the pin they end at, 1,448 end at scan
inputs, 615 at partition inputs (gradient pins, up to seven cells each) and 1,508 at other
register and gate inputs. The spine's cell area rose by 5 to 25% in every 20 um of its length;
between x = 120 and 140 um, west of the keep-out, from 93 to 116 um2 of about 151.

Clock arrivals on the routed wires
----------------------------------

Read on the routing stage's extracted wires at SS (scratch script), the registers' clock pins
come at 531.3 to 661.6 ps, with a mean of 572.4 ps. The latest leaves, 635 to 662 ps, are
clkbuf_leaf_12, _13, _14, _68 and _69 of clk_regs and their pieces, at x = 110 to 159 um in the
spine and in the channel between columns 0 and 1. All of them hang from one net, driven by the
tree stage's repair buffer wire21276, which stood at (201.9, 110.8) um in the spine, east of the
keep-out, while nine of its ten loads stood west of it:

- the net carried 73.3 fF round the keep-out, and reached clkbuf_leaf_69_clk_regs_part1 with
  368.6 ps of slew and 122.8 ps of wire delay;
- the worst path on those wires, -421.2 ps, runs from ``u_adder_tree.column_sum[0][92]_reg`` to
  a column-pair 0 sum, and paths from ``column_sum[0][100]``, launched at 661.2 ps from
  clkbuf_leaf_69_clk_regs_part1, are among the worst.

The repair had put wire21276 at (201.0, 90.4) um, on the straight line from its driver in the
channel between columns 1 and 2 (clkbuf_3_2_0_clk_regs at x = 265.3 um) towards its loads, over
partition 1, and legalization moved it into the spine east of the keep-out. The tree stage's
estimate does not see the way round the keep-out, and the ECO's balance on the routed wires can
only delay a branch: it left the registers at 531.3 to 661.5 ps.

A change of the tree hook, tried and not taken
----------------------------------------------

runs/patches/tree-keepout.diff (applied to flow/iora_pue/hooks/cts_after_tree.tcl of 638af7c)
moves such a buffer after the repair of the long clock nets, before the branches are balanced: a
clock buffer that the hook did not add, that drives at least two loads on the far side of the
keep-out's x span (every load, for a buffer within it) and more there than on its own side, and
whose net meets the keep-out's rows, moves to the centre of those loads, and its loads on its own
side move to its input net. On the tree database of ccc42d0's netlist it moves one buffer,
wire21276, from (201.0, 90.4) to (140.4, 98.3) um, and its one load east of the keep-out moves to
clkbuf_3_2_0_clk_regs's net. The tree stage was run with it in a build folder of its own, and
the routing stage's global route of both tree databases was run by a scratch script with the
routing stage's settings (60 rounds, 4 threads, SS and FF loaded), timing read on the global
route's parasitics. The script repeats the routing stage's own figures on the unchanged tree:

=====================================  ====================  ====================
Figure                                 tree of 9c8a456       with the patch
=====================================  ====================  ====================
tree stage, setup (placement           -142.0 ps             -117.0 ps
parasitics)
tree stage, hold                       -8.5 ps               -8.5 ps
global route                           0 overflow after 45   10,622 after 60 (M6
                                       rounds, 886,933 um    8,429, M5 2,031),
                                                             890,221 um
setup at global route                  -276.3 ps (TNS        -300.6 ps (TNS
                                       -5,000.4)             -5,521.4)
hold at global route                   -97.3 ps              -58.5 ps
registers' clock pins at SS            531.5 to 682.0 ps,    516.1 to 666.6 ps,
                                       mean 594.4, 195 over  mean 598.7, 633 over
                                       620 ps                620 ps
the 52 registers behind wire21276      645.9 to 682.0 ps,    632.2 to 666.6 ps,
                                       mean 662.6            mean 644.8
=====================================  ====================  ====================

The registers behind the moved buffer come 17.8 ps earlier on average, but the tree as a whole
spreads wider (standard deviation 16.5 ps against 25.2 ps), setup is 24.3 ps worse, and the
global route no longer converges within the 60 rounds. Which of the tree's other branches moved
was not traced. The patch is kept in runs/patches, outside the flow, and the tree hook stays as
it was.

Flow change for a route that ends congested
-------------------------------------------

The ECO's and the fix stage's full global route (full_global_route in
flow/iora_pue/hooks/shared_reroute.tcl) now keep the database as it stood before the route, with
the stage's edits made and the signal wires taken out, as 7_eco_groute_failed.odb (or
7_fix_groute_failed.odb) when the route ends congested, and then stop the stage. It feeds no later
stage, and ``make route-trial TRIAL_STAGE=7_eco_groute_failed`` can try the route again on it. It
was seen to work once on the database of the scratch script above with one round allowed: the
route ended congested, the database was written, and the script stopped with ``FLOW ERROR: the eco
stage's global route: GRT-0116`` and exit status 1.

The narrow partition
--------------------

``make views LEVEL=pue_carrier VARIANT=narrow THREADS=4`` built the narrow partition again from
an empty folder with the flow of 638af7c (its inputs are those of 4b377ad), beside the runs above,
in 4 h 53 min. Its final database reads +27.9 ps setup at SS and +8.5 ps hold at FF on its own
extracted wires with no routing violation, the figures of run route-eighth, so the narrow top can
be placed on its views again. Its whole sign-off run on this build (``make handoff LEVEL=pue_carrier
VARIANT=narrow`` and ``signoff run signoff/pue_carrier.narrow.toml -j 4``, not recorded) gives
SIGNOFF PASS with 30 checks passed (antenna, rebuilt, levels and faults not applicable), at
+28.2 ps setup and +9.0 ps hold.


Not run
-------

The ECO again, its fix and final stages, the top's sign-off, flat timing, scan shift simulation
and the SLVT share of its final netlist; the narrow top. Which of the ECO's edits to leave out or
move so that its global route converges has not been tried: the hold cells are the largest of
them, and a tighter clock tree would need fewer. Why the hold repair's count of buffers (1,417)
differs from the count of new hold cells (3,570) was not read. The census, clock and hold-chain
readings were made by scratch scripts that were not committed.
