Eighth routing: the narrow partition's second fix round, the base top's routing stage
=====================================================================================

Runs: ``make views gds LEVEL=pue_carrier VARIANT=narrow THREADS=6`` at 80b9a41 from the ECO's
database of ee9c4a5, then ``signoff run signoff/pue_carrier.narrow.toml -j 6 --record``;
``make handoff LEVEL=iora_pue VARIANT=base THREADS=8`` at 45915d7 and again at 2266cb3, side by
side with the partition at 6 threads.

The narrow partition's second fix round
---------------------------------------

The narrow partition's fix stage repairs on the ECO's extracted wires and then routes every net
again, because its incremental reroute had not converged (runs/route-fourth.rst). The full
reroute moves the wires that its repair read: at ee9c4a5 the stage's own timing read +24.5 ps
setup after its repair, and the final stage read -12.0 ps setup at SS and -10.8 ps hold at FF,
with 11 pins over the slew limit and two clock pins at 69 ps (runs/route-seventh.rst).

The fix stage now has a second round (flow/lib/fix.tcl, FIX_ROUND=2; stage 7_refix) for the
levels and variants that flow/physical.mk names in REFIX_TARGETS, today the narrow partition
only. It reads the first round's database with parasitics extracted from it (7_fix.spef),
repairs in the same way, and routes only its touched nets with every other wire in place. An
incremental global route that ends in congestion, or a detailed route left with violations,
stops the flow: routing every net again would undo the round. The final stage reads 7_refix
where the round runs.

The first round ran again under the new script and wrote a database identical byte for byte to
the one of ee9c4a5 (``cmp``), and a trial of the second round on that database, run by hand
before the make run, gave the same database as the make run. The second round:

==========================================  ================================================
Step                                        narrow partition, 6 threads
==========================================  ================================================
clock leaves over 60 ps at SS               2 sized up (lane 0 leaf at 73.7 ps to BUFx16f,
                                            pass_clk leaf at 70.1 ps to BUFx12f)
slew repair                                 7 nets, 1 resized, 1 buffer
setup repair                                15 endpoints, 2 resized, WNS +18.0 ps
hold repair                                 102 endpoints, 118 buffers, WNS +10.0 ps
far loads over 288 ps                       6 buffers, 1 net left above 288 ps
nets routed again                           1,037 (cells moved by legalization included)
detailed route                              1,338 after the first iteration, then 49, 28,
                                            2, then 1 for 17 iterations, then 0; one pin
                                            without access point freed its cell's 5 nets
time                                        47 min
final stage, extracted                      setup +27.4 ps at SS, hold +8.7 ps at FF,
                                            60.78%
==========================================  ================================================

Sign-off of the narrow partition, ``signoff run signoff/pue_carrier.narrow.toml -j 6 --record``
on the make run's database, with the three earlier rows of pue_carrier-narrow taken out of
signoff/pending first::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 74.352 ps (at most 60), g_lane[1].u_lane.product[53]_reg/CLK; 1 of 4662 pins over
            fail slew/shift/TT: 74.352 ps (at most 60), g_lane[1].u_lane.product[53]_reg/CLK; 1 of 4662 pins over
    PASS  frozen       2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL pue_carrier-narrow (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.027978 hold_slack_ns=0.008888 ...

The setup, hold and slew misses of ee9c4a5 are gone. The clock pin that fails is the one that
failed before (69.0 ps then). Its leaf, clkbuf_leaf_52 of lane 0's gated clock, drives three
registers of lane 1 at x = 65 um, clkload490 (a dummy load of the tree builder) beside them, and
g_lane[1].u_lane.product[53] at x = 42.5 um, 22 um away. The fix stage sized the buffer up
twice (BUFx8 to BUFx12f in the first round, to BUFx16f in the second), and the slew at the far
register rose from 69.0 to 74.4 ps: the wire, not the driver, sets it. The cure is the one the
top's tree stage has (dummy loads removed, far registers cut off onto a buffer of their own),
in the partition's tree stage or as a far-sink buffer in the fix stage. Either changes a shared
stage script and so runs both partitions again from that stage; it was not made in this pass.

``make scan-sim LEVEL=pue_carrier VARIANT=narrow`` on that final netlist: 4 chains, 4,662 bits
compared, PASS; the copy with two scan inputs exchanged fails on chains 0 and 1, as it must.

The clock leaf ECO
------------------

A scripted stage after the last fix round, 7_leaf (flow/lib/leaf.tcl, 4b377ad), for the
variants that flow/physical.mk names in LEAF_TARGETS, today the narrow partition only. It reads
the round's database with parasitics extracted from it (7_refix.spef) and gives a register more
than 15 um from its leaf buffer, whose clock pin passes 60 ps at SS, a BUFx4 of its own at the
register, on the leaf buffer's input net. ``make final LEVEL=pue_carrier VARIANT=narrow
THREADS=3``, beside the top's run and CI:

- 7 registers stand more than 15 um from their leaf buffer (15.9 to 28.9 um); 5 of them read
  22.5 to 34.2 ps at SS and were left alone.
- g_lane[1].u_lane.product[53] (24.4 um, 78.2 ps at SS) and u_residual.delay[0][25] (28.9 um,
  61.7 ps) got a buffer each; 6 nets were routed again, 120 violations after the first
  iteration, 8 after the second, 0 at the end (about 50 minutes at 3 threads).
- Final stage, extracted: setup +27.9 ps at SS, hold +8.5 ps at FF.

Sign-off, ``signoff run signoff/pue_carrier.narrow.toml -j 6 --record`` at 4b377ad, with the
row pue_carrier-narrow:clocks taken out of signoff/pending first::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS pue_carrier-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.028189 hold_slack_ns=0.008979 ...

The narrow partition's hand-off (``make handoff LEVEL=pue_carrier VARIANT=narrow``) was written
from this database. The base partition was not run again under the changed fix and final
scripts.

The base top's ECO, begun
-------------------------

The ECO of the base top (2266cb3) started at the end of this pass and was stopped with the pass,
in its full reroute; it wrote no database. Its log up to the reroute:

- Clock balance on the routed wires at SS: the register leaves of clk came at 472.5 to 634.2 ps
  (mean 555.9 ps, due 552.7 ps). 17 pads came out of late branches and 8 went in ahead of early
  leaves, which plans 472.5 to 607.2 ps: the earliest leaf got no pad, since it shares its
  driver with other leaves. axi_clk's leaves stood within 5.5 ps.
- Slew: 94 nets, 94 buffers. 67 ports buffered, 2 memory clock pins on buffers of their own.
- Setup repair on the routed wires: 158 endpoints, 410 cells resized; it ended at -112.5 ps
  with 12 endpoints left, the worst scan_out[31], a core chain's output in the func mode, which
  the SDC gives 400 ps of output delay.
- Hold repair: 588 endpoints, 1,719 buffers, WNS +10.0 ps before the reroute.

What the next pass needs at the top: a detailed route that converges (the ECO's reroute uses the
same rounds that made 130 violations into 1,108), the early leaves that share a driver, and the
core scan outputs, whose wires from the partitions' scan_out pins across the die do not fit
the 600 ps that the SDC leaves them.

The base top
------------

Stage inputs. The top's floorplan ran again on the base partition's new timing views and came
out identical to the previous one, so the later stages counted themselves up to date although
each reads the views. Every stage of the top now counts the partition's views (45915d7), and
placement ran again on them.

=============================  ==================  ==========  ===========================
Stage, base top, 45915d7       setup at SS         hold        note
=============================  ==================  ==========  ===========================
placement                      -49.3 ps            --          50.10%; global route estimate
                                                               -140.6 ps, no overflow
tree                           -77.8 ps            -1.9 ps     50.31%; partition pins within
                                                               2.5 ps after the trim
global route                   -128.1 ps           -56.0 ps    no overflow
=============================  ==================  ==========  ===========================

At placement (ideal clocks) the worst path is func-mode scan data: u_carrier3/scan_out[1] to
the top's scan_out[13], 619 ps through four buffers across the die against 570 ps (the port's
400 ps output delay), where the previous views gave -9.3 ps. After the tree and at global route
the worst paths are the adder tree's carry chains again, u_adder_tree.column_sum[0][68] to
pair_sum[0][88]: at global route the launch register's clock came at 604 ps and the capture
register's at 498 ps. The launch branch carries two max-length buffers of the clock net
(wire14793, wire14794, 63 and 37 ps) and a balance pad (clkbal_1, 84 ps on its input wire),
the capture branch six pads; the data path carries two long wires of 112 and 99 ps. The ECO's
balance on the routed wires is meant for this skew; it has not run on the new views.

Detailed routing. The routing stage's first pass (three iterations, 8 threads beside the
partition) went from 13,421 violations to 2,789, 2,108 and 130 in 1 h 40 min. Its first round
of routing the 99 nets of those violations again took 25 minutes and ended with 1,108, and
the stage would have run eight such rounds. That run was stopped. The top's routing stage now
ends after its first pass (2266cb3): the ECO routes every net of the top again from a new
global route, so the stage's wires serve only the ECO's extraction. The ECO's own rounds use
the same procedure, so the top's detailed route still has no converging end; this is open.
