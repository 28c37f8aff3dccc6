Runs
====

One row per run that decided something. Times are at SS with placement parasitics and ideal
clocks unless a row says otherwise. Routed rows give sign-off's figures: setup at SS, hold at FF,
both extracted.

================================  ==========  ===========  =========  ========  ======  ==============  =====  ==============
Run                               Commit      Stage        WNS (ps)   TNS (ps)  Hold    Overflow (GR)   DRC    Utilization
================================  ==========  ===========  =========  ========  ======  ==============  =====  ==============
synth-first (pue_carrier)         decf278     synthesis    +256 (1)   0         --      --              --     --
synth-first (iora_pue)            decf278     synthesis    +208 (1)   0         --      --              --     --
place-first pue_carrier narrow    519d9e9     placement    +103.7     0         --      0               --     53.01%
place-first pue_carrier base      519d9e9     placement    +67.7      0         --      0               --     48.53%
place-base pue_carrier base       84bf815     placement    +115.5     0         --      0               --     52.04%
place-first iora_pue narrow       519d9e9     placement    +27.2      0         --      49,931          --     50.38%
place-first iora_pue base         519d9e9     placement    +27.5 (2)  0         --      36,300          --     45.96%
place-base iora_pue base          84bf815     placement    +29.2      0         --      35,866          --     45.92%
route-first pue_carrier base      b4dbb1d     routed (3)   +32.6      0         +0.4    0               11134  56.48%
route-first pue_carrier base      d926af9     routed, ECO  +28.4      0         +4.3    0               0      57.20%
route-first iora_pue base         d926af9     placement    +30.0      0         --      37,864          --     45.91%
route-second pue_carrier base     8ac603d     routed, ECO  +28.4      0         +4.3    0               0      57.20%
route-second iora_pue base        ea8674e     routed (4)   -356.9     --        -42.6   0               2198   86.09% (5)
route-third pue_carrier narrow    3b00c0c     routed, ECO  +29.5      0         -5.4    0               0      58.05%
route-third pue_carrier base      (6)         fix stage    +58.6      0         +8.5    0               0      57.21%
route-third iora_pue base         (7)         global rt.   -456.1     --        -97.5   0               --     45.95%
route-fourth pue_carrier base     bb1c6cc     fix stage    +6.8       0         +1.2    0               0      56.88%
route-fourth iora_pue base        (8)         global rt.   -120.2     --        -55.3   0               --     45.75%
route-fifth pue_carrier base      e524576     sign-off     +11.8      0         +3.0    0               0      56.88%
route-fifth pue_carrier narrow    e524576     sign-off     +38.6      0         +8.2    0               0      57.53%
route-fifth iora_pue base         e524576     global rt.   -180.1     --        -30.9   0               --     45.75% (9)
route-fifth iora_pue narrow       (10)        placement    +6.2       0         --      41,732          --     50.56%
correlation pue_carrier base      d0cb895     final (11)   +11.1      0         +3.0    0               0      56.88%
outline pue_carrier base          0ca1442     placement    +97.2      0         --      0               --     52.05%
outline pue_carrier narrow        0ca1442     placement    +101.9     0         --      0               --     55.79%
outline iora_pue base, A          (12)        placement    -429.9     -4,101.7  --      0               --     50.45%
outline iora_pue base, B          (13)        global rt.   -308.5     --        --      0               --     50.18%
outline iora_pue base, C          (14)        placement    -185.0     -423.1    --      0               --     50.22%
route-sixth pue_carrier base      12f1818     final        +11.5      0         +8.9    0               0      57.27%
route-sixth iora_pue base         12f1818     global rt.   -129.9     --        -58.6   0               --     50.10%
route-seventh pue_carrier base    ee9c4a5     final        +16.6      0         +8.9    0               0      57.31%
route-seventh pue_carrier nrw.    ee9c4a5     final        -12.0      -155.2    -10.8   0               0      60.70%
route-seventh iora_pue base       (15)        global rt.   -89.3      --        -77.6   0               --     50.31%
route-seventh iora_pue base       (16)        global rt.   -60.4      --        -53.7   0               --     50.31%
route-seventh iora_pue narrow     ee9c4a5     placement    -23.5      -26.8     --      0               --     54.70%
route-eighth pue_carrier nrw.     80b9a41     sign-off     +28.0      0         +8.9    0               0      60.78%
route-eighth pue_carrier nrw.     4b377ad     sign-off     +28.2      0         +9.0    0               0      60.78%
route-eighth iora_pue base        45915d7     placement    -49.3      -17.1     --      0               --     50.10%
route-eighth iora_pue base        45915d7     global rt.   -128.1     --        -56.0   0               130    50.31%
route-ninth pue_carrier base      cda98ec     sign-off     +16.6      0         +8.9    0               0      57.31%
route-ninth iora_pue narrow       cda98ec     placement    -37.9      -42.4     --      0               --     54.71%
route-ninth iora_pue base         6268e8c     ECO (17)     -15.3      --        +10.0   0               1      --
route-tenth iora_pue base         36954e2     ECO (18)     -15.3      --        +10.0   0               1      --
route-tenth iora_pue narrow       f73118d     tree (19)    -53.2      -1,313.8  -120.9  --              --     55.08%
route-tenth iora_pue narrow       f73118d     global rt.   -156.3     --        -108.9  0               --     55.08%
route-tenth iora_pue narrow       72bdbc9     tree (19)    -42.8      -253.2    +9.9    --              --     54.90%
route-tenth iora_pue narrow       72bdbc9     global rt.   -129.2     --        -123.5  0               --     54.90%
route-eleventh iora_pue base      1fee30c     ECO (18)     -15.3      --        +10.0   0               5      --
route-eleventh iora_pue base      (20)        ECO, extr.   -259.4     -8,070.8  -60.6   --              --     --
route-eleventh iora_pue base      (21)        global rt.   -142.0     --        -115.3  0               --     --
route-eleventh iora_pue base      4073ac4     ECO (18)     -15.3      --        +10.0   0               3      --
route-eleventh iora_pue base      (22)        ECO, extr.   -216.9     -7,657.7  -52.9   --              --     --
route-twelfth iora_pue base       96628b7     ECO, extr.   -215.6     -7,572.3  -52.3   0               0      50.55%
route-twelfth iora_pue base       (23)        ECO, extr.   -153.8     -6,144.6  -68.0   0               13     --
route-twelfth iora_pue base       5646bd8     fix (24)     -237.1     -3,649.7  -48.3   0               9      --
route-twelfth iora_pue base       565d33f     ECO, extr.   -160.0     -6,929.2  -48.6   0               1      --
projection-reset pue_carrier b.   ccc42d0     final (25)   +16.6      0         +8.9    0               0      57.31%
projection-reset iora_pue base    5505024     placement    -45.6      -212.0    --      0               --     50.54%
projection-reset iora_pue base    5505024     tree         -142.0     -1,335.9  -8.5    --              --     50.74%
projection-reset iora_pue base    5505024     global rt.   --         --        --      9,747 (26)      --     50.74%
projection-reset iora_pue base    69810c2     placement    -83.2      -116.1    --      9,377 (27)      --     50.46%
route-thirteenth pue_carrier b.   cee3fca     final (28)   +16.6      0         +8.9    0               0      57.31%
route-thirteenth iora_pue base    cee3fca     placement    -45.6      -212.0    --      0               --     50.54%
route-thirteenth iora_pue base    cee3fca     tree         -142.0     -1,335.9  -8.5    --              --     50.74%
route-thirteenth iora_pue base    6d45df3     global rt.   --         --        --      10,467 (29)     --     50.74%
route-thirteenth iora_pue base    6d45df3     global rt.   --         --        --      6,823 (30)      --     50.74%
route-thirteenth iora_pue base    (31)        tree         -77.8      -471.2    -1.9    0 (29)          --     50.31%
route-fourteenth iora_pue base    (32)        placement    -262.4     --        --      20,693 (33)     --     --
route-fourteenth iora_pue base    (32)        placement    -365.7     --        --      -- (34)         --     --
route-fourteenth iora_pue base    9c8a456     global rt.   --         --        --      0 (35)          --     50.74%
route-fourteenth iora_pue base    9c8a456     global rt.   --         --        --      6,854 (36)      --     50.74%
route-fourteenth iora_pue base    9c8a456     global rt.   --         --        --      10,432 (37)     --     50.74%
route-fourteenth iora_pue base    9c8a456     placement    -45.6      -212.0    --      0               --     50.54%
route-fourteenth iora_pue base    9c8a456     tree         -142.0     -1,335.9  -8.5    --              --     50.74%
route-fourteenth iora_pue base    9c8a456     global rt.   -276.3     -5,000.4  -97.3   0 (38)          --     50.74%
route-fourteenth iora_pue base    9c8a456     routed (39)  --         --        --      0               1414   50.74%
route-fifteenth iora_pue base     638af7c     ECO (40)     -150.3     -6,745.4  +10.0   4,191           --     --
route-fifteenth iora_pue base     (41)        global rt.   -276.3     -5,000.4  -97.3   0               --     50.74%
route-fifteenth iora_pue base     (42)        tree         -117.0     -1,326.0  -8.5    --              --     50.74%
route-fifteenth iora_pue base     (42)        global rt.   -300.6     -5,521.4  -58.5   10,622          --     50.74%
route-sixteenth iora_pue base     0c06961     ECO (43)     -150.4     -11,676   +10.0   4,357           --     --
route-sixteenth iora_pue base     (44)        global rt.   --         --        --      8,355           --     --
route-sixteenth iora_pue base     (45)        tree         -141.9     -1,367.9  -9.9    --              --     50.69%
route-sixteenth iora_pue base     (45)        global rt.   -292.1     -9,237.5  -220.9  0               --     50.69%
route-sixteenth iora_pue base     (45)        routed (39)  --         --        --      0               1247   50.69%
route-sixteenth iora_pue base     62fdfef     tree         -144.9     -1,252.8  -9.9    --              --     50.69%
route-sixteenth iora_pue base     62fdfef     global rt.   -184.2     -3,222.8  -25.3   0 (46)          --     50.69%
route-sixteenth iora_pue base     62fdfef     routed (39)  --         --        --      0               1125   50.69%
route-sixteenth iora_pue base     62fdfef     ECO (47)     -200.0     -7,559.1  +10.0   5,304           --     --
route-sixteenth iora_pue narrow   7b17a47     placement    -157.6     -1,236.9  --      0               --     54.97%
route-seventeenth iora_pue base   6652c97     tree         -144.9     -1,252.8  -9.9    --              --     50.69%
route-seventeenth iora_pue base   6652c97     global rt.   -184.2     -3,222.8  -25.3   0 (48)          --     50.69%
route-seventeenth iora_pue base   6652c97     routed (39)  --         --        --      0               1125   50.69%
route-seventeenth iora_pue base   (49)        global rt.   --         --        --      0               --     50.69%
route-seventeenth iora_pue base   (50)        global rt.   --         --        --      6,700           --     --
route-seventeenth iora_pue base   (51)        global rt.   --         --        --      0               --     --
route-seventeenth iora_pue base   (52)        global rt.   --         --        --      10,248          --     --
route-seventeenth iora_pue base   (53)        global rt.   --         --        --      9,507           --     --
route-seventeenth iora_pue base   7cbbd7d     global rt.   --         --        --      0 (54)          --     --
route-seventeenth iora_pue base   7cbbd7d     ECO (55)     -140.8     -3,332.7  +10.0   --              --     --
route-eighteenth pue_carrier b.   e58a895     final        +16.6      0         --      0               0      57.31%
route-eighteenth iora_pue base    e58a895     tree         -144.9     -1,252.8  -9.9    --              --     50.69%
route-eighteenth iora_pue base    e58a895     global rt.   -184.2     -3,222.8  -25.3   0 (56)          --     50.69%
route-eighteenth iora_pue base    e58a895     routed (39)  --         --        --      0               1125   50.69%
================================  ==========  ===========  =========  ========  ======  ==============  =====  ==============

(1) Register to register with no wires. (2) Placed with partition views one netlist older.
(3) The flow of that commit with the final stage reading 7_route, before 7_eco existed.
(4) The routed database before the ECO, signed off as variant baseroute. (5) Sign-off's figure,
which counts the partitions' area. (6) ca2969e, the fix stage on the ECO database of 8ac603d.
(7) Pins of minimum width, 25 um sink clusters, critical nets first; detailed route stopped.
Flow estimate at global route. (8) Trial of 44d692a in a build folder of its own with the
partition views of the previous netlist; flow estimate at global route. (9) Placed; flow
estimate at global route. (10) e524576 with the west cell put back (flow/iora_pue/hooks/place_global.tcl,
committed after it); its tree stage stopped.

(11) The final stage of 1e6789f run by hand on the database of e524576; sign-off there reads
+11.8 / +3.0 ps, and the flow read +23.5 / +2.7 ps before. (12) The netlist before the reset
change on the new outline, partition views from the base partition's tree database
(estimates). (13) The netlist after the reset change, same views; ideal clocks, since its tree
stage stopped. (14) Flow of 1978db7 on the same netlist and views. (15) Tree stage of 7d7bd95 on
the placement and partition views of 12f1818, in a build folder of its own; flow estimate at
global route, utilization after the tree. (16) The same, with the ECO's clock balance applied on
the global routes and the top routed globally again (trial).
(17) After the ECO's repair, on the routing stage's extracted wires with estimates for the
changed nets, before the ECO's reroute; DRC is the count after the ECO's first detailed-route
pass of 64 iterations.
(18) As (17), with M2 blocked over the model memories; DRC is the count after the ECO's pass of
20 iterations, an M4 spacing at a memory's edge. (19) Commit of the branch narrow-tree, run in a
build folder of its own; flow estimate after the tree stage, hold at both corners.
(20) The ECO database that the run at 36954e2 kept when its route stopped at one violation,
extracted and read by hand in a build folder of its own (flow of 1fee30c). (21) The tree stage
of 7669653 (branch narrow-tree merged, taken back at 9278732) on the base top's placement, by
hand in a build folder of its own, and a global route of it with the routing stage's settings.
(22) The ECO database that the run at 4073ac4 kept (clock nets keep their wires through the
reroute), extracted and read by hand in the same build folder as (20).
(23) Trial A: the ECO's stage script of 96628b7 with its repairs on merged parasitics (the
change of 2c13f3f and 565d33f, without the reroute of the edited nets), in a build folder of its
own; the database it kept at 13 violations, extracted and read by hand. (24) The database that
the fix stage kept when its route stopped at 9 violations, extracted and read by hand in a
build folder of its own.
(25) The base partition built again from an empty build folder (flow of ccc42d0), with flow
figures equal to those of the build of cda98ec.
(26) The routing stage's global route stopped with overflow, so no timing was read. (27) Trial
of 69810c2, the spine east of the keep-out at half density in global placement, with an
uncommitted edit of the place hook that removed the blockage before legalization; the place
stage's estimate; taken back at 4685f07, run stopped at its tree stage.
(28) The base partition built again from an empty build folder, with the figures of (25).
(29) make route-trial TRIAL=stage: the routing stage's global route on the tree database,
allowed to end congested, 20 iterations at 4 threads; no timing read. (30) make route-trial
TRIAL=layers: the same with M2 and M4 derated by 0.5 and 0.3. (31) The netlist of the RTL of
a52625e (before the projection and reset change) laid out with the flow of cee3fca in a build
folder of its own; its trial (29) in the last column but one.

(32) The place hook of 4630263 with runs/patches/place-anchor-west.diff (first row) or
place-anchor-east.diff (second row) applied, the adder tree's and the broadcast's registers held
at their columns during a second global placement; WNS after the place stage's second repair.
(33) The place stage's estimate. (34) Stopped in its estimate's tenth round. (35) make
route-trial TRIAL=long: the stage's settings with 60 rounds, ended after 34 at 4 threads.
(36) TRIAL=layers_long, M2 and M4 derated by 0.5 and 0.3, 60 rounds. (37)
TRIAL=spine_layers_long, the same derates over the spine alone, 60 rounds. (38) The routing
stage at 8 threads, before repair: no overflow after 45 of 60 rounds. (39) The
routing stage's detailed route, its first pass alone (iterations 0 to 3), read from the
router's own count; no extraction or timing of its wires.
(40) make eco at 638af7c (the flow of 9c8a456), 8 threads: the repair's figures on merged
parasitics and the resizer's estimates, after the hold repair; the stage stopped at its global
route, which ended at 4,191 overflow after 60 rounds, with no database. (41) A scratch script:
the routing stage's global route of its tree database with its settings (60 rounds, 4 threads,
SS and FF loaded), timing on the global route's parasitics; it repeats the routing stage's
figures. (42) The tree hook of 638af7c with runs/patches/tree-keepout.diff (a clock buffer across the
keep-out moves to its loads) in a build folder of its own on the placement of 9c8a456, and the
scratch global route of (41) on its tree database: not converged after 60 rounds. Not taken.
(43) make eco at 0c06961 on the routing stage of run route-fourteenth, 8 threads: hold repaired
with the delay cells, then with BUFx2; the repair's figures on merged parasitics after the hold
repair; the global route ended at 4,357 overflow after 60 rounds and the stage kept its database
before the route. (44) make route-trial TRIAL=no_hold on the database of the ECO of 638af7c
before its global route (written by a scratch script), every hold cell taken out, 8 threads.
(45) The tree stage with the delay cells alone (62fdfef without the crossing buffer), in a build
folder of its own on the placement of 9c8a456, and its routing stage: 30 rounds, 23 minutes.
(46) 15 rounds, 7 minutes, 8 threads. (47) make eco at 62fdfef on that routing stage, 12 threads:
the repair's figures on merged parasitics after the hold repair; the global route ended at 5,304
overflow after 60 rounds and the stage kept its database before the route.
(48) Built again from an empty build folder at 6652c97, with the figures of run route-sixteenth;
15 of 60 rounds at 8 threads. (49) make route-trial TRIAL=signal_wires TRIAL_STAGE=7_route: the
routing stage's database with the wires of its signal nets taken out and those of its 331 clock
nets kept, routed again; 16 rounds. (50) make route-trial TRIAL=eco_edits at 6652c97 on the tree
database: the ECO's 554 partition-output buffers and 254 port-chain repeaters, legalized; 60
rounds. (51) A scratch copy of that trial with the partition-output buffers alone; 14 rounds.
(52) The same with the repeaters alone. (53) The same without the buffers on outputs whose only
load is a top port (106 buffers and the repeaters). (54) make route-trial TRIAL=eco_edits with
the repeaters 20 um clear of the keep-out (the hook of 7cbbd7d); 25 rounds.
(55) make eco at 7cbbd7d on the routing stage of (48), 6 threads: the repair's figures on merged
parasitics after the hold repair; its global route had not ended after 36 of 60 rounds when
the record was written.
(56) Built again from an empty build folder at e58a895, with the figures of run route-seventeenth;
15 of 60 rounds at 11 threads, 15 min 37 s.

Records: synth-first.rst, place-first.rst, route-first.rst, route-second.rst, route-third.rst,
route-fourth.rst, route-fifth.rst, correlation.rst, outline.rst,
reset.rst, route-sixth.rst, route-seventh.rst, route-eighth.rst, route-ninth.rst,
route-tenth.rst, route-eleventh.rst, route-twelfth.rst, projection-reset.rst,
route-thirteenth.rst, route-fourteenth.rst, route-fifteenth.rst, route-sixteenth.rst,
route-seventeenth.rst, bench-model-fault.rst, route-eighteenth.rst.
