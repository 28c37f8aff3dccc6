Sixth routing: both partitions on the new outline, the top on them
==================================================================

Runs: ``make handoff LEVEL=pue_carrier VARIANT=<base|narrow> THREADS=6`` side by side from the
floorplan at 0ca1442 (the ECO, fix and final stages of 6ccd255, which read the SDC on the
extracted wires, and the views of 8bc9202); ``signoff run signoff/pue_carrier.toml -D
variant=base -j 4 --record``; ``make route LEVEL=iora_pue VARIANT=base THREADS=4`` on the base
partition's views at 12f1818. Flow figures come from build/<level>/<variant>/reports.

The base partition
------------------

===========================  ==========================================================
Stage (flow, SS)             base
===========================  ==========================================================
placement                    52.05%, +97.2 ps, global route 0
after the tree               55.67%, +28.1 ps, hold -4.4 ps at both corners
routing                      0 violations, +10.7 ps / +9.2 ps at global route
ECO (full reroute)           0 violations, +11.7 ps, 12 memory clock buffers, 102 ports
fix stage                    8 clock leaves sized up, no far-load buffer, 164 nets
                             rerouted incrementally, 0 violations, 57.27%
final, extracted             setup +11.5 ps at SS, hold +8.9 ps at FF (+15.1 ps at SS)
===========================  ==========================================================

The final stage now reads the SDC on the extracted wires (runs/correlation.rst), so its +11.5 ps
is sign-off's measure, where the first pass's flow had read +23.5 ps against sign-off's +11.8.
From floorplan to views the base partition took 3 h 30 min at 6 threads beside the narrow one,
two top trials and the helper runs (about 20 threads on 15 cores for most of it).

Sign-off, whole run at 12f1818 with ``--record``: SIGNOFF FAIL, 26 passed, two items failed::

    FAIL  clocks       9 of 10 items passed, 1978 s
            fail port_skew/func/SS/clk: 0.055073 ns (at most 0.05), g_lane[1].u_lane.product[32]_reg/CLK at 0.2989, mean 0.2438; 1 of 464 port registers over
    FAIL  electrical   12 of 13 items passed, 723 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]

Setup, hold, DRC, LVS, IR, gate simulation, equivalence, rtl and the rest passed. The ECO gives
a port a buffer only where its net holds none, and scan_out[3]'s net holds one on another branch;
the rule must look at the port's own driver. The late port register sits on a leaf that the fix
stage sized up. Both need the ECO and the stages after it again (about 1.5 h), not done here.

The narrow partition routed with 0 violations, went through its ECO (full reroute) and its fix
stage (9 clock leaves sized up, 10 far-load buffers, full reroute, 0 violations, 60.65%), and
its final timing reads +27.2 ps setup at SS and -13.4 ps hold at FF (-19.6 ps in all). It has no
sign-off run on the new outline.

The top on the routed base partition
------------------------------------

================================  =================================================
Top, base (12f1818)               figure
================================  =================================================
placed utilization                50.10%
WNS placed                        -9.3 ps
global route at placement         0 overflow, -72.7 ps
after the tree                    -73.0 ps, hold +1.3 ps at both corners
global route (routing stage)      0 overflow, setup -129.9 ps, hold -58.6 ps
================================  =================================================

The worst setup path at global route, in full in reports/7_grt_paths_full.rpt, is
u_adder_tree.pair_sum[1][36] to sum[112] (-129.9 ps):

- Launch clock at 661.1 ps, capture at 490.5 ps: the launch register hangs on
  clkbuf_leaf_63_clk_regs, a leaf of 30 sinks behind a 46.8 fF wire, which reaches its pins with
  206.6 ps of slew after 141.1 ps. The 170.6 ps between the two clocks is most of the miss.
- Data: a 14-stage carry chain (about 750 ps), then an XNOR2x2 driving 44.4 fF to the final sum
  register with 253.9 ps of slew (167.6 ps for the last gate and its wire).
- No path from a reset register is among the failing ones.

The worst hold path is carrier 5's drain into u_adder_tree.column_sum[1] at FF (-58.6 ps), which
the ECO's hold repair on extracted wires is there to fix. The leaf's slew is a fault of the tree
on the new spine, where the rows are 5.94 um deep and a leaf's sinks spread along it; it was not
fixed in this pass.

The top's detailed route was started and had reached its first iteration's 20% mark with 2,901
violations when this pass stopped. The top has no ECO, fix stage, final database or sign-off on
the new outline.

Not run: the narrow top, flat timing, the scan shift simulation of the top, the own scripts on
a final top.

runs/images/iora_pue_base_place.png is the base top placed on the new outline (scripts/layout_png.py on 5_place.odb).
