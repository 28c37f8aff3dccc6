Eleventh routing: the ECO at the memories' edge, the top's timing on routed wires
===================================================================================

Runs, each from the build folder of the ones before unless a line says otherwise:

- ``make eco LEVEL=iora_pue VARIANT=base THREADS=8`` at 1fee30c (M4 blocked beside the model
  memories' pin edge on the free tracks only);
- a rehearsal of the top's fix stage: flow/lib/extract.tcl and flow/lib/fix.tcl of 1fee30c at 4
  threads, run by hand in a build folder of its own on a copy of the ECO database that the run
  at 36954e2 kept when its route stopped at one violation (7_eco_failed.odb, which feeds no
  stage); it was stopped by hand in its incremental global route;
- reads by hand of that database's timing on its extracted wires (its 7_eco.spef), in a session
  of its own;
- global routes by hand of the base top's tree stage database (45915d7, the database that the
  routing stage of the ECO above read), at 4 threads, with the routing stage's settings and
  with some of them changed, each in a session of its own;
- ``make eco LEVEL=iora_pue VARIANT=base THREADS=8`` at 4073ac4 (the clock nets keep their
  wires through the ECO's reroute), and its kept database extracted and read by hand in the
  build folder of the rehearsal;
- a detailed route by hand of the kept database of 1fee30c with net14977's wire taken out (3
  threads): its first iteration ended at 33 violations, and it was stopped by hand in its second,
  after 2 hours;
- the tree stage of 7669653 (main with the branch narrow-tree merged) on the base top's
  placement, by hand at 4 threads in a build folder of its own, and a global route by hand of
  its database; ``make cts LEVEL=iora_pue VARIANT=base THREADS=8`` on the same commit in the
  main build folder, stopped by hand when the first had given its figures.

The ECO at the memories' edge
-----------------------------

The memories' obstruction is wider than 24 nm, so M4's spacing table asks 72 nm of any M4 shape
beside it. At 36954e2 the one violation left was the M4 pad of a via 45 nm from
u_model_update.u_model_even.u_macro's east edge, on a free track between two pins, where
net14977 stepped between two M3 tracks along the edge. At c6c4bee M4 was blocked over the whole
halo between the pins' corridors by pieces 72 nm wide, which ask 72 nm of the wires in the
corridors, and the route converged worse (618 spacings to them).

At 1fee30c every free M4 track beside the pin edge is blocked over those 72 nm by a piece one
track (24 nm) wide, 630 pieces on the two memories; a piece of that width asks only M4's
minimum spacing of the wires on the pins' tracks. The stage ran as before up to its detailed
route (the same clock balance, setup repair to -15.3 ps, hold repair to +10.0 ps with 1,573
buffers, 9,695 nets touched, full reroute at 0 overflow). Violations after each iteration of
the pass, at 8 threads::

    14,936  4,961  4,220  1,317  743  600  330  214  163  107  42  35  35  9  8  8  8  8  8  5  5

The stage took 2 h 2 min and ended dirty, with its database kept (7_eco_failed.odb). No wire
ran against the pieces except one: the five markers left are one step of net14977 again, now
at y = 94.812 um: an M4 shape from a via on the M3 track at x = 17.901 um, 71 nm from the
memory's edge and 1 nm into a piece. The net runs from hold14984 (19.3, 89.1 um) on M4 and M3
to the M3 track at 17.901 um, north on it to the pin wd_in[20] at 100.716 um, and from there
over the memory on M5 to M7 to the other memory's wd_in[20]; the step onto the track at
17.901 um is the one that breaks the rule. The router's V3 pads reach 20 to 30 nm to each side
of their track, so a step from either of the two M3 tracks nearest the edge cannot keep 72 nm
from it, and a pad on the third (17.937 um) ends 35 nm from a piece, inside M4's end-of-line
spacing of 40 nm. With the pieces, a wire on the first tracks along the edge has no legal step
within three tracks, and the router, boxed in at that spot, still chose the step. The cause is
the number of wires that run north and south along the edge to the pins of the shared write
data, which both memories take: their drivers stand away from the pins' height. This was read
on the kept database. Open: keep wires off the first M3 tracks along the pin edge except into
a pin, or give each memory's pins their own drivers at their height.

The top's timing on the ECO's wires
-----------------------------------

The ECO's figures (-15.3 ps, +10.0 ps) are the resizer's on the routing stage's extracted wires
with estimates for the nets it changes, before its full reroute. The rehearsal of the fix stage
extracted the ECO database of 36954e2 (the same repair and reroute, stopped at one violation)
and read it:

=====================================  ==========================  ========================
ECO database of 36954e2, extracted     setup at SS                 hold at FF
=====================================  ==========================  ========================
before the fix stage's repair          -259.4 ps (TNS -8,070.8)    -60.6 ps, 543 endpoints
after its setup and hold repair        -74.9 ps, 23 endpoints      +10.0 ps, 1,335 buffers
=====================================  ==========================  ========================

The worst path, u_adder_tree.column_sum[1][34]_reg to u_adder_tree.pair_sum[0][49]_reg, read in
full: the launch clock comes at 538.8 ps and the capture clock at 489.3 ps (49.5 ps against
setup), and the data path carries seven of the ECO's hold buffers in series (hold18477,
hold18162, hold18478, hold18163, hold18164, hold18159, hold18146, about 250 ps), put there for
short paths into registers whose clock comes later. The ECO's clock balance read the register
leaves at 472.5 to 634.2 ps at SS on the routing stage's wires and planned 472.5 to 607.2 ps;
its full reroute then routes every clock net again, so the balance and the hold repair were made
on wires that the stage replaces. The second worst class is the scan outputs (scan_out[13] at
-170.1 ps, u_carrier3's chain across the die).

The fix stage's repair moved enough cells that 7,754 nets lost their wires; its incremental
global route among the other nets' detailed wires had not ended after 30 minutes and was
stopped (the ECO's had run 45 minutes without ending on 5,924 nets at 45915d7, which is why the
top's ECO routes every net again). As the flow stands, the top's fix stage would need the same
full reroute, and would again repair on wires that it then replaces.

The clock tree on global routes
-------------------------------

Global routes of the base top's tree stage database (45915d7) with the routing stage's
settings, flow estimates at SS and FF:

====================================  ===========  ===========  =======================
Global route, tree of 45915d7         setup        hold         clk registers at SS
====================================  ===========  ===========  =======================
critical nets 10% (the flow)          -128.1 ps    -56.0 ps     499.8 to 639.4 ps
critical nets 0%                      -138.5 ps    -72.6 ps     505.9 to 651.8 ps
====================================  ===========  ===========  =======================

At the tree stage the registers had come within about 40 ps (505 to 547 ps); on the global
routes they spread over 140 ps either way. The worst setup path at global route has its launch
clock at 604.1 ps and its capture clock at 497.7 ps: the launch branch runs through two
repeaters of a long clock net and a balance pad at its end (62.8 and 83.7 ps), the capture
branch through the six balance pads that the tree stage put at its root.

Each clock net's wire delay at SS, driver to its latest load, placement estimate (clock wires as
M5, as the tree stage reads them) against the global route: 321 nets, 428.8 ps more in all. The
largest rises are on the long nets of the tree's upper levels, which the global route lays out
longer than their box: clktrunk_c2_out +30.8 ps, net14788 +25.9 ps, net14785 +25.7 ps (121 um
box), net14787 +19.8 ps, clknet_3_3_0_clk_regs +18.2 ps, clktrunk_c0_out +14.3 ps.

Two of them break the clock's layer range (set_routing_layers -clock M4-M7):

- clktrunk_c2_out, the trunk to column 2's partitions, runs on 94 um of M2 (46 ohm/um, against
  19 on M5) when critical nets are given the first claim (-critical_nets_percentage 10, the
  top's setting since the model update's nets detoured), and on M6 and M7 without it. The
  router's handling of critical nets does not keep a clock net in its layer range.
- clknet_3_4_0_clk_regs drives ten buffers and one register
  (u_adder_tree.column_sum[2][57]_reg), and the global router treats a clock net with a
  register pin as a leaf, which gets the signal layers: 49 to 65 um of M2 and 22 to 34 um of
  M3 in every route. It is the only upper-level net of the tree with a register on it.

Neither explains the whole spread: the other rises are on nets that stay on M4 to M7 and are
laid out longer than the tree stage assumed.

The register on clknet_3_4_0_clk_regs is also the earliest register of clk on the routing
stage's extracted wires: 472.5 ps, against 521.9 to 634.8 ps for all the others. The
ECO's clock balance pads a leaf only ahead of a buffer with no other leaf below it, so this
register, on a net that drives ten buffers, keeps its 472.5 ps, which is the low end of the
balance's plan (472.5 to 607.2 ps).

The tree hook of the branch narrow-tree on the base top
-------------------------------------------------------

The branch narrow-tree (72bdbc9) changed the top's tree stage so that the narrow top's register
tree is shorter and balanced on a legal placement (runs/route-tenth.rst). It was merged into
main (7669653), since the base top's tree stage was to be built again for the reasons above,
and run on the base top's placement: the partition pins came within 1.7 ps after the trim, 31
dummy loads were removed, 123 leaf buffers stood at their sinks' centre and the inner buffers
moved 128 times, but the balance left the registers of clk at 377.4 to 479.9 ps (44 pads), and
after the chain 451.7 to 519.5 ps against a target of 523.5 ps. A global route of that
database with the routing stage's settings:

====================================  ===========  ===========  =======================
Global route                          setup        hold         clk registers at SS
====================================  ===========  ===========  =======================
tree of 45915d7 (main's hook)         -128.1 ps    -56.0 ps     499.8 to 639.4 ps
tree of 7669653 (narrow-tree's hook)  -142.0 ps    -115.3 ps    517.6 to 699.8 ps
====================================  ===========  ===========  =======================

The hook of the branch is worse on the base top, so the merge was taken back (9278732): the
base top's tree stage and the stages after it stand as they were, and the branch stays for the
narrow top, whose register tree it shortened by 210 ps. Why its balance leaves 100 ps on the
base top's placement was not read.

The ECO with the clock wires kept
---------------------------------

At 4073ac4 the ECO's reroute takes out the signal nets' wires only (28,085 nets); 280 clock nets
keep the routing stage's wires and the 42 that the ECO touched are routed again. The stage ran
as before up to its reroute (the same balance, repair to -15.3 ps and +10.0 ps), and its
detailed route went::

    15,486  2,798  1,709  811  509  448  363  296  282  236  66  60  39  30  22  9  9  11  3  3  3

It took 2 h 13 min and ended dirty at 3 markers, all one M4 shape of net14977 at y = 93.612 um:
the pad of a via on the M3 track at 17.937 um, whose west end stands 45 nm from a piece's end,
inside M4's end-of-line keep-out (48 nm). Read on the kept database at 4 threads:

========================================  ==========================  ========================
ECO database, extracted                   setup at SS                 hold at FF
========================================  ==========================  ========================
36954e2 (every clock net routed again)    -259.4 ps (TNS -8,070.8)    -60.6 ps
4073ac4 (clock wires kept)                -216.9 ps (TNS -7,657.7)    -52.9 ps
========================================  ==========================  ========================

With the clock wires kept the registers of clk come at 461.4 to 609.5 ps at SS, about the
balance's plan (472.5 to 607.2 ps). The worst path, u_adder_tree.column_sum[0][68]_reg to
u_adder_tree.pair_sum[0][85]_reg, has its launch clock at 591.1 ps and its capture clock at
491.6 ps (99.5 ps against setup), and two long data wires: place13588 drives 51.0 fF (135.7 ps
to the next buffer) and wire17957, a BUFx2, drives 34.6 fF at 171 ps of slew (86.3 ps, then
94.0 ps). The next are the scan outputs of u_carrier7 and u_carrier3 (-216.4 ps). Keeping the
clock wires took 42.5 ps off the worst setup slack and 7.7 ps off the worst hold slack (115
setup and 276 hold endpoints below 0 at 4073ac4); the spread
that the balance leaves (the late leaves cannot be made earlier) and the repair's estimates of
the changed data nets remain.

The partition clock pins, read on the same extracted wires at SS: u_carrier0 and u_carrier4
(column 0) at 306.7 ps, column 1 at 342.9 ps, column 2 at 344.4 and 344.6 ps, column 3 at
394.5 ps, 87.8 ps apart. The tree stage had trimmed them to within 2.5 ps on its estimates.
The trunk runs east through the columns (clktrunk_c0_out to clktrunk_c3), and its nets are
among those that the global route lays out longer (clktrunk_c0_out +14.3 ps, clktrunk_c2_out
+30.8 ps on M2); the ECO's clock balance does not touch the partition pins. The match of the
partition pins (8 ps) is thus lost on the routed wires, and the registers' target, which the
balance takes from the pins' mean, moves with it.

The pieces beside the memories' pins
------------------------------------

The M3 tracks next to the pin edge stand 65, 101 and 137 nm from it, and the router's V3 pads
reach 20 to 30 nm west of their track. A pad on the first two tracks can come within the 72 nm
that M4's spacing table asks of the memory's wide obstruction; one on the third cannot. Pieces
72 nm long block the first two tracks' pads but put their corner inside the end-of-line
keep-out (48 nm) of the third track's pads, which the runs at 1fee30c and 4073ac4 ended on.
Pieces that end 59 nm or less from the edge would still block the first two tracks' pads (a
pad on the second would stand 12 to 22 nm from a piece's end, inside M4's end-of-line spacing
of 40 nm) and leave the third track's pads outside the keep-out. The ECO's hook now ends them
56 nm from the edge (51 nm or more from the third track's pads); not yet run.

What is open
------------

- The ECO's route at the memories' edge (one shape of net14977, against the pieces' ends).
- The top's timing on its own routed wires: -216.9 ps and -52.9 ps on the ECO's extracted
  wires with the clock wires kept. The register clock spreads over about 140 ps on global and
  on routed wires; the balance on routed wires can only pad early leaves, and leaves the
  late ones; one register on an upper-level clock net cannot be padded. The repair's setup
  figure is made with estimates for the nets it changes.
- The partition clock pins are 87.8 ps apart at SS on the ECO's extracted wires (within 2.5 ps
  at the tree stage): the trunk through the columns is laid out longer than estimated, and
  nothing trims the pins on routed wires.
- The fix stage's full reroute with the clock wires kept (180f69c) is not run.
