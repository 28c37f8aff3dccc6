Twelfth routing: the top's first clean ECO, its timing by class, and the parasitics of edited nets
====================================================================================================

Runs, each from the build folder of the ones before unless a line says otherwise:

- ``make eco LEVEL=iora_pue VARIANT=base THREADS=8`` at 96628b7 (the M4 pieces beside the
  memories' pins end 56 nm from the edge, 5f7a4b4), and its extraction;
- reads by hand of the ECO database that the run at 4073ac4 kept (runs/route-eleventh.rst) and
  of the database of 96628b7, on their extracted wires, in build folders of their own, at 3 to 4
  threads: wire length per net against its box, the failing endpoints by class, the clock
  arrivals at both ends of each failing path, and the same database on global-route parasitics;
- a clock balance aimed at the latest leaf, tried by hand on the database of 4073ac4;
- the ECO's stage script of 96628b7 with its repairs on merged parasitics (the change that
  became 2c13f3f and 565d33f), at 4 threads in a build folder of its own on a copy of the
  routing stage's database and its extracted wires, run on into its detailed route (trial A);
- the same with its clock balance aimed at the latest leaf, at 3 threads in another build
  folder, stopped by hand at its reroute (trial B);
- the fix stage's script of 2c13f3f on the ECO database of 4073ac4, at 3 threads, stopped by
  hand at its reroute (trial C);
- ``make fix LEVEL=iora_pue VARIANT=base THREADS=8`` at 2c13f3f, stopped by hand after its
  hold repair when an open on three clock nets was found, and at 5646bd8, whose route stayed
  dirty; the databases that trial A and the fix stage kept were extracted and read by hand in a
  build folder of their own (6 threads).

The ECO's route at the memories' edge
-------------------------------------

With the M4 pieces beside the model memories' pins ending 56 nm from the edge, the ECO's
detailed route ended clean, the first top ECO to do so. Violations after each iteration, at 8
threads::

    15,578  2,844  1,642  775  501  472  379  331  306  226  74  29  26  26  5  0

The router stopped at the sixteenth iteration, when none was left; the detailed route took
1 h 49 min and the stage about 2 h. The stage ran as before up to its route (the same clock
balance, setup repair to -15.3 ps, hold repair to +10.0 ps with 1,573 buffers, 9,695 nets
touched, 280 clock nets keeping their wires, global route in 2 min 56 s at 0 overflow).
Utilization 50.55%.

Read on its own extracted wires (a session of its own, 4 threads):

=====================================  ==========================  ========================
ECO database, extracted                setup at SS                 hold at FF
=====================================  ==========================  ========================
96628b7 (this run)                     -215.6 ps (TNS -7,572.3)    -52.3 ps
4073ac4 (runs/route-eleventh.rst)      -216.9 ps (TNS -7,657.7)    -52.9 ps
=====================================  ==========================  ========================

117 setup and 276 hold endpoints are below 0, and the registers of clk come at 462.2 to
609.9 ps at SS.

Where the 115 failing endpoints of 4073ac4 stand
------------------------------------------------

Grouped by start and end (the database of 96628b7 has the same classes):

==========================================  ======================  ===========  ============
From                                        To                      endpoints    worst (ps)
==========================================  ======================  ===========  ============
u_adder_tree.column_sum                     u_adder_tree.pair_sum   28           -216.9
u_carrier7 and u_carrier3 (column 3)        scan_out                8            -216.4
u_adder_tree.pair_sum                       sum                     11           -162.4
u_carrier2 and u_carrier6 (column 2)        scan_out                8            -144.5
scan_in                                     partitions              9            -91.9
u_monitor.data                              scan_out                1            -90.9
partitions                                  u_adder_tree.column_sum 41           -74.2
u_carrier1 and u_carrier5 (column 1)        scan_out                5            -52.9
grad_c3_data, grad_c7_data                  u_carrier3, u_carrier7  3            -42.3
request_address                             cfg_model_shift         1            -6.7
==========================================  ======================  ===========  ============

Read in full, the worst path (column_sum[0][68] to pair_sum[0][85]) has its launch clock 99.5 ps
after its capture clock, and its data path runs from x = 56 um to 245 um, back to 120 um and on
to 209 um along the spine: a carry chain of MAJx2 cells spread over the spine's length. Two of
its nets are long: place13588 drives 263.5 um (192.0 um box: 189.2 um on M6 and 73.7 um of
M7 jogs) at 48.7 fF and 3.5 kohm, 135.7 ps; and wire17957, a BUFx2 that the ECO's repair put on
the MAJx3's 226.6 um net, drives 169.5 um at 33.4 fF and 171 ps of slew. With the launch and
capture clocks of every failing path made equal, 32 of the 115 would pass and the worst would
stand at about -117 ps; the scan outputs of column 3 gain nothing from it, since their launch
is the partition's clock pin (394.5 ps at SS, 87.8 ps after column 0's).

Over the whole die the signal nets are routed 15.5% longer than their boxes (744,421 um against
644,430 um), and the long nets of the spine run on M6 with M7 jogs over the partitions.

Global-route parasitics against extraction
------------------------------------------

The same database, its signal nets routed globally again as the ECO does (the clock nets'
extracted networks kept, merged into one SPEF), read -185.7 ps against -216.9 ps extracted.
Over the 3,069 endpoints read both ways the global route is 11.4 ps kinder on average (median
6.1 ps), and 43.2 ps kinder on the 115 failing ones: a repair on global-route parasitics would
need about 45 ps of margin on the spine's long paths.

Edited nets lose their wires in the timer
-----------------------------------------

A clock balance aimed at the latest leaf was tried on the database of 4073ac4: after its edits
the registers of clk read 526.1 to 616.5 ps, where the plan said 587.1 to 621.3 ps, and the
capture clock of pair_sum[0][52] came 70 ps early. The leaf's upper net, net14788, had lost its
extracted network: once a pad's input took the place of a buffer's on it, the net's pins no
longer matched its SPEF entry, and the timer treats such a net as an ideal wire. Reading the
SPEF again did not bring it back.

The ECO works the same way: its balance pads, its buffers beside the partitions' outputs and its
repeaters change long nets after the routing stage's SPEF is read, and the resizer timed every
net it changed by a wire load model with no wire. So its repair saw the edited nets as ideal
wires: it reported -15.3 ps, and the database read -216.9 ps on its own wires.

The stages now merge the parasitics ahead of each repair (flow/iora_pue/hooks/shared_parasitics.tcl
and shared_spef_merge.py). A net whose pins are still the ones its extraction saw keeps the
extracted network, and every other net takes the placement estimate. Estimating first also
leaves the resizer estimating each net it changes.

======================================================  ==============  =============  ============  ==============
Repair                                                  before repair   after setup    hold buffers  setup after hold
======================================================  ==============  =============  ============  ==============
ECO of 96628b7 (as run, changed nets ideal)             -170.5 ps       -15.3 ps       1,573         not reported
trial A: ECO, merged parasitics                         -217.5 ps       -115.9 ps      462           -115.9 ps
trial B: as A, balance aimed at the latest leaf         -214.2 ps       -180.9 ps      1,854         -180.9 ps
trial C: fix stage on 4073ac4, merged parasitics        -274.3 ps       -96.0 ps       614           -96.0 ps
fix stage at 2c13f3f on 96628b7 (stopped)               -276.9 ps       -96.8 ps       --            -96.8 ps
======================================================  ==============  =============  ============  ==============

The ECO's database read -216.9 ps on its own wires after its repair, about where trial A's
merged view stood before any repair (-217.5 ps). Trial B was worse: aiming every leaf at the latest one put 270 pads in, its
hold repair needed 1,854 buffers against 462, and its setup repair ended 65 ps short of trial
A's, with u_carrier3/scan_in[3] worst. Which paths took the hold buffers was not read. It is not
used.

The fix stage reads -276.9 ps on the merged parasitics of the ECO's database, where the plain
extracted read gives -215.6 ps. The difference is three clock nets whose pins do not match their
extraction: net14785, clknet_3_2_0_clk_regs and clknet_2_3__leaf_pipeline_clk. The ECO's balance
took 17 pads out and put their loads on the pads' feed nets; no cell moved, so these nets kept
the routing stage's wires, which do not reach the new loads (clkbuf_3_3_0_clk_regs/A,
clkbal_20/A, clkbal_23/A, clkbuf_leaf_28_pipeline_clk/A). The ECO database has an open on each,
the detailed router reported no violation there, and the extraction leaves those loads out, so
the plain read times them as if at the driver. In the merged read they take the estimate.
The merge now lists every net that did not keep its extracted network, and the reroute takes
their wires out (5646bd8 for the fix stage, 565d33f for the ECO).

Trial A and the fix stage on their own wires
---------------------------------------------

Trial A's detailed route went, at 4 threads::

    16,373  3,034  1,911  849  603  509  437  393  364  322  173  88  56  53  47  41  41  120  30  13

and it stopped at 13 violations after 20 iterations (3 h 23 min), keeping its database. The fix
stage at 5646bd8 repaired on the merged parasitics of the ECO database of 96628b7 (setup
-276.9 ps before, -96.8 ps after its setup repair with 15 endpoints left, 632 hold buffers, hold
+10.0 ps), took the wires of 3 edited nets and of 30,978 other signal nets out, kept 294 clock
nets' wires, and its detailed route went, at 8 threads::

    16,440  3,689  2,239  1,209  955  862  743  694  651  585  384  299  107  107  68  58  58  58  14  9  9

It stopped at 9 violations after 20 iterations (2 h 26 min), keeping its database
(7_fix_failed.odb): five M2 and M4 shorts and three end-of-line keep-outs on M4 within 3 um of
(114, 113) um in the spine, where the fix stage's buffers crowd in, and one M7 spacing to an
obstruction at (166.5, 98.6) um, at the edge of the keep-out. After its twelfth iteration 79 of
its 107 violations lay in one 5 um box there. Read on the kept database, the cells that touch
the 8 x 6 um box at x = 110 to 118 um, y = 110 to 116 um of the spine are 342 (fill left out),
44.2 um2 of cell area on 48 um2: 117 logic cells, 101 buffers of the placement's repair, 38 of
repair_design's, 37 hold buffers, 23 buffers beside partition outputs and 13 repeaters.

Both kept databases, extracted and read in sessions of their own:

=======================================  ==========================  ======================  ======  ======
Database, extracted                      setup at SS                 hold at FF              setup   hold
                                                                                             endpts  endpts
=======================================  ==========================  ======================  ======  ======
ECO of 96628b7 (clean)                   -215.6 ps (TNS -7,572.3)    -52.3 ps                117     276
trial A, ECO on merged parasitics        -153.8 ps (TNS -6,144.6)    -68.0 ps                174     73
fix stage of 5646bd8 on the ECO of       -237.1 ps (TNS -3,649.7)    -48.3 ps                95      60
96628b7
=======================================  ==========================  ======================  ======  ======

Trial A's repair read -115.9 ps and its database reads -153.8 ps: 38 ps apart, against 200 ps for
the ECO as run, and within the 43 ps by which global-route parasitics were found kinder than
extraction on the failing endpoints. The fix stage halved the total negative slack, but its
worst path is the same adder path as before (column_sum[0][68] to pair_sum[0][88]), now with
132.5 ps of clock skew against it: the registers of clk came at 475.5 to 628.3 ps after the
fix stage routed the three clock nets with opens again; and _24788_ (MAJx3) drives 48.0 fF
itself at 142.8 ps of slew, its buffer gone (the repair took 73 buffers out, on placement
estimates for the nets it joined).
Its repair read -96.8 ps; the full reroute of the signal nets after it gives every long net a
new wire, so its merged view held only for the nets it kept.

The ECO at 565d33f
------------------

``make eco LEVEL=iora_pue VARIANT=base THREADS=8`` at 565d33f (merged parasitics, edited nets
routed again), started after the records above had landed: its repair matched trial A (-217.5 ps
before the setup repair, -115.9 ps after it, 462 hold buffers), and its reroute took the wires
of 32 edited nets and of 26,647 other signal nets out, with 273 clock nets keeping theirs. Its
detailed route went, at 8 threads::

    16,362  2,986  1,702  645  428  346  324  255  245  226  154  34  25  25  11  11  11  98  1  1  1

and stopped at one violation after 20 iterations (2 h 0 min), keeping its database: an M4 short
of net10036 to VSS at (114.7, 114.0) um, in the same crowded spot of the spine as the fix
stage's. Extracted and read in a session of its own: -160.0 ps setup (TNS -6,929.2 ps), -48.6 ps
hold, 190 setup and 72 hold endpoints below 0, registers of clk at 473.2 to 616.2 ps at SS.

What is open
------------

- The base top has no clean fix stage, final database or sign-off. The fix stage's route ends at
  9 violations in a crowd of its buffers in the spine at (114, 113) um and one beside the
  keep-out.
- The top's timing on its own routed wires: -153.8 ps at best (trial A), with the adder tree's
  carry chains along the spine, the scan chains of columns 2 and 3 across the die and the
  clock skew between the adder's registers (up to 132.5 ps) as the classes that remain. The
  clock trunk through the columns is about 100 ps a segment on the routed wires; repeaters
  in its segments, or an adder tree whose operands do not cross 190 um in the cycle of the
  carry chain, are the next candidates, each to be judged at global route.
- The ECO on merged parasitics and with its edited nets routed again (565d33f) ends at one
  short in the crowded spot of the spine at (114.7, 114.0) um; its database reads -160.0 ps and
  -48.6 ps on its own wires.
