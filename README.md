# iora-pue

iora-pue is the joint-gradient polarization update engine of a 1.6T superchannel coherent
receiver DSP, implemented in ASAP7 at 1.0 GHz. Eight carrier partitions, one hardened master
placed eight times, accumulate each carrier's 2x2 gradient per frequency bin in 1R1W macros.
The top sums the eight gradients, updates and normalizes a shared polarization model held in
two single-port macros, and broadcasts it back, and every partition writes its residual plus the
shared taps to its tap-write port. The design has 66 SRAM macros and about 224,000 cells.

![Top level after placement, narrow revision: west strip, spine with the keep-out over column 1, and the eight partitions](runs/images/iora_pue_narrow_place.png)

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the
verification plan in doc/verification.rst, the partition's port budgets in doc/budgets.rst, and
the review table in doc/design_review.rst.

## Status

The design is not signed off. RTL, reference model, testbench, constraints and the flow through
global placement exist at both levels. Clock trees, routing, GDS and every sign-off check that
needs a routed layout have not been run yet, and are listed in signoff/pending.

Placement figures come from the flow of commit 519d9e9 (narrow revision) and 84bf815 (base
revision), bench, mutant and gate-simulation figures from commit b59846f, and synthesis figures
from decf278, each with the run that made it. The runs are recorded in runs/.

| Target | Specification | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Core clock at SS, placed, partition | 1.0 GHz, WNS -50 ps or better | +103.7 ps narrow, +115.5 ps base | runs/place-first.rst | met at placement |
| Core clock at SS, placed, top | 1.0 GHz, WNS -50 ps or better | +27.2 ps narrow, +29.2 ps base | runs/place-first.rst | met at placement |
| Global route of the top | no overflow | 49,931 narrow, 35,866 base (M6) | runs/place-first.rst | open |
| Hold at FF, routed timing, IR drop | sign-off | not run | -- | open |
| Update loop | at most 22 cycles | 20 | bench workload (signoff, commit 5eb955f) | met |
| Pass length | at most 256 cycles | 256 | bench workload | met |
| Partition size | about 24,000 cells | 24,919 (LANES = 2) | runs/synth-first.rst | met |
| Top size | about 19,000 cells | 24,798 | runs/synth-first.rst | 31% over, open |
| Whole design | about 211,000 cells | 224,150 | runs/synth-first.rst | 6% over |
| SLVT share | at most 32% | 13.4% partition, 25.3% top (synthesis) | runs/synth-first.rst | met so far |
| Top-level utilization | 50% base, 55% narrow | 45.92% base, 50.38% narrow (placed) | runs/place-first.rst | open |
| Partition utilization | 52% base, at most 56% narrow | 52.04% base, 53.01% narrow (placed) | runs/place-first.rst | met |
| Channels | at most 12 um | spine 11.88 um, channels 1.296 um narrow and 11.664 um base | make check-floorplan | met |
| Keep-out | 30 x 30 um at 35% width, half height, empty | no cell, pin or grid shape in it | make check-floorplan | met |
| Pin edges | per edge, north and south in the western 91% | easternmost at 503.5 um of 507.5 um | make check-floorplan | met |
| Bench | every run passes on the RTL | 12 of 12 at both levels | signoff --only bench (commit b59846f) | met |
| Gate simulation, partition | every run on the synthesized and placed netlists from random and all-ones starts | 24 of 24 runs pass | signoff --only gatesim (commit b59846f) | met |
| Coverage | 90% of lines and branches | 100% and 100% partition, 98.7% and 97.8% top | signoff whole run (coverage item) | met |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 20 of 20 control; top 29 of 30 and 20 of 20 control | signoff --only mutants (commit b59846f) | met |

`LANES` stays at 2: the partition has 24,919 cells with two lanes and 17,402 with one, against a
planned 24,000. The top is over its plan mainly because of the projection's multipliers and the
synchronous resets on its datapath registers.

## What is open

- The top's global route overflows on M6 where the keep-out blocks the spine (runs/place-first.rst).
- Top-level utilization is below 50% and 55%, since the top's logic is larger than planned.
- Everything from the clock tree on: routing, GDS, hand-off views, hold, extraction, power, IR
  drop, DRC and LVS. The equivalence of the placed partition with its synthesized netlist fails
  after the scan swap (signoff/pending).
- The four-state Icarus run, the scan shift simulation and flat timing across the levels are
  not written yet.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout, GNU make, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts
as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, regenerates and compares the vector sets, checks the lock, runs
`signoff run --only lock,design,bench,mutants` at both levels, synthesizes both levels, places
the partition, runs `signoff run --early` on the placed partition and on the top's netlist, and
holds the placed partition to the floorplan targets (and the check to failing on a broken copy).

Other targets:

    make synth                                  # both levels, build/<level>/1_synth.v
    make place LEVEL=pue_carrier VARIANT=narrow  # floorplan, grid, scan, placement
    make place LEVEL=iora_pue VARIANT=base       # the partition's views, then the top
    make check-floorplan LEVEL=... VARIANT=...
    make picture LEVEL=... VARIANT=...           # runs/images/<level>_<variant>_place.png
    /usr/bin/python3 -m model.vectors           # regenerates tests/cases

Stages are redone only when the content of their inputs changes. build/ is a scratch folder.
