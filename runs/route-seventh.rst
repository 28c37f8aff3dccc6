Seventh routing: port skew, port buffers and memory hold in the partition's ECO, the top's tree
=================================================================================================

Runs: ``make handoff LEVEL=pue_carrier VARIANT=<base|narrow>`` from the ECO at d999c49, side by
side at 6 and 4 threads; trials of the top's tree stage and global route on the base top's
placement of 12f1818 (partition views of 12f1818) in a build folder of their own, at 4 threads;
``make handoff LEVEL=iora_pue VARIANT=base THREADS=8`` at 7d7bd95 on the new partition views.

The partition's three misses
----------------------------

Sign-off of the base partition at 12f1818 failed on two items, and the narrow partition's final
timing on one:

- Port skew. g_lane[1].u_lane.product[32], the last register of scan chain 0 and so a port
  register, was clocked 55.1 ps after the port registers' mean at SS (limit 50 ps). Read on
  sign-off's own database and SPEF, the lane's clock gate (u_lane_gate.u_icg, ICGx1) drove the
  lane tree's first buffer with 144 ps of slew and put every lane register about 35 ps late.
  Sized to ICGx2 on the same database, the register came at 288.1 ps against a mean of
  268.9 ps, and setup into the lane did not change (+71.8 ps). The ECO now sizes every clock
  gate whose output slew passes 60 ps at SS; on the routed base partition the lane gate went to
  ICGx3.
- Port buffer. scan_out[3] was driven by its chain's last register, whose net also fed a buffer
  on another branch. The ECO had skipped every port whose net held any buffer. It now looks at
  the port's own driver (an output) or loads (an input); the base partition's ECO buffered 163
  ports (102 before).
- Memory hold. The narrow partition's fix stage had repaired hold to +10.0 ps at every endpoint
  and its final timing found u_residual.g_bank[0].u_low.u_macro/wd_in[11] at -13.4 ps at FF:
  the full reroute after the repair moved the memory's long data wire and its clock wire. The
  ECO and the fix stage now repair the memories' pins with 15 ps more hold uncertainty than the
  other endpoints (23 ps in all), for that session only.

The memory clock buffers are BUFx8 from the ECO on. As BUFx4 their pins saw 63 to 65 ps and
the fix stage sized all eight up after its hold repair; the base fix stage now sizes none.

The top's clock tree
--------------------

At global route the top's worst path at 12f1818 was launched from clkbuf_leaf_63_clk_regs, 50 um
from its 30 registers. The tree builder places a leaf buffer at a branch point of its tree,
legalization had pushed it out of the keep-out, and the net reached its registers with 206.6 ps
of slew. Other leaves spread their registers over up to 70 um of the spine, and seven leaves
carried the tree builder's dummy loads, which held clkbuf_leaf_65 at x = 146 um with its
registers at 202 to 215 um. The trials, on the same placement and views:

=====================================================  ============  ==========  ===========
Tree stage (global route at SS and FF)                 after tree    setup       hold
=====================================================  ============  ==========  ===========
12f1818                                                -73.0 ps      -129.9 ps   -58.6 ps
leaf buffers at their sinks, leaves cut at 30 um       -64.6 ps      -118.3 ps   -48.4 ps
dummy loads removed, leaves also cut at 10 um gaps     -60.5 ps      -89.3 ps    -77.6 ps
the same, then balanced again on the global routes    --            -60.4 ps    -53.7 ps
=====================================================  ============  ==========  ===========

Read leaf by leaf, the arrivals at placement (M5 clock wires) and at global route differ by 24 ps
on average but by up to 82 ps on some leaves, so a tree balanced on placement parasitics spread
its leaves from 540 to 649 ps at global route. One late leaf's path also carried a max_length
buffer of 100 ps. The top's ECO now balances the register trees again on the routed wires at
SS, against the time the tree stage set for the registers (the partition pins' mean arrival
plus the middle of the partition's own tree path): balance pads come out of branches whose every
leaf is late by more than half a pad, from the root down, and early leaves get pads. In the
trial on the global routes this took out 24 pads and put in 3, and took setup from -89.3 to
-60.4 ps; the remaining paths are the adder tree's carry chains along the spine (pair_sum to
pair_sum and sum), which the ECO's repair works on. The trial is a flow estimate on global
routes, not an extracted figure.

The partitions again
--------------------

Both partitions ran from the ECO at d999c49. The base partition's fix stage first rerouted the
touched nets incrementally and stayed at 179 and then 180 violations through two rounds of 64
iterations (Lef58EolKeepOut and shorts on M2 and M4 between rerouted nets and the wires left in
place). That run was stopped, and the fix stage now routes every net again on both revisions
(ee9c4a5), as the narrow one already did.

===========================  =============================  ==============================
Stage (flow, SS and FF)      base                           narrow
===========================  =============================  ==============================
ECO                          ICGx1 to ICGx3 on the lane     no gate over 60 ps, 12 memory
                             gate, 12 memory clock          clock buffers, 181 ports
                             buffers, 163 ports, +11.7 ps   buffered, full reroute,
                             setup, 0 violations            0 violations
fix stage                    21 hold buffers, no leaf       1 leaf sized up, 12 far-load
                             sized up, full reroute,        buffers, full reroute,
                             0 violations, 57.31%           0 violations, 60.70%
final, extracted             +16.6 ps setup, +8.9 ps hold   -12.0 ps setup, -10.8 ps hold
===========================  =============================  ==============================

Sign-off of the narrow partition, ``signoff run signoff/pue_carrier.narrow.toml -j 3 --record``
at ee9c4a5::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 11 pins over; worst _39024_/A 0.3541 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed
            fail setup/func/SS: -0.011992 ns (at least 0), u_accum.hit_bypass[1]_reg/QN to u_accum.g_pair[1].u_low.wdata[49]_reg/D; 14 of 9936 endpoints miss
            fail hold/func/FF: -0.010801 ns (at least 0), g_lane[1].u_lane.g_term[2].imag_second[9]_reg/QN to g_lane[1].u_lane.product[98]_reg/SI; 16 of 9936 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 69.001 ps (at most 60), g_lane[1].u_lane.product[53]_reg/CLK; 2 of 4662 pins over
    PASS  frozen       2 of 2 items passed
    SIGNOFF FAIL pue_carrier-narrow (not signed off): 26 passed; failed: slack, clocks, electrical

The memory pins that failed before now pass. The new misses come from the fix stage's full
reroute: it repairs on the ECO's extracted wires and then replaces every wire, so part of its
repair is read on wires that no longer exist. The port-skew item passed on both partitions
(the narrow partition's lane gate was below 60 ps and kept its size). The [frozen] check of the
narrow configuration (ports and pin order against the base partition's final layout) passes.

Sign-off of the base partition, ``signoff run signoff/pue_carrier.toml -j 8 --record`` at
ee9c4a5 with the two rows of the earlier misses taken out of signoff/pending (a first run with
them still listed failed only on those rows, since nothing failed under them)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS pue_carrier-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The narrow top
--------------

``make place LEVEL=iora_pue VARIANT=narrow THREADS=4`` on the narrow partition's new views:
54.70% of 104,513 um2, -23.5 ps placed, no overflow in the place stage's global route estimate
(-169.9 ps there). ``make check-floorplan LEVEL=iora_pue VARIANT=narrow`` passes on it: die
466.290 x 227.340 um, the east edge 9.00% of the base width west of the base revision's, the
keep-out empty and blocked at the same die position, 2,185 pins on their edges, 4 of 4 chains,
no channel wider than the 7.02 um spine. The picture is runs/images/iora_pue_narrow_place.png.

The base top's trial detailed route (on the trial tree above, 8 threads beside the partitions'
runs) ended its first iteration with 12,808 violations after 35 minutes, against 13,076 on the
first outline, and was stopped in its second to give the partitions' runs the cores.

Not run in this pass: the base top's ECO (so the clock balance on extracted wires), fix, final
and sign-off; the narrow top's routing; flat timing; the scan shift simulation of either top;
the pin comparison on final top layouts.
