Fourth routing: the rebuild after the synthesis fix, and the top's west logic
=============================================================================

Runs: ``make synth``, ``make handoff LEVEL=pue_carrier VARIANT=<base|narrow>`` on commits 408d488
to bb1c6cc (stages kept with ``make -o`` where noted), sign-off runs ``signoff run
signoff/pue_carrier.toml -D variant=<base|narrow> -j 6 [--record]``, and a trial of the top's
placement, tree and routing stages (see below). Flow figures come from
build/<level>/<variant>/logs, sign-off figures from the command's summary lines.

Synthesis
---------

flow/lib/synth.tcl now drops the keep attribute on flops before the last sweep, as found in
runs/route-third.rst (the top's rtl check). Both netlists changed:

================================================  ===========  ==============================
Netlist                                           before       after
================================================  ===========  ==============================
partition flops                                   4,694        4,662 (32 unread bits of
                                                               u_combiner.combined gone)
top flops request_data[31:20], request_strobe[3]  13           none
top cells                                         26,298       26,276
================================================  ===========  ==============================

s_axi_wdata[31:20] and s_axi_wstrb[3] are now listed as unread inputs in signoff/iora_pue.toml,
with the reason in doc/interface.rst (Register map). Both levels were then rebuilt from
synthesis.

The partitions
--------------

ECO. The base partition's incremental ECO left 763 violations (net-to-net shorts on M2 and M3
between rerouted nets and untouched wires) after 64 iterations, and four rounds that freed
their 436 nets did not move the count (762, 763, 764). The narrow partition's incremental
global route ended on GRT-0232 again and fell back to the full reroute, which ended with 0
violations. The partition's ECO therefore routes every net again
(flow/pue_carrier/hooks/eco_start.tcl); the base partition's full reroute ended with 0
violations.

Fix stage. On the narrow partition the fix stage's detailed route now falls back to a full
reroute where the incremental global route ends congested, and a pin without access point
(DRT-1231 on u_residual.delay[0][848]_reg/SE) frees its cell's nets and routes again, as the
ECO already did.

Base partition, first whole sign-off run on the new netlist (before the slew margin)::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/FF: 15 pins over; worst _39092_/B 0.3321 ns (at most 0.32)
    SIGNOFF FAIL pue_carrier-base (not signed off): 26 passed; failed: electrical

Setup was +2.8 ps at SS and hold +1.3 ps at FF (against +58.6 and +8.5 ps on the previous
netlist with the incremental ECO); DRC, LVS, IR and the rest passed. The fix stage then got
``repair_design -slew_margin 10`` (bb1c6cc), and the run was repeated on the new fix stage:

================================  ==================  =======================  =======================
Base partition, sign-off          previous netlist    new netlist (0523cd0)    new netlist (bb1c6cc)
================================  ==================  =======================  =======================
verdict                           PASS, 27            FAIL, 26 passed          FAIL, 26 passed
setup at SS                       +58.6 ps            +2.8 ps                  +6.8 ps
hold at FF                        +8.5 ps             +1.3 ps                  +1.2 ps
slew over 320 ps (SS / FF)        none                7 / 15 pins              7 / 15 pins, 332.4 ps
clock slew                        24.2 ps             --                       17.8 ps
utilization                       57.21%              --                       56.88%
static IR drop                    0.51%               --                       0.51%
power                             74.5 mW             74.35 mW                 74.35 mW
================================  ==================  =======================  =======================

The pins over the limit are the far loads of one net, net2047 (a BUFx10 with 58 loads). The
flow's own timing on the final database finds the same 332 ps there, so the fix stage's
repair_design does not judge that net against 320 ps: the margin changed nothing. An explicit
limit in the fix stage is the next step. The record row in runs/signoff.csv is this failing
run's.

The narrow partition's fix stage (bb1c6cc) met DRT-1231 on u_residual.delay[0][848]_reg/SE,
freed that cell's nets and routed again to 42 violations; the rounds that freed their nets
went to 153 and back to 42. It had not finished when this pass ended, so the narrow partition has no final
database or sign-off run on the new netlist.

The top's west logic
--------------------

The cause of the top's setup miss (runs/route-third.rst) was the model update's logic on both
sides of the keep-out. Measured on the top's placed database of 5831576 (named registers only):

=====================  ==================  ====================
Unit                   x range (um)        cells east of 180 um
=====================  ==================  ====================
u_model_update         12.6 to 286.8       137 of 319
u_projection           8.9 to 167.2        0 of 793
u_adder_tree           91.2 to 486.5       801 of 832
=====================  ==================  ====================

and the west strip held only 661 um2 of cells in its 5,780 um2 of rows.

Tried, each from the same free global placement of the new top netlist:

=======================================================  ===========================================
Method                                                   Result
=======================================================  ===========================================
fence (INCLUSIVE region) from the start                  GPL-0305: the placer diverged (overflow
                                                         held at 0.64)
region after the free placement, cells moved to the      -121.4 ps at global placement, but 11,309
region's nearest point, incremental placement            cells piled at the region's east end;
                                                         -2.0 ns after legalization
the same from random points in the region                -7.5 ns: incremental placement left them
                                                         there
other cells fixed, the spine east of the area and the    GPL-0305 (overflow 1.13) both timing driven
channels blocked, placement from the start               and not
the same after legalizing, spread in x order,            -338.8 ps at global placement, -341.9 ps
-skip_initial_place, timing driven                       after legalization (worst: sum registers)
the same with the adder tree's last sum left free        -71.8 ps at global placement
=======================================================  ===========================================

The last is the flow's now (flow/iora_pue/hooks/place_global.tcl): 1,770 registers, 17,435
cells of their cones and 1,804 other cells that stood in the area, 2,718 um2 spread over
7,408 um2.

Top trial
~~~~~~~~~

The top's stages of the current flow were run on the new top netlist in a build folder of its
own, with the base partition's views of the previous netlist (the new ones did not yet exist;
the boundary is the same, the figures differ by what the partition's timing moved), up to the
routing stage:

=======================  ====================  ====================  ====================
Top, base                first route           second route          this trial
=======================  ====================  ====================  ====================
placement WNS            +28 ps                +24.9 ps              +27.7 ps
after the tree           +4.0 / +1.8 ps        -0.8 / -3.6 ps        +6.5 / -18.9 ps
global route overflow    0                     0                     0
global route setup       -290.0 ps             -456.1 ps             -120.2 ps
global route hold        --                    -97.5 ps              -55.3 ps
=======================  ====================  ====================  ====================

runs/images/iora_pue_base_place_trial.png is the trial's placed top (scripts/layout_png.py).

At global route the worst paths are spread: u_model_update.shifted_sum (-120.2 ps, the long
way from the adder tree's last sum), matrix (-81.2 ps), the monitor (-75.2 ps).

The first detailed route of the trial went from 12,748 violations to 75 in three iterations
(1 h 24 min at 4 threads) and then stopped on a flow bug (the rounds read a variable that the
routing stage does not set), fixed in bb1c6cc.

Not run or unchecked
--------------------

- The top on the new partition views: placement to GDS, ECO, fix stage and sign-off.
- Flat timing and the scan shift simulation on a top of the current flow.
- The narrow top.
