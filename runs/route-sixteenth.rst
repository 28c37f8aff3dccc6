Top tree stage of the netlist of ccc42d0: the clock net across the keep-out, and hold cells
===========================================================================================

Runs: the base top's ECO twice on the routing stage's database of run route-fourteenth, with the
hold repair's delay cells of 7b17a47 (stopped before its global route) and of 0c06961 (run to
its global route); the global route of the earlier ECO's database before its route with every
hold cell taken out (``make route-trial TRIAL=no_hold``); the tree and routing stages on the
placement of 9c8a456 in two build folders of their own, one with the tree stage's hold repair on
the delay cells and one with that and a buffer for the clock net across the keep-out (both in
62fdfef); the ECO on the second of those (below); the narrow top's placement and tree stage on
the narrow partition built again in run route-fifteenth; and the crossings check of sign-off
1.6d again. Every stage ran at 8 threads except the narrow top and the first tree stage (4).
Readings named scratch come from scripts that were not committed; they chose the changes, and
the repository rebuilds the stages, not those readings.

Hold cells
----------

The resizer repairs hold with one buffer cell for the whole design, the buffer of highest delay
per area that it may use. With the platform's x1p and xp cells barred, that was BUFx2 (16.7 ps
at FF, 31.6 ps at SS, 0.073 um2). The delay cell HB4xp67 gives 37.8 ps at FF and 74.8 ps at SS
for 0.102 um2 (read from the RVT Liberty at 10 ps of input slew and 0.72 fF), the same ratio
of SS to FF delay. On a three-register test with 57.4 ps of hold to mend, the resizer chose
HB4xp67 when the delay cells were freed and inserted two cells, against six BUFx2, and the bar
held again for the next repair. flow/iora_pue/hooks/shared_hold_cells.tcl frees HB1xp67 to
HB4xp67 (R) for a first hold repair and repairs again with the bar back.

===============================================  ==================  ==================
ECO on the routing stage of route-fourteenth      BUFx2 (638af7c)     delay cells, then
                                                                      BUFx2 (0c06961)
===============================================  ==================  ==================
before the setup repair (merged parasitics)      -359.9 ps, hold     the same
                                                 -122.2 ps
after the setup repair                           -150.5 ps           the same
first hold repair                                1,541 endpoints,    1,541 endpoints,
                                                 +10.0 ps            -14.6 ps (TNS -320.7)
second hold repair                               --                  123 endpoints,
                                                                     +10.0 ps
setup after the hold repair                      -150.3 ps (TNS      -150.4 ps (TNS
                                                 -6,745.4)           -11,676.0)
hold cells in the database (2,093 BUFx2 before)  5,663 BUFx2         1,395 HB4xp67 and
                                                                     2,602 BUFx2
legalization                                     60.8 um, HPWL +5%   60.2 um, HPWL +4%
global route, 60 rounds                          4,191 (M6 3,263),   4,357 (M6 3,526),
                                                 974,836 um          970,225 um
===============================================  ==================  ==================

The first repair stops where a path's setup slack is smaller than a delay cell's SS delay, such
as u_carrier3/grad_data[20], and it resized 343 cells besides. The resizer's count of hold
buffers is not the number of cells that it adds (it reported 1,417 where the database shows
3,570 new cells, and 90 and 167 here); how it counts was not read. The new hold cells halved,
and setup TNS went from -5,764.5 ps after the setup repair to -11,676.0 ps, where the BUFx2
repair had taken it to -6,745.4 ps; which paths lost it was not read.

The global route did not change: 4,357 overflow after 60 rounds, against 4,191. Its report of the
two-dimensional route lists 313 gcells with 397 overflow, between x = 110 and 210 um and y = 95
and 125 um, 154 of them inside the keep-out at capacity 0; the rest is in the assignment to
layers. The earlier ECO's database before its route with all 5,663 hold cells taken out (trial
no_hold) ended at 8,355. So the hold cells are not what overloads the ECO's route round the
keep-out. The stage kept its database (7_eco_groute_failed.odb, ed2ec88).

Of the scan flops' shift inputs on the routing stage's database, followed back through buffers
to the flop that drives them (scratch), 1,777 of the earlier ECO's new cells stand on hops
between flops, most of them (1,505) where the capture flop's clock comes within 20 ps of the
launch flop's at SS: a hop needs about one BUFx2 of hold at FF even with no skew, and a
delay cell mends it alone.

The clock net across the keep-out
---------------------------------

The tree stage with the delay cells alone (build folder of its own, placement of 9c8a456)
repaired hold with 926 cells against 2,093 and ended at -141.9 ps and -9.9 ps (was -142.0 ps and
-8.5 ps), 43,846 cells. Its routing stage's global route ended without overflow after 30 rounds
in 23 minutes (881,937 um), but read -292.1 ps setup and -220.9 ps hold before repair. The worst
hold path, into ``u_adder_tree.pair_sum[0][134]_reg/SI``, is clocked through wire21276 and
clkbal_24, 253.9 ps at FF on that one stage: wire21276 (BUFx16f, east of the keep-out) drove
81.9 fF round the keep-out to its nine leaf buffers west of it. Its detailed route's first pass
left 1,247 violations (43 minutes).

So the tree hook now gives the far loads of such a net a buffer of their own (flow/iora_pue/hooks/
cts_after_tree.tcl, CLOCK NETS ACROSS THE KEEP-OUT): where a clock net's driver, not one of the
hook's trunk or pad buffers, stands on one side of the keep-out's x span, at least two of its
loads on the other, no partition or memory clock pin among them, and the driver or one of those
loads in the keep-out's rows, a buffer of the driver's cell at those loads' centre drives them,
and the crossing wire drives its one input. On this placement one net qualifies: wire21276's
nine loads hang from wire21276_across at (140.4, 98.3) um.

==================================  ===================  ===================  ===================
Figure                              flow of 9c8a456      delay cells          delay cells and
                                    (route-fourteenth)                        the crossing buffer
                                                                              (62fdfef)
==================================  ===================  ===================  ===================
tree stage                          -142.0 ps, -8.5 ps,  -141.9 ps, -9.9 ps,  -144.9 ps, -9.9 ps,
                                    45,013 cells         43,846 cells         43,845 cells
hold cells after the tree           2,093                926                  928
global route                        0 after 45 rounds,   0 after 30 rounds,   0 after 15 rounds,
                                    67 min, 886,933 um   23 min, 881,937 um   7 min, 877,142 um
setup at global route               -276.3 ps            -292.1 ps            -184.2 ps
hold at global route                -97.3 ps             -220.9 ps            -25.3 ps
detailed route, first pass          1,414                1,247                1,125
==================================  ===================  ===================  ===================

The worst setup path at global route is now the model update's last sums (``sum[74]_reg``,
-184.2 ps), ahead of the column-pair 0 sums (-137.8 ps); the worst hold path is a shift input
(``sum[75]_reg/SI``, -25.3 ps). The tree stage's estimate goes straight through the keep-out, so
its figures hardly move; the change shows at global route. The tree and routing stages of the
last column were copied into the main build folder: their inputs are the files of 62fdfef, byte
for byte, so the stage stamps hold.

On the routing stage's extracted wires (scratch, SS) the registers' clock pins come at 531.2 to
627.9 ps, mean 578.8 ps, standard deviation 11.5 ps, one register over 620 ps; on the tree of
9c8a456 they came at 531.3 to 661.6 ps (17.1 ps), 52 over 620 ps. The leaves behind wire21276
come at 584 to 616 ps (were 622 to 662 ps).

The ECO on the new tree
-----------------------

``make eco LEVEL=iora_pue VARIANT=base THREADS=12`` at 62fdfef on that routing stage (its
extraction first):

==============================================  ==============================================
Step                                            figure
==============================================  ==============================================
clock balance on the routed wires (SS)          clk leaves 539.1 to 627.9 ps, 40 pads out, 0
                                                in; axi_clk 2 pads in
edits ahead of the repair                       554 partition outputs buffered beside their
                                                pins, 254 repeaters on 133 port-chain nets,
                                                124 ports buffered, 2 memory clock buffers
before repair_design                            setup -267.7 ps (TNS -12,705.7), hold -78.8 ps
before the setup repair                         setup -221.9 ps (TNS -9,829.8), hold -102.0 ps
after the setup repair                          -200.0 ps, 24 endpoints, TNS -772.2
                                                (u_carrier7/scan_in[3])
hold repair                                     905 endpoints; delay cells to +0.1 ps (219
                                                cells resized), then 53 endpoints with BUFx2
                                                to +10.0 ps; setup -200.0 ps (TNS -7,559.1)
legalization                                    largest move 57.3 um, HPWL +2%
reroute                                         10,139 nets touched; the wires of 30,191
                                                signal nets taken out, 240 clock nets keep
                                                theirs
global route, 60 rounds, 12 threads             5,304 overflow (M6 4,253, M5 903, M7 120, M2
                                                19, M4 6, M3 3), 943,046 um, about 1 h 32 min
==============================================  ==============================================

The stage stopped (GRT-0116) and kept its database before the route (7_eco_groute_failed.odb).
Its report of the two-dimensional route lists 165 gcells with 236 overflow, most of them in the
spine's rows at the keep-out's east edge (x = 190 to 210 um, 183 of the 236), and 8 inside the
keep-out at capacity 0; the rest of the 5,304 comes from the assignment to layers, which put up
to 18 routes too many on M6 in one gcell. The routing stage's own global route of nearly the
same cells ends without overflow after 15 rounds. What in the ECO's reroute overloads M6 there
(the clock nets' kept wires, which the routing stage's route lays out with the rest; the ECO's
edits; or the assignment to layers) was not found.

The narrow top
--------------

``make cts LEVEL=iora_pue VARIANT=narrow THREADS=4`` at 7b17a47 placed the new netlist on the
narrow partition's views of run route-fifteenth at 54.97% (band 54% to 56%), -157.6 ps setup
(TNS -1,236.9), and its estimate's global route at 0 overflow (-241.8 ps). Its tree stage
stopped with the partition clock pins 14.6 ps apart after three trim passes, as at cda98ec: the
changes that meet the match stand on the branch narrow-tree (runs/route-tenth.rst).

Crossings
---------

The crossings check of sign-off 1.6d (``--only crossings``, the tree database of 9c8a456 in place
of the final database) passed 4 of 4 items, as before. It still does not follow the output of an
asynchronously cleared synchronizer flop, so the pending row reset_crossings keeps 'tool:'.

Not run
-------

The ECO's route again, its fix and final stages, the top's sign-off, flat timing, scan shift
simulation and the SLVT share of its final netlist; the narrow top's tree on main. Which paths
lost setup TNS in the hold repairs with the delay cells (on merged parasitics from -5,764.5 to
-11,676.0 ps and from -772.2 to -7,559.1 ps, where BUFx2 alone went from -5,764.5 to -6,745.4 ps) and how the resizer counts its hold buffers were not read. The header of
flow/iora_pue/hooks/shared_hold_cells.tcl names the ECO and fix hooks only, though the tree hook
sources it too; it was left, since the tree stage counts the file among its inputs.
