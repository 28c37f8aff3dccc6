# iora-pue

iora-pue is the joint-gradient polarization update engine of a 1.6T superchannel coherent
receiver DSP, implemented in ASAP7 at 1.0 GHz. Eight carrier partitions, one hardened master
placed eight times, accumulate each carrier's 2x2 gradient per frequency bin in 1R1W macros.
The top sums the eight gradients, updates and normalizes a shared polarization model held in
two single-port macros, and broadcasts it back, and every partition writes its residual plus the
shared taps to its tap-write port. The design has 66 SRAM macros and about 221,000 cells.

![Base top after placement on the new outline at commit 12f1818 (run route-sixth): west strip, spine with the keep-out over column 1, and the eight partitions](runs/images/iora_pue_base_place.png)

![Narrow top after placement on the new outline at commit ee9c4a5 (run route-seventh): 54.70%, the east edge 9% west of the base revision's](runs/images/iora_pue_narrow_place.png)

![Routed partition, narrow revision, at commit e524576 (sign-off run pue_carrier-narrow): spine edge at the top with the keep-out notch](runs/images/pue_carrier_narrow_final.png)

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the
verification plan in doc/verification.rst, the partition's port budgets in doc/budgets.rst, the
review table in doc/design_review.rst, the physical flow in doc/flow.rst, and the top's pins in
both revisions in doc/pins_top.rst. What chip integration needs to place and connect the block
is in doc/integration.rst.

## Status

The design is not signed off. The top is being laid out again from the netlist of ccc42d0
(runs/projection-reset.rst):

- The projection normalizes by interpolating 1/sqrt between 65 table nodes after an even power
  of two, within 2^-13 for every norm it can hold, in seven cycles (bench set
  projection_range). A bin whose norm falls below 0.5 returns the identity whatever the bin
  before it returned (bench set model_fault).
- Both resets of the AXI slave pass two-flop synchronizers on ``axi_clk`` without a clear, and
  the ready signals change only at ``axi_clk`` edges (bench run reset_handshake). The sign-off
  crossings check does not follow the output of an asynchronously cleared synchronizer flop, so
  ``make reset-fanout`` stands in for it (signoff/pending, reset_crossings).
- The SLVT share is counted on the final netlists (``make slvt-share``), and the top's size is
  reported against the requirements' figure of about 19,000 cells.

The top's layout of the netlist of ccc42d0 has not finished. Built again from an empty build
folder at 6652c97 (runs/route-seventeenth.rst) and again at e58a895 up to its routing stage
(runs/route-eighteenth.rst), every stage repeated its figures. On the placement of 9c8a456 and
the tree stage of 62fdfef:

- The routing stage's global route ends without overflow after 15 of 60 rounds, at -184.2 ps
  setup and -25.3 ps hold before repair, and its detailed route's first pass leaves 1,125
  violations (1,125 again at e58a895, 11 threads). On its extracted wires the registers' clock pins come at 531.2 to 627.9 ps at SS
  (runs/route-sixteenth.rst).
- The ECO stopped at its global route (5,304 overflow after 60 rounds at 62fdfef). The cause is
  its repeaters on the scan port chains. The ECO's edits alone, made on the tree database, end
  that route at 6,700 overflow, its partition-output buffers alone route without overflow after
  14 rounds, and the routing stage's wires with only the signal nets taken out route without
  overflow after 16 rounds. The repeaters stood on the straight line between a chain's ends,
  22 of them inside the keep-out, and legalization moved those to its edges, where column 1's
  gradient pins (62 a partition within 10.4 um east of it) and their buses leave no spare track.
- Since 7cbbd7d the repeaters stand at least 20 um clear of the keep-out in x, and the same edits
  route without overflow after 25 rounds. The ECO with that change repaired to -140.8 ps setup
  and +10.0 ps hold on merged parasitics (-200.0 ps at 62fdfef). Its global route, with the
  hold cells as well, had not converged after 36 of 60 rounds when that run's figures were
  written, and the run ended with the session, so whether the ECO routes is not known. The
  ECO has not run since: the build of e58a895 reached the end of its routing stage too late
  for it.
- So the top has no ECO, fix or final database of its current netlist, and no sign-off, flat
  timing, scan shift simulation or SLVT share of it. The last top layout with a clean detailed
  route is the ECO database of 96628b7 on the new outline (runs/route-twelfth.rst), whose
  netlist comes from the RTL before 6728790 and so still has the three faults that 6728790 and
  ccc42d0 mend: the projection's zero model and the AXI slave's two reset faults. Its fix stage
  (5646bd8) stopped at 9 violations, so it has no final database either.

![Top, netlist of ccc42d0, after its tree stage: M6 usage of the global route given 60 rounds, converged without overflow (make congestion-picture at 9c8a456, run route-fourteenth); dark blue below 50%, light blue to 80%, yellow to 95%, orange to 100%](runs/images/iora_pue_base_cts_60rounds_congestion_M6.png)

![Base top of the new netlist after its routing stage's first detailed pass, tree of 62fdfef (run route-sixteenth, make picture PICTURE_STAGE=7_route): the west strip, the spine with the keep-out over column 1, the eight partitions under the top's M7](runs/images/iora_pue_base_route.png)

![Base top after its ECO's clean detailed route at commit 96628b7 (run route-twelfth): the partitions under the top's M6 and M7 wires, the keep-out at column 1](runs/images/iora_pue_base_eco.png)

- Base partition (flow of cda98ec): final flow timing +16.6 ps setup at SS and +8.9 ps hold at
  FF, 57.31%, 0 routing violations. Its fix and final stages ran again under the scripts of
  ffe477b and gave the same DEF and timing views identical byte for byte. Its whole sign-off
  run on that build (pue_carrier-base, recorded) gives SIGNOFF PASS with 28 checks passed
  (runs/route-ninth.rst).
- Narrow partition (flow of 4b377ad: second fix round and clock leaf ECO): final flow timing
  +27.9 ps setup and +8.5 ps hold, 0 routing violations, and the same again when built from an
  empty folder at 638af7c (runs/route-fifteenth.rst). Its whole sign-off run
  (pue_carrier-narrow, recorded) gives SIGNOFF PASS with 29 checks passed. The run before the
  leaf ECO (80b9a41) failed only on one clock pin at 74.4 ps of slew at TT, 22 um from its leaf
  buffer.
- Base top (45915d7 to 5646bd8): placed at 50.10% and -49.3 ps, -77.8 ps after the tree, and
  -128.1 ps setup and -56.0 ps hold at global route with no overflow. The ECO of 96628b7 routed
  clean (16 iterations) at 50.55%; on its own extracted wires -215.6 ps and -52.3 ps. Trial of
  the ECO on merged parasitics: -153.8 ps and -68.0 ps, 13 violations left. Fix stage of
  5646bd8 on the clean ECO: repair to -96.8 ps on merged parasitics, route stopped at 9
  violations, its database at -237.1 ps and -48.3 ps on its own wires. No final database or
  sign-off yet.
- Narrow top: placed on the narrow partition's final views at 54.71% and -37.9 ps (cda98ec).
  On the tree hook of 72bdbc9 (merged into main at 7669653 and taken back at 9278732): partition pins within 0.9 ps after the pad trim,
  whole pads on every column where the register tree comes later than the partitions need, and
  arrivals read on a legal placement (f73118d: -53.2 ps and -120.9 ps after the tree, global
  route at 0 overflow, -156.3 ps and -108.9 ps); with the tree's inner buffers at their loads'
  centre (72bdbc9) the registers come within 40 ps at SS and 62 ps at FF, and the stage ends
  at -42.8 ps setup and +9.9 ps hold (runs/route-tenth.rst).

The figures come from the runs named in the table, at the commits named there: the top's bench,
coverage and mutant checks and the partition's bench from 6c7ec57, the build from an empty
folder at e58a895 (run route-eighteenth, repeating the figures of the partition and of the top's
placement, tree and global route), the build from
an empty folder and the global-route trials of run route-seventeenth from 6652c97 and 7cbbd7d
(the base partition, the top's placement, tree and routing stage, repeating the figures below),
the new top netlist's tree stage, routing stage and ECO of run route-sixteenth from 62fdfef (tree and
routing stage built in a folder of their own and copied, with identical inputs), the ECOs with
the delay cells on the earlier tree from 0c06961, the narrow top's placement from 7b17a47, the
placement, tree and routing stage of the earlier tree from the flow of 9c8a456 (placement and tree the
same as in the builds of 5505024 and cee3fca), the global-route trials of run route-fourteenth
and the converged M6 map from 9c8a456, those of run route-thirteenth, its census and the
overflowing maps from 6d45df3, the base partition's rebuild from the flow of ccc42d0 (built
again at cee3fca with the same figures) and its sign-off on the builds of 5505024 and cee3fca,
the base top's ECO database from 96628b7 and its fix stage from 5646bd8, both of the netlist
before the RTL change, and the new netlist's ECO, its censuses and the global routes of the
tree databases from 638af7c and the commits of run route-fifteenth. The ECO of 565d33f (merged parasitics, edited nets routed again) ended at
one M4 short in the spine, and its database reads -160.0 ps and -48.6 ps on its own wires. The
earlier records are runs/route-first.rst to runs/route-tenth.rst, and runs/route-eleventh.rst,
runs/route-twelfth.rst, runs/projection-reset.rst, runs/route-thirteenth.rst,
runs/route-fourteenth.rst, runs/route-fifteenth.rst, runs/route-sixteenth.rst and
runs/route-seventeenth.rst. RTL freeze was
declared at 63ac204, and four RTL changes followed it, each with its reason (doc/spec.rst, RTL
freeze).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Partition sign-off, base | SIGNOFF PASS | SIGNOFF PASS, 29 passed, on the builds of 5505024 and cee3fca (flow of ccc42d0; 28 passed on the build of cda98ec) | runs/route-thirteenth.rst, runs/projection-reset.rst, runs/route-ninth.rst | met |
| Partition sign-off, narrow | SIGNOFF PASS | new outline, second fix round and clock leaf ECO: SIGNOFF PASS, 29 passed; built again from an empty folder at 638af7c: SIGNOFF PASS, 30 passed | runs/route-eighth.rst, runs/route-fifteenth.rst | met |
| Core clock at SS, routed, partition | 1.0 GHz | +16.6 ps base (flow), +28.0 ps narrow (sign-off; +27.4 ps in the flow) | runs/route-seventh.rst, runs/route-eighth.rst | met |
| Hold at FF, routed, partition | no negative slack | +8.9 ps base (flow), +8.9 ps narrow (sign-off; +8.7 ps in the flow), new outline | runs/route-seventh.rst, runs/route-eighth.rst | met |
| Flow timing against sign-off | agree | within 0.8 ps at SS and FF on the base partition of e524576 (was 11.7 ps) | runs/correlation.rst | met |
| Top sign-off, base | SIGNOFF PASS | not run: no final database of the netlist of ccc42d0. Its routing stage's first detailed pass leaves 1,125 violations, and its ECO stopped at its global route (62fdfef); the ECO with the repeaters clear of the keep-out (7cbbd7d) has not finished. Built again at e58a895 to the end of its routing stage, the ECO not run. The last clean top route, the ECO of 96628b7, is of the netlist before 6728790 | runs/route-eighteenth.rst, runs/route-seventeenth.rst, runs/route-sixteenth.rst, runs/route-twelfth.rst | open |
| Core clock at SS, top | 1.0 GHz | netlist of ccc42d0: -45.6 ps placed, -144.9 ps after the tree, -184.2 ps at the routing stage's global route before repair, -200.0 ps after the ECO's repair on merged parasitics (62fdfef, no ECO database), -140.8 ps with the repeaters clear of the keep-out (7cbbd7d, its global route not ended); netlist before 6728790: -215.6 ps on the clean ECO's own extracted wires (96628b7), -237.1 ps after its fix stage (5646bd8) | runs/route-seventeenth.rst, runs/route-sixteenth.rst, runs/route-twelfth.rst | open |
| Hold at FF, top | no negative slack | netlist of ccc42d0: -9.9 ps after the tree, -25.3 ps at the routing stage's global route before repair, +10.0 ps after the ECO's hold repair on merged parasitics (62fdfef, no ECO database, and again at 7cbbd7d, its global route not ended); netlist before 6728790: -52.3 ps on the clean ECO's own extracted wires (96628b7), -48.3 ps after its fix stage (5646bd8) | runs/route-seventeenth.rst, runs/route-sixteenth.rst, runs/route-twelfth.rst | open |
| Global route of the top | no overflow | netlist of ccc42d0: 0 at the routing stage after 15 of 60 rounds; the ECO's full reroute after its edits 5,304 after 60 rounds (62fdfef); on the tree database the ECO's edits alone 6,700 after 60 rounds, and 0 after 25 with the repeaters 20 um clear of the keep-out (7cbbd7d) | runs/route-seventeenth.rst, runs/route-sixteenth.rst | open: met at the routing stage and for the ECO's edits in a trial, not yet in the ECO |
| Top clock tree | partition pins within 8 ps | base within 2.5 ps after the pad trim (tree stage of 45915d7, and of 62fdfef, whose registers come at 531.2 to 627.9 ps at SS on the routing stage's extracted wires), 87.8 ps apart at SS on the ECO's extracted wires (4073ac4); narrow 0.9 ps after the trim, 0.2 ps at SS and 17.4 ps at FF after its late-tree pads (72bdbc9, taken back at 9278732; 14.6 ps and a stop at cda98ec and again at 7b17a47) | runs/route-eighth.rst, runs/route-tenth.rst, runs/route-eleventh.rst, runs/route-sixteenth.rst | open |
| Flat timing, routed top | no negative slack | not run on the new outline | -- | open |
| Update loop | at most 22 cycles | 20 | bench workload | met |
| Pass length | at most 256 cycles | 256 | bench workload | met |
| Partition size | about 24,000 cells | 24,853 cells without buffers and ties | runs/route-fifth.rst | met |
| Top size | about 19,000 cells | 24,293 cells without buffers and ties (synthesis of ccc42d0) | runs/projection-reset.rst | 28% over |
| Whole design | about 211,000 cells | 223,117 (8 x 24,853 + 24,293) | runs/projection-reset.rst | 6% over |
| Die area | at most 116,500 um2 top, 12,900 um2 partition | 116,490 um2 and 12,817 um2 | runs/outline.rst | met in the layout, not yet signed off at the top |
| Outline ratio | about 2.2:1 | 2.25:1 base | make check-floorplan | met |
| East edge step | 9% of the width | 9.00% | make check-floorplan | met |
| Top-level utilization | 50% base, 55% narrow | 50.10% base, 54.71% narrow placed on the final partition views | runs/route-sixth.rst, runs/route-ninth.rst | met at placement |
| Partition utilization | 52% base, at most 56% narrow | 52.05% base, 55.79% narrow placed | runs/outline.rst | met |
| Channels | at most 12 um | spine 7.02 um, channels 0.432 um narrow and 4.32 um base | make check-floorplan | met |
| Keep-out | 30 x 30 um at 35% width, half height, empty | 11.49 um deep into the column-1 partitions, blocked on every layer | make check-floorplan | met |
| SLVT share | at most 32% | final netlist: base partition 7.6% (build of 5505024); synthesis: partition 13.3%, top 21.7% (ccc42d0); the top has no final netlist of its current RTL | make slvt-share, runs/projection-reset.rst | open on the top's final netlist |
| Bench | every run passes on the RTL | 16 of 16 checks at the top (12 runs, with projection_range, model_fault and reset_handshake) and 15 of 15 at the partition, 6c7ec57 | sign-off bench check, runs/bench-model-fault.rst | met |
| Coverage | 90% of lines and branches | 100% partition (ccc42d0); top 99.6% of lines (718 of 721) and 99.2% of branches (249 of 251), 6c7ec57 | sign-off coverage check, in CI | met |
| Mutants | 85% of 30, 70% of 20 in control | partition 30 of 30 (ccc42d0); top 29 of 30 and 20 of 20 in control at 6c7ec57 (the survivor argued equivalent). The projection keeping its last result on a fault, a mutant outside the sample, fails the model_fault set (doc/verification.rst, runs/bench-model-fault.rst) | sign-off mutant check | met |
| Asynchronous reset outputs | reach only flop D inputs | 0 violations on the top's netlist of ccc42d0 (97 before) | make reset-fanout, in CI | met on the netlist |
| Four-state simulation | no control output unknown after reset | none | make four-state | met |
| Scan shift simulation | every chain shifts | narrow partition on the new outline: 4 chains, 4,662 bits, broken copy fails; base partition and tops on the first outline only | runs/route-eighth.rst, runs/route-fifth.rst | open for the tops on the new outline |

## What is open

signoff/pending lists every open item with its figure. In short:

- The top's netlist of ccc42d0 has to be repaired, routed clean and signed off. Its ECO, with
  the port-chain repeaters kept clear of the keep-out (7cbbd7d), has not yet been run to its
  end, and its fix and final stages have not run. Its global route has little margin at the
  keep-out's east edge, where column 1's gradient pins stand 62 a partition within 10.4 um and
  their buses come from the south edge round the keep-out, so the ECO's hold cells and any
  other edits there can still stop it (runs/route-seventeenth.rst). The ECO's hold repair with
  the delay cells also resizes cells, and setup TNS on merged parasitics grew with it (-772.2 to
  -7,559.1 ps at 62fdfef); which paths lost it was not read. The projection adds a
  near-critical path, the interpolation cycle into ``u_projection.scale`` (-26.9 ps at
  placement), beside the adder tree's carry chains. The SLVT share of the top and of the whole
  design on final netlists waits for that layout.
- The rounds that the top's global route needs change with small changes of its cells and with
  the thread count: 15 for the routing stage of 62fdfef at 8 threads, 14 to 25 for the trials of
  the ECO's edits that converge. The narrow top has not been routed with the new settings, and
  its tree stage on main stops at the partition pins' match (14.6 ps).
- The global router's region adjustments wrap on blocked gcells, as read from its source
  (GRT-0114, 65 warnings with the top's channel adjustments, 30 with the regions on whole
  gcells), so some blocked gcells in and beside the channels count as free in its
  two-dimensional route. Shrinking the regions to whole gcells made the overflow worse
  (13,164), so the channels' M5 overflow does not come from the wrap (runs/route-thirteenth.rst).
- The sign-off crossings check does not follow the output of an asynchronously cleared
  synchronizer flop; ``make reset-fanout`` stands in for it (pending row reset_crossings).
- The bench does not reach the top of the projection's norm range (2^32) (doc/spec.rst, RTL
  freeze).
- Before the RTL change, the base top's fix stage: its detailed route stops at 9 violations after 20 iterations, 8 of
  them shorts and end-of-line keep-outs within 3 um of (114, 113) um in the spine, where its
  buffers crowd in, and 1 beside the keep-out (5646bd8). The base top has no final database,
  sign-off, flat timing or scan shift simulation on the new outline.
- The top's timing on its own routed wires: -153.8 ps at best (the ECO repairing on merged
  parasitics, a trial), -215.6 ps for the clean ECO and -237.1 ps after the fix stage. The
  failing classes are the adder tree's carry chains along the spine (column_sum into pair_sum,
  operands from partitions about 190 um apart) with up to 132.5 ps of clock skew between their
  registers, the scan chains of columns 2 and 3 across the die (their partition clock pins
  87.8 ps after column 0's on routed wires), pair_sum into sum, and the partitions' outputs into
  the adder tree (runs/route-twelfth.rst). The ECO that repairs on merged parasitics and
  routes its edited nets again (565d33f) ends at one M4 short to VSS at (114.7, 114.0) um, in
  the spine's most crowded spot, and keeps no ECO database for the later stages.
- The partition's tree stage leaves far registers and the tree builder's dummy loads on its
  leaves; the narrow partition's clock leaf ECO mends the two far registers whose slew passed
  60 ps at SS, not the cause.
- The narrow top's tree stage: the changes that make it meet the partition pins' match and
  shorten its register tree stand in commit 72bdbc9, which no branch holds now. Merged into main (7669653), they
  balanced the base top's registers only to 377 to 480 ps and its global route read -142.0 ps
  and -115.3 ps (against -128.1 ps and -56.0 ps), so the merge was taken back (9278732). The
  partition pins are matched at SS only (17.4 ps apart at FF).
- The narrow top's routing and sign-off, and the pin comparison on the two final top layouts
  (make pin-compare LEVEL=iora_pue); doc/pins_top.rst was generated from the floorplan
  databases and must be generated again from the final layouts.
- Release 1.0 has not been made.

## Hand-off views

`make handoff LEVEL=<level> VARIANT=<variant>` writes build/handoff/<level>/<variant>/: the GDS,
the abstract LEF, Liberty views at SS, TT and FF (each written in a session of its own), the
final netlist, the SPEF (the kit has one extraction rule set, which serves both RC corners) and
the SDC of the func and shift modes. The top's hand-off also carries the partition's abstract as
the top was laid out with it (pue_carrier.top.lef). None of these files is committed. On this
commit the hand-off exists for both partition revisions (the narrow one from ffe477b); the top has none yet.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout, GNU make, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts
as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, regenerates and compares the vector sets, checks the lock, runs the
four-state simulation, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
synthesizes both levels, places the partition, runs `signoff run --early` on the placed
partition and on the top's netlist, holds the placed partition to the floorplan targets (and
the check to failing on a broken copy), and runs the pin comparison on the pin order files of
tests/cases, where it must pass the narrow copy and fail the broken one.

Other targets:

    make synth                                    # both levels, build/<level>/1_synth.v
    make place LEVEL=pue_carrier VARIANT=narrow    # floorplan, grid, scan, placement
    make gds LEVEL=pue_carrier VARIANT=base        # tree, routing, ECO, fix, final database, GDS
    make views LEVEL=... VARIANT=...               # abstract and SS, TT and FF timing views
    make handoff LEVEL=... VARIANT=...             # build/handoff/<level>/<variant>
    make place LEVEL=iora_pue VARIANT=base         # the partition's views, then the top
    make four-state                                # Icarus, no control output unknown after reset
    make scan-sim LEVEL=... VARIANT=...            # every chain of the routed netlist
    make flat-timing VARIANT=...                   # the routed top with its partitions, flat
    make slvt-share VARIANT=...                    # SLVT share of both final netlists
    make reset-fanout NETLIST=...                  # asynchronous reset outputs reach only flop D inputs
    make signoff                                   # every level and variant, sign-off and own checks
    make check-floorplan LEVEL=... VARIANT=...
    make picture LEVEL=... VARIANT=... PICTURE_STAGE=8_final
    make pin-order LEVEL=... VARIANT=...           # build/<level>/<variant>/pin_order.txt
    make pin-compare LEVEL=...                     # both revisions' pin order files, compared
    make pin-table                                 # doc/pins_top.rst from the top's pin order files
    /usr/bin/python3 -m model.vectors             # regenerates tests/cases

Stages are redone only when the content of their inputs changes. build/ is a scratch folder.
`make signoff` takes hours and runs outside CI.
