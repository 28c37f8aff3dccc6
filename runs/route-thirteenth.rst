Top global route of the netlist of ccc42d0: where the overflow stands
======================================================================

Runs: the base partition and the base top built again from an empty build folder (flow of
cee3fca; the stage scripts are those of 4685f07, and cee3fca adds the top's global-route
settings to the place stage's inputs), the top's netlist of the RTL before the change of
6728790 laid out with the same flow in a build folder of its own, global-route trials of both
tree databases (``make route-trial``, scripts/route_trial.tcl of 6d45df3, and its snapped
trials of the commit that records them), congestion maps
layer by layer (``make congestion-picture``, 6d45df3), and the crossings check of sign-off
1.6d on both netlists. Every route here has 20 congestion iterations at 4 threads, and no
routing stage was run.

Builds
------

The build folder was empty at the start of this pass. The base partition, built again through
its final stage and timing views at 8 threads, gives the figures of the build of 5505024:
+16.6 ps setup at SS, +8.9 ps hold at FF, 57.31%, 0 router violations. Its hand-off and whole
sign-off run on this build (``signoff run signoff/pue_carrier.toml -j 8``, not recorded)::

    SIGNOFF PASS pue_carrier-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.016595 hold_slack_ns=0.008879 ...

The top was laid out twice on those views with the same flow, at the stages that the README's
table names: once from the netlist of ccc42d0 (the RTL of this commit) and once, in a worktree
of its own, from the netlist of the RTL of a52625e, the last before the projection and reset
change (``git checkout a52625e -- rtl/``, build folder outside the repository). Both repeat
their earlier figures:

=========================  =====================  ======================
Stage                      netlist of ccc42d0     RTL of a52625e
=========================  =====================  ======================
placement                  50.54%, -45.6 ps,      50.10%, -49.3 ps,
                           estimate 0 overflow    as at 45915d7
tree                       50.74%, -142.0 ps,     50.31%, -77.8 ps,
                           hold -8.5 ps           hold -1.9 ps
global route, stage trial  10,467 overflow        0 overflow
global route wire length   882,084 um             777,924 um
=========================  =====================  ======================

So the flow and the tools of this machine route the older netlist clean, and the overflow
comes with the netlist of ccc42d0.

Trials at global route
----------------------

``make route-trial LEVEL=iora_pue VARIANT=base TRIAL=...`` on the tree database of ccc42d0,
with the routing stage's settings and one change each:

==============  =======================================================  ===========
Trial           Change                                                   Overflow
==============  =======================================================  ===========
stage           none                                                     10,467 (M5 2,341,
                                                                         M6 7,953, M7 172)
no_hold         the tree stage's 2,093 hold buffers taken out            9,973 (M5 1,935,
                                                                         M6 7,822, M7 214)
no_critical     no nets with the first claim on tracks (10% in the       9,427 (M5 1,588,
                level's settings)                                        M6 7,349, M7 490)
layers          M2 and M4 derated by 0.5 and 0.3 in place of 0.1         6,823 (M5 1,795,
                                                                         M6 4,033, M7 971)
snapped         the channels' region adjustments shrunk to whole gcells  13,164 (M5 3,484,
                                                                         M6 8,258, M7 1,418)
snapped_layers  snapped and layers together                              9,972 (M5 4,256,
                                                                         M6 3,887, M7 1,806)
==============  =======================================================  ===========

The snapped trials test whether the router's wrapped capacities (section Trials of the build
of 5505024, below) cause the M5 overflow at the channels' edges. With the regions shrunk to
whole gcells, 30 of the 65 GRT-0114 warnings remain, and the overflow grows, most on M5 and M7,
so the wrap is not what overloads the channels' edges.

The hold buffers are not the cause: the older netlist's tree stage added more of them (2,343,
2,111 of them west of x = 40 um) and routes clean. The first four trials ran before the census
below was added to the script; their routes and changes are those of the committed script.

Census
------

``make route-trial TRIAL=census`` on both tree databases (the same script run by hand in the
older netlist's worktree). Pins count at their centres; the keep-out spans x = 164.3 to
194.3 um.

=================================================  ================  ================
Figure                                             RTL of a52625e    ccc42d0
=================================================  ================  ================
signal and clock nets                              35,410            39,837
half-perimeter length                              623,815 um        682,231 um
nets with pins on both sides of the keep-out       584               747
cells in the west strip (x below 24.6 um):
  from synthesis                                   15,444            16,615
  placement repair buffers (place*)                2,585             4,940
  rebuffers of the tree stage's repair             25                192
  hold buffers                                     2,035             1,854
=================================================  ================  ================

The place stage's last repair_design found 452 slew violations and inserted 1,281 buffers in
451 nets on the new netlist, against 272 and 740 in 272 on the older one. Of the nets across the
keep-out's x, traced by hand through their buffers to their drivers and loads (a script that
was not committed), 69 join the adder tree or its sum registers with the model update or the
projection, where the older netlist has 2; and 31 of the model update's 319 registers stand
between x = 40 um and the keep-out, where the older netlist has 3.

Congestion maps
---------------

``make congestion-picture LEVEL=iora_pue VARIANT=base PICTURE_STAGE=6_cts PICTURE_LAYERS="M2 M3
M4 M5 M6 M7"`` (two calls, one for M5 and M6 and one for the rest), read from the tables by row
of gcells (0.57 um). The spine runs from y = 110.16 to 117.18 um.

![M6 usage after the tree stage, netlist of ccc42d0: the spine's rows in orange and red, the detour round the keep-out in light blue](images/iora_pue_base_cts_congestion_M6.png)

![M5 usage: the partitions blocked (orange), overflow in the channels' edge columns and at the strip's east edge](images/iora_pue_base_cts_congestion_M5.png)

=====================================  ===========================================
Layer, rows                            mean usage of the row's gcells
=====================================  ===========================================
M2, spine rows                         74 to 82%
M4, spine rows                         74 to 84%
M6, spine rows                         77 to 106%, 1,254 gcells over capacity
                                       (2,104 on the whole layer)
M6, two rows each side of the spine    52 to 75%
M7, spine rows                         29 to 48%
M6, spine rows, RTL of a52625e         77 to 99%, none over, 887 gcells of the
                                       south edge row at 90% or more
=====================================  ===========================================

The M6 overflow stands along the whole spine, most in its two edge rows (y 110.0 to 110.6 and
116.3 to 116.9 um, half over the partitions, where the top's M6 supply straps of the spine
run), and in the die's south and north edge rows, where the gradient nets jog on M6 to their
pins. The M5 overflow stands in the edge columns of the three channels and at the strip's east
edge.

Reading: the spine is 7.02 um high and carries the adder tree, the broadcast, the model update's
links and the scan chains along the die. Its horizontal layers M2, M4 and M6 are all near full,
and it was so with the older netlist too (M6 at 99% in its south edge row, with no overflow).
M6 over the partitions beside the spine has room, but a spine net reaches it only through an M7
stub, and the assignment to layers leaves the excess on M6 in the spine's own rows; the
two-dimensional route, which counts the spine's M2 and M4 tracks as well, reports two gcells
one track over (its congestion report, x = 203.5 um). The netlist of ccc42d0 adds 9% of wire, most of it in and from the strip, and 163
nets across the keep-out, and that fills the spine's last tracks. Derating M2 and M4 (trial
layers) sends some spine routes over the partitions in the two-dimensional route and removes a
third of the overflow, but not all of it.

Changes that this reading points to, none of them run yet:

- a taller spine. The requirements allow channels of up to 12 um, but the die stands at
  116,490 um2 against the ceiling of 116,500 um2, and its width is tied to the narrow die's by
  the 9% east edge step (the narrow die is its partitions, the strip and the least channels).
  So a taller spine has to come out of the partitions' height (109.08 um): 2.16 um more spine
  takes 1.08 um from each partition, whose utilization then rises from 52.05% to about 52.6%,
  and both partition revisions are laid out again;
- a more compact strip: its placement repair buffers nearly doubled, and the model update's
  registers spread out of it, which lengthens the links to the adder tree across the keep-out;
- guiding the spine's long horizontal nets onto M6 over the partitions beside the spine, with
  M7 stubs at their ends, so that the assignment to layers does not have to find that room.

Trials of the build of 5505024
------------------------------

On the build of 5505024 the routing stage's global route was repeated by hand on copies of the
tree database with the stage's settings changed one at a time, 20 congestion iterations each,
without the SDC (so the clock nets were routed as signals). Those scripts stayed in a scratch
folder of that machine, which was replaced before they were committed, so they can not be run
again from this repository; they are listed as the findings that chose this pass's trials, not
as results.

==============================================================  ===========================
Change to the routing stage's settings                          overflow
==============================================================  ===========================
none                                                            9,885 (M5 2,139, M6 7,442,
                                                                M7 301)
no channel adjustments, no critical nets                        12,589
the same with 10% critical nets                                 12,518
M2 adjustment 0.5                                               7,539
M2 0.5, M4 0.3                                                  6,417 (M5 1,622, M6 3,838,
                                                                M7 939)
M2 0.6, M4 0.4, M6 0.1                                          8,049
M2 0.7, M4 0.5                                                  7,327
M2 0.5, M4 0.3, the spine's M6 straps taken out                 6,234
the keep-out's obstructions on M6 and above taken out           0 (not a legal change; it
                                                                locates the cause)
the router's CUGR mode (global_route -use_cugr)                 40,654 wire overflow
==============================================================  ===========================

Region adjustments of the global router: read from the router's source, a gcell at a region's
edge gets the capacity of that edge less the reduction times (1 - the share of the gcell
inside the region). On a blocked gcell that is negative, and as a 16-bit count it wraps to
about 65,533 tracks (warning GRT-0114: 65 times with the committed channel adjustments; trial
adjustments of the spine's M2 and M4 reported 50 million derated resources). Some blocked
gcells at the channels' edges therefore count as free in the two-dimensional route. The
trials above use layer adjustments, which do not wrap. In this pass's trial snapped, with the
regions on whole gcells, 30 warnings remain (``cap, reducedCap: 0, 65532``), so gcells with no
capacity inside a region wrap as well.

Reset crossings, tried again
----------------------------

The crossings check of sign-off 1.6d (``signoff run signoff/iora_pue.toml -D variant=...
--only crossings``, with the tree databases of both netlists in place of the final database)
gives what it gave at 1.6d before: the older netlist fails only on the two flop names
(``axi_rst_n`` to ``axi_reset_n_reg``, ``rst_n`` to ``core_reset_axi_n_reg``), and the new one
passes 4 of 4 items. The check still does not follow the output of an asynchronously cleared
synchronizer flop, so the pending row stays with 'tool:' and ``make reset-fanout`` stands in.

Not run
-------

The top's routing stage, detailed route, ECO, fix and final stages on the netlist of ccc42d0,
its sign-off, flat timing, scan shift simulation and the SLVT share of its final netlist; any
of the three changes above.
