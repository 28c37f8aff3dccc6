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
