Third routing: the ECO's reroute, the fix stage, flat timing and the top's second route
=======================================================================================

Runs: ``make gds LEVEL=pue_carrier VARIANT=<narrow|base>`` and ``make gds LEVEL=iora_pue
VARIANT=base THREADS=8`` on the flow of commits 3b00c0c to the fix stage's commit, sign-off runs
``signoff run signoff/pue_carrier.toml -D variant=<narrow|base> --record``, and
``FLAT_CORNER=<ss|ff> VARIANT=baseroute sta -no_init -exit scripts/flat_timing.tcl``. Flow
figures come from build/<level>/<variant>/reports, sign-off figures from
build/signoff/<name>/report.json.

The ECO's reroute
-----------------

The narrow partition's ECO touched 4,463 nets, and its incremental global route stopped on
congestion (GRT-0232) after 20 rounds. The incremental route takes every untouched net's
detailed wires as fixed. The ECO now falls back to a full reroute when that happens: every
signal and clock net loses its wires and gets a new global route with the routing stage's
settings, then a detailed route from scratch. On the narrow partition that took 34 minutes at
4 threads and ended with 0 violations::

    eco: the incremental global route ends in congestion (GRT-0232); every net is routed again
    eco: full reroute, the wires of 27585 nets taken out
    [INFO DRT-0199]   Number of violations = 0.

The new wires moved hold, so the narrow partition's first whole sign-off run (before the fix
stage) failed on small misses only: hold -5.4 ps at FF on 10 scan inputs, one clock pin at
101.5 ps of slew at TT (limit 60), and 12 pins at 352 ps of slew at SS (limit 320), with setup at
+29.5 ps. Its record row was also missing.

The fix stage
-------------

flow/lib/fix.tcl (7_fix) now stands between the ECO and the final database. It reads
parasitics extracted from the ECO's database in a session of their own, sizes up each clock
leaf whose slowest register pin passes 60 ps at SS, runs repair_design and the setup and hold
repairs, and routes only the nets of new, moved and resized cells again. The incremental
global route may end with congestion there, since the detailed route clears the nets left over
or stops the flow; without that allowance the narrow partition's 1,135 nets stopped on GRT-0232
again.

=========================  ===============  ===============
Fix stage                  base             narrow
=========================  ===============  ===============
clock leaves sized up      8                9
hold buffers               15               115
nets routed again          155              1,135
detailed route             0 violations     stopped
=========================  ===============  ===============

On the narrow partition the fix stage's detailed route did not converge: its 64 iterations
went from 4,723 violations to 46, and the first round that freed their nets' wires rose to 1,440
and was at 111 after 13 iterations when it was stopped. The incremental global route had ended
with congestion there, and the router could not clear the regions it left crowded. The narrow
partition has no final database on the current flow; its one sign-off run stands.

The base partition was taken through the fix stage from its ECO database of 8ac603d (the routing
and ECO stages kept with ``make -o``, since their later changes leave a partition's commands as
they were) at commit ca2969e, and its whole sign-off run passes again::

    SIGNOFF PASS pue_carrier-base: 27 passed

================================  ==================  ====================
Base partition, sign-off          before (8ac603d)    after the fix stage
================================  ==================  ====================
setup at SS                       +28.4 ps            +58.6 ps
hold at FF                        +4.3 ps             +8.5 ps
clock slew at TT                  24.2 ps             24.2 ps
utilization                       57.20%              57.21%
power                             74.5 mW             74.5 mW
static IR drop                    0.51%               0.51%
================================  ==================  ====================

The leaves sized up are mostly the buffers of the memory clock pins (63 to 65 ps at SS), which
the check counts among the register clock pins although sign-off's clock slew limit does not
judge memory pins.

The top's second route
----------------------

The first sign-off run of the top (iora_pue-baseroute) had shown two causes that the floorplan
and the tree could fix:

- 2,198 DRC markers of M6.W.3 and M7.W.3: pins of 0.064 um, twice the minimum width, which the
  deck does not allow. Pins are now 0.032 um.
- 113 ps of clock slew on 90 pins: the leaf buffers of clusters that straddled the keep-out
  stood at one end of nets up to 70 um long (for example clkbuf_leaf_92_pipeline_clk at
  x = 161.6 um with sinks to 232.6 um, across the keep-out from 180 to 210 um). Sink clusters are
  now held to 25 um across.

The worst setup paths crossed the keep-out too. The model update's logic spreads some 100 um
along the spine on both sides of it, and its nets go round over the partitions: net _03656_,
59 um between its pins, had guides of 71 um on M7 and 100 um on M6 and 32 fF, and its AND3x1
driver took 234 ps. The global route now gives the nets of the worst 10% of slack the first
claim on tracks.

=====================  ==============  ==============
Top, base              first route     second route
=====================  ==============  ==============
placement WNS          +28 ps          +24.9 ps
after the tree         +4.0 / +1.8 ps  -0.8 / -3.6 ps
global route overflow  0               0
setup at global route  -290.0 ps       -456.1 ps
hold at global route   -59.5 ps        -97.5 ps
detailed route         0 violations    stopped
=====================  ==============  ==============

The second route was worse at global route, and its detailed route stopped making progress: the
fourth iteration sat at 70% with 71 violations on one thread for 57 minutes (5 h 49 min of CPU
in all) and was stopped. Which tile held it was not found. The critical-nets setting did not
shorten the worst path (matrix[156]_reg at -456.1 ps against -290.0 ps), so the cause of the
setup miss is still the keep-out crossing, which needs the model update's logic on one side of
it or buffered crossings planned before placement. The top has no new routed database, and its
ECO, fix stage and sign-off did not run in this pass.

Flat timing
-----------

scripts/flat_timing.tcl now finds the registers by all_registers and stops on any net that has
loads but no parasitics (3,954 drivers are unannotated, every one without a load: the tree's
dummy loads, two unread address bits and one unloaded clock buffer). It ran on the routed top
before its ECO (variant baseroute, build/iora_pue/baseroute) with the base partition's final
netlist and SPEF read for each of the eight copies:

=====================================  ==================  ===============
Flat, routed top before its ECO        SS                  FF
=====================================  ==================  ===============
setup WNS / TNS (ps)                   -356.9 / -12,374    +107.5 / 0
hold WNS / TNS (ps)                    -38.4 / -222.3      -42.6 / -4,496
partition registers' latency (37,616)  534 to 664 ps       319 to 436 ps
top registers' latency (3,218)         539 to 666 ps       335 to 461 ps
mean, partition less top               -11.9 ps            -8.1 ps
skew across the levels                 131.6 ps            142.1 ps
=====================================  ==================  ===============

The flat run matches the top's own sign-off run on setup (the same matrix path) and hold at FF
(-42.6 ps). Both corners fail, as they should on this database. The partition's registers sit
on average 8 to 12 ps before the top's, so the top's root delay is close to the partition's
tree. The script also fails on a missing netlist (``VARIANT=nonexistent``).

The top's rtl check
-------------------

The 65 registers that differ in run iora_pue-baseroute are not a change of function. Synthesis
keeps register bits that the RTL never reads (request_data[31:20], since no field lies above bit
19, and request_strobe[3]): opt_clean runs before the buses are split into bits, so a bus with
live bits survives whole. Scan stitching then gives the dead bits a reader, and the check finds
registers with no RTL partner. The same check on the synthesized netlist passes, and on the
top's scan database it fails exactly as in the routed run. The monitor's first two stages are
shared with the broadcast registers (equal next states), which the check pairs without trouble.
The fix is to remove the keep attribute before the last opt_clean of flow/lib/synth.tcl and to
list s_axi_wdata[31:20] and s_axi_wstrb[3] as unread inputs. It changes both levels' netlists
(the partition loses 32 unread flops of u_combiner.combined), so it waits for the next full
rebuild.

Not run or unchecked
--------------------

- The top's ECO with the full reroute, its fix stage, final database, GDS and sign-off.
- The narrow partition's fix stage (stopped, see above), final database and second sign-off run.
- The narrow top.
- Flat timing on a top after its ECO.
