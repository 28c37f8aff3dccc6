Tenth routing: the base top's ECO route, the narrow top's tree
================================================================

Runs, each from the build folder of the ones before:

- ``make eco LEVEL=iora_pue VARIANT=base THREADS=8`` at 6c055f0 (M2 blocked over the model
  memories), stopped by hand in its first detailed-route pass, and again at 36954e2 (a pass of
  20 iterations with the violations written every iteration; a dirty route keeps its
  database);
- ``make eco LEVEL=iora_pue VARIANT=base THREADS=8`` at c6c4bee (M4 blocked beside the memories'
  pins), running when this record was written;
- ``make route LEVEL=iora_pue VARIANT=narrow THREADS=4`` at 3446494 and f73118d, commits of the
  branch narrow-tree, in a build folder of its own that holds copies of the narrow builds, since
  the tree stage's hook is an input of the base top's tree stage too, whose later stages are
  being built; the 3446494 run was stopped by hand after its tree stage;
- ``make cts LEVEL=iora_pue VARIANT=narrow THREADS=3`` at 72bdbc9 (branch narrow-tree), in a
  second build folder of its own from the same placement, then ``make route`` at 4 threads,
  running when this record was written;
- reads by hand of the stage databases (the narrow top's tree at SS and FF, the failed ECO
  route's wires), in sessions of their own;
- ``make ci`` (through .ci/run, in a fresh clone with an empty HOME, 4 threads) at 36954e2:
  13 passed.

The base top's ECO
------------------

The model memories stand at the west edge with their M4 pins along their east edge; their LEF
covers M1 to M4 with obstruction to the edge. The ECO of 6268e8c had ended at one M2 spacing
violation 15 nm from the east edge of u_model_update.u_model_odd.u_macro, where a V2 via stood
on the M3 track next to the edge. The ECO's hook (flow/iora_pue/hooks/eco_start.tcl) now blocks
M2 over each memory and its halo of 0.54 um, where no standard cell stands and the memories'
pins need no M2.

At 6c055f0 the stage ran as before up to its detailed route (the same clock balance, 517 pin
buffers, 241 repeaters, setup repair to -15.3 ps and hold repair to +10.0 ps, 0 overflow).
Violations after each iteration of the first pass, at 8 threads::

    15,151  4,974  4,389  1,116  535  390  250  115  85  65  12  4  4  1  1 ...

The M2 violation did not come back. From the fourteenth iteration one M4 metal spacing
violation stood, to the fifty-ninth, where the pass was stopped. The first two iterations took
34 and 40 minutes; later, some of the router's guide-tile iterations ran on one thread for
minutes (the forty-fourth 1 min 45 s, the fifty-first 5 min, the fifty-eighth 12 min 44 s). The stage writes its violation report at
the end of the router's call, so the M4 violation's place was not known when it was stopped.

The pass now ends at its twentieth iteration, with no round, and the router writes its
violations after every iteration; a dirty route stops the stage as before but keeps its
database as 7_eco_failed.odb, which feeds no later stage.

At 36954e2 the stage ran the same way to its detailed route and gave the same counts to the
fourteenth iteration (1 violation; the router numbers it 13th, counting from 0), and the same
one to the twentieth: the pass ended at 1, the
stage stopped, and its database was kept. The router's reports after each iteration (the
first is written after its second iteration) hold the violation that was left in every one of
them, and a second one at the other memory's edge in the first eight (net9878, an M4 wire
9 nm from u_model_update.u_model_odd.u_macro at y = 122.076 um), which was then cleared. The
one left::

    violation type: Metal Spacing
        srcs: inst:u_model_update.u_model_even.u_macro net:net14977
        bbox = (17.8000, 94.0800) - (17.8450, 94.1040) on Layer M4

Read on the kept database: net14977 carries hold14984's output to wd_in[20] of both memories.
It runs north on M3 on the two tracks nearest u_model_update.u_model_even.u_macro's east edge
(x = 17.865 and 17.937 um, inside the halo) and steps from one to the other on M4 at
y = 94.092 um, a free track between the pins rd_out[41] (93.996 um) and rd_out[42]
(94.140 um); the via's M4 there stands 45 nm from the edge, short of M4's spacing to the
memory's wide obstruction. The memories' pins stand on M4 tracks (all 138 of each on the
track grid), three tracks apart. The stage took about 2 h 15 min at 8 threads.

The ECO's hook now blocks M4 over the halo beside each memory's pin edge except for a corridor
along each pin's track, as wide as the pin and M4's spacing on each side (139 pieces per
memory), so that M4 comes near the edge only on a pin's track, into its pin. That run
(c6c4bee) had not reached its detailed route when this record was written.

The narrow top's tree stage
---------------------------

Three changes to the top's tree hook (flow/iora_pue/hooks/cts_after_tree.tcl):

- Pad trim: the target is the latest column without pads, which no trim can move; every padded
  column more than a quarter of the match (2 ps) from it is trimmed, early or late, and each
  trial is timed on parasitics estimated again for its sizes. The partition pins came within
  0.9 ps (15.7 ps before the trim; 14.6 ps and a stop at cda98ec).
- A register tree later than the partitions need: the chain at the tree's root can only delay
  the top's registers. At 3446494 the balanced tree came at 607.9 to 632.6 ps against a target
  of 472.0 ps (partition pins at 268.4 ps plus the middle of the view's clock tree path). Every
  column now gets the same number of whole pads until the target reaches the registers, and the
  chain then grows to the new target: 10 more pads put the pins at 434.6 to 435.6 ps.
- Arrivals read on a legal placement: at 3446494 the stage ended at -140.2 ps setup and -207.5 ps
  hold at SS. Read on the stage's database, the registers of clk came at 489 to 849 ps at SS,
  against 588 to 641 ps in the hook, and legalization at the stage's end had moved a cell
  118.5 um: the balance pads, put down on top of the cells beside their children, were moved
  away from them. The hook now legalizes before it reads the arrivals (a trunk pad's size
  trial reads without legalizing).

At f73118d: the balanced tree came at 729.3 to 771.4 ps (89 pads), the partition pins got 19
more pads each and stand at 591.2 to 593.3 ps, the clk registers at 807.1 ps behind 2 chain
buffers, and axi_clk at 808.7 ps behind 28. Read on the stage's database at SS, the 3,223
registers of clk come at 776.8 to 834.1 ps and the eight partition pins at 591.2 to 593.3 ps;
legalization at the stage's end moved no cell more than 17.9 um. The stage ends at -53.2 ps
setup (TNS -1,313.8 ps, u_axi_regs.short_bits[6]_reg/D) and -120.9 ps hold: at FF,
u_model_update.model_word[42]_reg is clocked at 409.4 ps and u_sequencer.timeout_count[0]_reg
at 589.6 ps, while at SS the tree is within 57 ps. The tree is balanced at SS only; its branches
differ in how much of their delay is pads and how much is wire, and the two scale differently
from SS to FF. The hold repair stopped after 34 buffers at -121.4 ps.

The top's register tree itself is the cause of the late tree: the tree builder's branch points
lie in the middle of its sinks' box, which on the narrow top spans the spine and the west
strip, so that clkbuf_1_0_1_clk_regs at (154, 116) drives clkbuf_2_1_0_clk_regs at (23, 226),
which drives clkbuf_2_1_1_clk_regs back at (162, 114): two stretches of about 240 um (275.9 and
258.4 ps at SS, read at 3446494 on the platform's default clock wire estimate). Balancing brings every branch up to the latest.

The routing stage on that tree (f73118d, 4 threads): global route with 0 overflow at -156.3 ps
setup and -108.9 ps hold (flow estimate at global route; the base top read -128.1 ps and
-56.0 ps at 45915d7). Read on the tree stage's database, the registers of clk come at 776.8 to
834.1 ps at SS and at 406.2 to 521.1 ps at FF, and the partition pins at 591.2 to 593.3 ps at
SS and 315.9 to 333.7 ps at FF: the pad trim and the balance, made at SS, hold at SS only.
Its detailed route was running when this record was written.

A fourth change (72bdbc9, tree stage at 3 threads in a build folder of its own, from the same
placement): every buffer of the tree builder that drives no register stands at the centre of
its loads, from the leaves up (257 moves in 8 passes), before the stage's repair buffers the
nets that grow long. The balanced free tree then came at 520.0 to 559.6 ps with 43 pads
(729.3 to 771.4 ps with 89 before), the partition pins needed 5 more pads each and stand at
349.9 ps, and axi_clk's registers came at 550.2 ps behind 18 chain buffers. The stage ends at
-42.8 ps setup (TNS -253.2 ps; the worst are scan_out[12] and scan_out[28], then
u_projection.norm[29]_reg/D at -26.8 ps) and +9.9 ps hold at both corners, after 1,683 hold
buffers; legalization moved no cell more than 13.1 um; 54.90%. Read on its database:

=============================  ==================  ==================
clk at the tree stage's end    SS                  FF
=============================  ==================  ==================
3,223 registers                536.0 to 575.6 ps   262.6 to 324.3 ps
8 partition pins               349.8 to 350.0 ps   185.6 to 203.0 ps
=============================  ==================  ==================

Its routing stage was started at 4 threads and was running when this record was written.

The tree stage's hook is an input of the base top's tree stage, so these changes stand on the
branch narrow-tree and not on main while the base top's stages after its tree are built on the
hook of main. Open for the narrow top: the partition pins are matched at SS only (17.4 ps apart
at FF), and its routing, ECO and sign-off.
