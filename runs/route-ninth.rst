Ninth routing: the base partition under the current scripts, the base top's ECO
=================================================================================

Runs, each from the build folder of the ones before:

- ``make gds views LEVEL=pue_carrier VARIANT=base THREADS=6`` at 42f8cfa, then
  ``signoff run signoff/pue_carrier.toml -j 4 --record`` at cda98ec;
- ``make eco LEVEL=iora_pue VARIANT=base THREADS=8`` at 6268e8c, beside the partition, with
  make told to take the partition's views as they were (``-o``), since its recursion into the
  partition would have run the partition's stages a second time at once; the views that the
  partition run then wrote are identical byte for byte to those the ECO read (``cmp``);
- ``make place`` and ``make cts LEVEL=iora_pue VARIANT=narrow THREADS=4`` at cda98ec;
- trials by hand on copies of the base top's routing-stage database, in a build folder of
  their own.

The base partition under the current scripts
--------------------------------------------

The fix and final scripts changed for the narrow partition's second round (ffe477b), so the
base partition's fix and final stages ran again. The fix stage took its first round's path
and routed every net again. Its database gives the same DEF (the GDS stage, which counts the
DEF, found its inputs unchanged), and the three timing views and the abstract are identical
byte for byte to the ones before. Only the SPEF changed, in its date line.

Sign-off on it: SIGNOFF PASS pue_carrier-base, 28 passed (not applicable: frozen, antenna,
rebuilt, levels, faults, record), setup +16.6 ps at SS, hold +8.9 ps at FF; its DRC deck ran
on 36 of the die's 132 windows, as the command draws them. The run took 42 minutes. Its
recorded figures equal the earlier run's, so runs/signoff.csv did not change.

The scan outputs of the top
---------------------------

On the routing stage's database of the base top (45915d7), read on its extracted wires with
the ECO's SDC, the worst scan outputs were::

    scan_out[31]  -103.5 ps    scan_out[12]  -89.2 ps    scan_out[28]  -74.6 ps
    scan_out[13]   -62.1 ps    scan_out[15]  -52.6 ps

The ECO of 2266cb3 had left scan_out[31] at -112.5 ps with 12 endpoints failing. The path of
scan_out[13]::

    367.3   u_carrier3/clk (the partition's clock pin)
    823.1 v u_carrier3/scan_out[1]     455.8 ps, 28.3 fF, 171.3 ps slew
    907.9 v place13241/Y   BUFx16f      84.8 ps, at x = 386 um, 118 um from the pin
    954.6 v wire14809/Y    BUFx16f      46.7 ps, x = 325 um
   1074.9 v wire14208/Y    BUFx16f     120.3 ps, x = 158 um
   1159.8 v wire8620/Y     BUFx16f      84.8 ps, x = 13 um
   1185.5 v scan_out[13]   (required 1123.3)

The partition's scan outputs leave from the last register of each chain, an x1 flop, through
pins on its spine edge at x = 114 to 115 um of its 117.5 um, so the chains of the east column
run about 505 um to the west edge. The partition's view gives 346 ps from its clock pin at
2.9 fF; the 28.3 fF of wire before the first buffer cost 110 ps more. The resizer had failed to
buffer these nets (RSZ-0075, makeBufferedNet failed), and the stretches of 150 to 170 um between
buffers cost 85 to 131 ps each.

The top's ECO hook (flow/iora_pue/hooks/eco_start.tcl) now gives every partition output whose
nearest load stands more than 30 um from its pin a buffer beside the pin (BUFx6f; legalization
puts it in the spine), and puts BUFx12f repeaters at most 60 um apart, on the straight line
between the ends, on every two-pin net longer than 80 um of the scan ports' buffer chains.
Trials on the routing stage's database, before the ECO's repair:

=====================================  ============  ============  ============  ============
Trial                                  scan_out[31]  scan_out[12]  scan_out[28]  scan_out[13]
=====================================  ============  ============  ============  ============
none (routing stage)                   -103.5        -89.2         -74.6         -62.1
buffer beside any output that reaches  -112.5        -67.8         -75.4         +21.0
50 um (493 buffers)
pin buffers (nearest load over 30 um,  +5.2          +13.0         -3.9          +39.0
517) and repeaters on every port's
chain (3,220 on 2,175 nets)
the same, repeaters on the scan ports  +5.2          +13.0         -3.9          +39.0
only (241 on 131 nets)
=====================================  ============  ============  ============  ============

The other ports' long nets cross a partition between its spine-edge pins and the die edge,
where no repeater can stand, so the repeaters are kept to the scan ports. A buffer alone did
not help scan_out[31], whose first buffer already stood beside the pin.

The base top's ECO
------------------

=========================================  ==============================================
Step                                       base top, 8 threads, 6268e8c
=========================================  ==============================================
clock balance on the routed wires          clk leaves 472.5 to 634.2 ps at SS, 17 pads out,
                                           8 in, planned 472.5 to 607.2 ps
partition outputs buffered beside the pin  517
scan chain repeaters                       241 on 131 nets
slew repair                                91 buffers on 88 nets, 6 resized
ports buffered                             67
setup repair                               141 endpoints at -170.5 ps; ends at -15.3 ps
                                           with 2 endpoints, worst sum[71]_reg/D (at
                                           2266cb3: -112.5 ps, 12 endpoints, scan_out[31])
hold repair                                588 endpoints, 1,573 buffers, worst +10.0 ps
nets routed again                          9,695 touched; full reroute of 28,365 nets
global route                               0 overflow, 818,738 um, 3 min 43 s
detailed route                             15,670 after the first iteration (13,421 in the
                                           routing stage), then 5,057, 4,340, 1,242, 802,
                                           523, 439, 364, 309, 219, 58, 36, 33
=========================================  ==============================================

The first three iterations took 29, 36 and 13 minutes; the later ones work only on the boxes
that hold violations, at 1 to 8 minutes each. The count reached 1 after the fifteenth
iteration and stayed there to the pass's end at 64 (four at one iteration), 2 h 44 min after the
stage started. The one left (reports/7_eco_drc.rpt)::

    violation type: Metal Spacing
        srcs: inst:u_model_update.u_model_odd.u_macro net:net15073
        bbox = (17.8000, 122.3460) - (17.8150, 122.3640) on Layer M2

that is, a wire 15 nm from the east edge of a polarization model macro, whose LEF covers its
whole area on M1 to M4 with obstruction. The ECO's round then took the wire of net15073 out and
called the router again, with up to 64 iterations: its first iteration went over the whole die
in about 30 minutes and ended at 8, and from the seventeenth iteration to the fifty-seventh the
count stood at 2. The router's iterations from the fifty-eighth work on the guides' tiles
(``Start 58th guides tiles iteration``), the kind of iteration that had run 57 minutes on one
thread in runs/route-third.rst. It was running when this pass ended, so the ECO wrote no
database. Had it ended with violations, the stage would have stopped as well, since the ECO
writes its database only when the route is clean; a database of the failed route, to read the
violations on, is not kept either.

The narrow top on the narrow partition's final views
-----------------------------------------------------

Placement, 4 threads: 54.71%, -37.9 ps (TNS -42.4 ps), placement overflow 0.0997, the place
stage's global-route estimate 0 overflow at -159.9 ps. The tree stage then stopped::

    clock tree: partition pins 109.6 167.0 224.1 267.6 ps before pads
    clock tree: partition pins 264.0 253.1 259.1 268.7 ps, spread 15.7 ps, pads 17.0 ps each
    clock tree: partition pins 270.1 269.9 282.4 267.7 ps, spread 14.7 ps after trim pass 1
    clock tree: partition pins 283.4 276.2 282.4 267.7 ps, spread 15.7 ps after trim pass 2
    clock tree: partition pins 283.4 276.2 282.2 268.7 ps, spread 14.6 ps after trim pass 3
    FLOW ERROR: partition clock pins still 14.6 ps apart

The trim sizes the last two pads of each column that is earlier than the latest one. Column 2,
trimmed toward 268.7 ps, came out at 282.4 ps: a trial reads the timer on the parasitics of
the untrimmed pads, and here that estimate was 14 ps off, not the 0.8 ps seen on the base top.
Column 2 was then the latest and was not trimmed again, and column 3 has no pads to slow it, so
later passes could only move columns 0 and 1 toward 282 ps. The trim needs to take an
overshooting column back, toward the latest unpadded column, and to read each trial on its own
parasitics.

A trial of that change, run by hand at 3 threads on a copy of the narrow top's placement in a
build folder of its own: every padded column more than 2 ps from the latest unpadded column is
trimmed toward it, and the timer's parasitics are estimated again before each of the 100
size pairs of a column is read::

    clock tree: column 0 last pads BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    clock tree: column 1 last pads BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L
    clock tree: column 2 last pads BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    clock tree: partition pins 268.6 268.7 268.6 267.8 ps, spread 0.9 ps after trim pass 1

The pass took about an hour, since each of its 300 trials estimates the whole top's
parasitics. The hook is an input of the base top's tree stage too, whose later stages were
running, so the change was not made in the flow in this pass, and the narrow top has no tree on
the new outline.
