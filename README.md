# iora-pue

iora-pue is the joint-gradient polarization update engine of a 1.6T superchannel coherent
receiver DSP, implemented in ASAP7 at 1.0 GHz. Eight carrier partitions, one hardened master
placed eight times, accumulate each carrier's 2x2 gradient per frequency bin in 1R1W macros.
The top sums the eight gradients, updates and normalizes a shared polarization model held in
two single-port macros, and broadcasts it back, and every partition writes its residual plus the
shared taps to its tap-write port. The design has 66 SRAM macros and about 221,000 cells.

![Base top after placement on the new outline at commit 12f1818 (run route-sixth): west strip, spine with the keep-out over column 1, and the eight partitions](runs/images/iora_pue_base_place.png)

![Routed partition, narrow revision, at commit e524576 (sign-off run pue_carrier-narrow): spine edge at the top with the keep-out notch](runs/images/pue_carrier_narrow_final.png)

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the
verification plan in doc/verification.rst, the partition's port budgets in doc/budgets.rst, the
review table in doc/design_review.rst, the physical flow in doc/flow.rst, and the top's pins in
both revisions in doc/pins_top.rst. What chip integration needs to place and connect the block
is in doc/integration.rst.

## Status

The design is not signed off. This pass derived the outline again from the base revision's 50%,
gave every top unit a reset register of its own, made the AXI slave wait for a write's address
before it takes the data, and made the flow's final timing read as sign-off's does. Both
partition masters were laid out again on the new outline and the base top was placed and routed
globally on the routed base partition; none of the three is signed off yet.

- Base partition, new outline (12f1818): final flow timing +11.5 ps setup at SS and +8.9 ps hold
  at FF, 0 routing violations. Its whole sign-off run (pue_carrier-base, recorded) gives SIGNOFF
  FAIL with 26 checks passed: one port register's clock 55.1 ps from the mean (limit 50 ps) and
  a scan output without a port buffer (runs/route-sixth.rst, signoff/pending).
- Narrow partition, new outline: placed at 55.79%, routed with 0 violations, final flow timing
  +27.2 ps setup at SS and -13.4 ps hold at FF; not signed off.
- Base top, new outline, on the routed base partition: placed at 50.10% (-9.3 ps), after the
  tree -73.0 ps and +1.3 ps hold, global route with no overflow at -129.9 ps setup and -58.6 ps
  hold. The worst path is in the adder tree, launched from a clock leaf 170.6 ps late with
  206.6 ps of slew. No reset path fails any more (runs/reset.rst). Its detailed route was
  running when this pass stopped; it has no ECO, final database or sign-off on the new outline.
- The narrow top has not been placed on the new outline.

The figures of this pass come from commit 12f1818 and the runs named in the table. Earlier
runs, on the first outline, are recorded in runs/ (route-first.rst to route-fifth.rst), where
both partitions passed sign-off at e524576. RTL freeze was declared at 63ac204, and two RTL
changes followed it, each with its reason (doc/spec.rst, RTL freeze).

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Partition sign-off, base | SIGNOFF PASS | new outline: SIGNOFF FAIL, 26 passed (port skew 55.1 ps on one register, scan_out[3] without port buffer); first outline: SIGNOFF PASS, 27 of 27 | runs/route-sixth.rst, runs/route-fifth.rst | open |
| Partition sign-off, narrow | SIGNOFF PASS | new outline: final database, not signed off (flow hold -13.4 ps at FF); first outline: SIGNOFF PASS | runs/route-sixth.rst, runs/route-fifth.rst | open |
| Core clock at SS, routed, partition | 1.0 GHz | +11.5 ps base, new outline (flow's final timing, which reads as sign-off's) | runs/route-sixth.rst | met |
| Hold at FF, routed, partition | no negative slack | +8.9 ps base, -13.4 ps narrow (flow), new outline | runs/route-sixth.rst | base met, narrow open |
| Flow timing against sign-off | agree | within 0.8 ps at SS and FF on the base partition of e524576 (was 11.7 ps) | runs/correlation.rst | met |
| Top sign-off, base | SIGNOFF PASS | no final database on the new outline | runs/route-sixth.rst | open |
| Core clock at SS, top | 1.0 GHz | -9.3 ps placed, -129.9 ps at global route (clock leaf skew and slew) | runs/route-sixth.rst | open |
| Hold at FF, top | no negative slack | -58.6 ps at global route, before the ECO's repair | runs/route-sixth.rst | open |
| Global route of the top | no overflow | 0 at the place stage's estimate and at the routing stage | runs/route-sixth.rst | met |
| Top clock tree | partition pins within 8 ps | base within 2.5 ps after the pad trim; the narrow top of the first outline 1.4 ps | runs/outline.rst | met |
| Flat timing, routed top | no negative slack | not run on the new outline | -- | open |
| Update loop | at most 22 cycles | 20 | bench workload | met |
| Pass length | at most 256 cycles | 256 | bench workload | met |
| Partition size | about 24,000 cells | 24,853 cells without buffers and ties | runs/route-fifth.rst | met |
| Top size | its synthesized size after the reset change | 22,666 cells (was 24,764) | runs/reset.rst | met |
| Whole design | about 211,000 cells | 221,490 (8 x 24,853 + 22,666) | runs/reset.rst | 5% over |
| Die area | at most 116,500 um2 top, 12,900 um2 partition | 116,490 um2 and 12,817 um2 | runs/outline.rst | met in the layout, not yet signed off at the top |
| Outline ratio | about 2.2:1 | 2.25:1 base | make check-floorplan | met |
| East edge step | 9% of the width | 9.00% | make check-floorplan | met |
| Top-level utilization | 50% base, 55% narrow | 50.10% base placed; narrow not placed | runs/route-sixth.rst | base met, narrow open |
| Partition utilization | 52% base, at most 56% narrow | 52.05% base, 55.79% narrow placed | runs/outline.rst | met |
| Channels | at most 12 um | spine 7.02 um, channels 0.432 um narrow and 4.32 um base | make check-floorplan | met |
| Keep-out | 30 x 30 um at 35% width, half height, empty | 11.49 um deep into the column-1 partitions, blocked on every layer | make check-floorplan | met |
| SLVT share | at most 32% | 13.4% partition, 22.2% top (synthesis) | runs/synth-first.rst, build reports | met so far |
| Bench | every run passes on the RTL | 16 of 16 checks at the top, with axi_order | sign-off bench check | met |
| Coverage | 90% of lines and branches | 100% partition; 99.7% and 99.2% top | sign-off coverage check, in CI | met |
| Mutants | 85% of 30, 70% of 20 in control | partition 30 of 30; top 29 of 30 (the survivor argued equivalent, doc/verification.rst) | sign-off mutant check | met |
| Four-state simulation | no control output unknown after reset | none | make four-state | met |
| Scan shift simulation | every chain shifts | first outline only (partition 4 chains, top 36 chains) | runs/route-fifth.rst | open on the new outline |

## What is open

signoff/pending lists every open item with its figure. In short:

- The base partition's scan_out[3] needs a port buffer (the ECO's rule must look at the port's
  own driver), and one port register's clock is 5.1 ps over the port skew limit; both need the
  partition's ECO and later stages again.
- The narrow partition misses hold by 13.4 ps at FF in the flow's final timing and has no
  sign-off run on the new outline.
- The base top's detailed route, ECO, fix stage, final database, sign-off, flat timing and scan
  shift simulation. At global route it misses setup by 129.9 ps, mostly clock skew from one
  register leaf spread along the narrower spine, and hold by 58.6 ps before repair.
- The narrow top on the new outline.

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
    make signoff                                   # every level and variant, sign-off and own checks
    make check-floorplan LEVEL=... VARIANT=...
    make picture LEVEL=... VARIANT=... PICTURE_STAGE=8_final
    make pin-order LEVEL=... VARIANT=...           # build/<level>/<variant>/pin_order.txt
    make pin-compare LEVEL=...                     # both revisions' pin order files, compared
    make pin-table                                 # doc/pins_top.rst from the top's pin order files
    /usr/bin/python3 -m model.vectors             # regenerates tests/cases

Stages are redone only when the content of their inputs changes. build/ is a scratch folder.
`make signoff` takes hours and runs outside CI.
