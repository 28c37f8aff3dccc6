Top layout of the netlist of ccc42d0, built again
=================================================

Runs: the base partition and the base top built again from an empty build folder at e58a895,
whose flow, hooks, constraints and RTL are those of 7cbbd7d (the commits between change only
documents, run records and model tests): the partition at 11 threads, and the top's stages to the end
of its routing stage at 11; and the crossings check of sign-off 1.6d
on the top's tree database.

The build again
---------------

The build folder started empty, so every stage ran again from synthesis. Each stage gave the
figures that runs route-sixteenth and route-seventeenth recorded for the same inputs:

=================================  ================================================
Stage                              figure
=================================  ================================================
base partition, final              +16.6 ps setup at SS, 57.31%
top, placement                     -45.6 ps (TNS -212.0 ps), 50.54%
top, tree                          -144.9 ps (TNS -1,252.8 ps), hold -9.9 ps,
                                   43,845 cells, 50.69%
top, routing stage's global route  0 overflow after 15 of 60 rounds, 877,142 um,
                                   -184.2 ps and -25.3 ps before repair
top, first detailed pass           1,125 violations (1 h 2 min at 11 threads)
=================================  ================================================

The partition took 3 h 8 min from its synthesis to its views and GDS at 11 threads, beside the
CI run of e58a895 at 4 threads for 50 minutes of it: the detailed routes of its routing stage,
ECO and fix stage took 58, 41 and 41 minutes. The top took 41 minutes from its floorplan to its
tree database.

The routing stage's global route took 15 min 37 s (8 min 13 s at 8 threads in run
route-seventeenth) and its first detailed pass 1 h 2 min (47 min 33 s there), so the routing
stage ended 2 h 46 min after the top's floorplan began. Its extraction and the ECO were not
started, since the session's time for runs had ended.

Crossings
---------

The crossings check of sign-off 1.6d (``--only crossings``) on the top's tree database, linked
as the final database of a scratch variant, with the partition's views of this build, passed
4 of 4 items, as in runs route-sixteenth and route-seventeenth. The check still does not follow
the output of an asynchronously cleared synchronizer flop, so the pending row reset_crossings
keeps 'tool:'.

Not run
-------

The routing stage's extraction, the ECO (with its port-chain repeaters clear of the keep-out,
7cbbd7d), the fix and final stages, the top's sign-off, flat timing, scan shift simulation,
SLVT share and ``make reset-fanout`` on a final netlist. So whether the ECO's global route
converges is still not known. The narrow partition and the narrow top were not built.
