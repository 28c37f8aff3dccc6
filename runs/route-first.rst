First routed partition, and the top's clock tree
=================================================

Run: ``make handoff LEVEL=pue_carrier VARIANT=base THREADS=8`` on the flow of commit d926af9
(the 7_eco stage at 6 threads), then ``signoff run signoff/pue_carrier.toml -j 6 --record``,
which wrote runs/signoff.csv. Flow figures
are from build/pue_carrier/base/reports, sign-off figures from
build/signoff/pue_carrier-base/report.json.

Partition, base revision
------------------------

=============  =======  ======  ============  ===========  ================================
Stage          Cells    Util.   Setup (ps)    Hold (ps)    Routing
=============  =======  ======  ============  ===========  ================================
5_place        27,595   52.04%  +115.5 (SS)   --           GR overflow 0
6_cts          32,281   55.50%  +39.4         -4.2         --
7_route        73,168   56.48%  +24.6 (GR)    +3.8 (GR)    GR overflow 0, DRT 0 violations
7_eco          73,179   57.20%  --            --           DRT 0 violations
sign-off       32,907   57.20%  +28.4 (SS)    +4.3 (FF)    0 router violations, 0 DRC
=============  =======  ======  ============  ===========  ================================

Cells from 7_route on include filler and decap cells; sign-off's count leaves them out. The
detailed route of 7_route took 31 minutes at 8 threads, and 7_eco's 21 at 6.

The first whole sign-off run, on the database before 7_eco existed, failed on five things:

- The scan enable drove 4,698 SE pins unbuffered, at 170 ns of slew. Case analysis holds it in
  both modes, so repair never saw the net. 7_eco releases it for repair_design alone, which
  built a tree of 221 buffers.
- 45 clock pins had 78 ps of slew at TT (limit 60). They sat on the six leaves that the memory
  clock pins had been hung on. 7_eco moves each memory clock pin to its leaf buffer's input
  net behind a BUFx4 of its own.
- Three ports met logic with no buffer. 7_eco gives every port whose net holds no buffer one
  beside the pin (68 in all).
- A TIEHI cell drove 256 memory mask pins and one constant flop, at 1.9 ns of slew.
  repair_tie_fanout gives each load its own tie cell.
- 8,117 Min_Area and 2,708 corner-spacing markers, and 10,337 V1 enclosure markers in the DRC
  deck, because the final stage extracted parasitics before writing the database, and
  extraction drops the router's patches. The final stage now writes first. KLayout also joined
  two short path ends into their neighbours and lost the wires, until ``joined_paths`` was set.

After 7_eco every check passes, and the run ends in
``SIGNOFF PASS pue_carrier-base: 27 passed`` (frozen, antenna, rebuilt, levels, goals and faults
have nothing to judge, and record was being written)::

    PASS  slack        setup +28.4 ps (func, SS), hold +4.3 ps (func, FF)
    PASS  clocks       latency 244 ps, skew 79 ps, clock slew 24.2 ps at TT
    PASS  electrical   13 of 13 items
    PASS  drc          0 violations (11,955 markers in rules that stock blocks break too)
    PASS  lvs          every wire, via and pin of the database in the GDS
    PASS  power        74.5 mW, of which 61.4 mW in the memories
    PASS  ir           0.51% static drop
    PASS  mutants      93.3% (28 of 30), 100% of control

The flow's own timing report at 8_final shows -29.8 ps on three scan_in paths, where sign-off
finds +28.4 ps. The flow loads SS and FF in one session, and at_mean_arrival then picks the
register nearest the mean at both corners, whose SS latency is 324 ps against a mean of 244 ps,
so the flow reads port paths about 80 ps pessimistic. Sign-off times one corner a session.

Hold at FF is +4.3 ps. Flat timing reads hold inside a block 4 to 6 ps worse than the block
alone, so this margin may not survive at the top. The ECO's hold repair runs with wire load
estimates on the nets it adds, and did not reach its 10 ps margin.

``make scan-sim LEVEL=pue_carrier VARIANT=base`` passes on the routed netlist: four chains of
1,173 and 1,174 flops, 4,694 bits compared, and the copy with two scan inputs exchanged fails
587 bits on each of its two chains.

The timing views are written one corner a session. Their clock tree path is 281 ps at SS,
208 ps at TT and 168 ps at FF.

Partition, narrow revision
--------------------------

``make gds LEVEL=pue_carrier VARIANT=narrow THREADS=4`` on the same flow placed at 53.01% and
routed clean: 71,756 cells with fill, 57.17% after the tree and repair, global route without
overflow (setup +29.8 ps, hold -2.3 ps there), and no detailed-route violation after 73 minutes
at 4 threads. Its 7_eco stage buffered 149 ports and gave 12 memory clock pins their own
buffers, and its incremental global route of the 4,463 touched nets ran single-threaded for
over 25 minutes without finishing, so it was stopped. The narrow revision has no final database,
GDS or sign-off run yet.

Top, base revision
------------------

The top placed again on the routed partition's views (WNS +30.0 ps at SS, global-route estimate
overflow 37,864), and its clock tree stage failed. The tree builder balances the register tree
against the partitions' 281 ps clock tree path, and did it with a chain of 21 delay buffers ahead
of the register tree, which put the top's registers at 945 ps. The axi_clk tree, which has
112 sinks, sits at 73 ps. The two clocks are related, so every crossing from axi_clk into clk
then misses hold by up to 815 ps, and hold repair stopped at the utilization limit::

    Startpoint: request_data[18]_reg (axi_clk)   Endpoint: cfg_model_shift[2]_reg (clk)
      73.50   request_data[18]_reg/CLK
     583.16   delaybuf_47_clk/Y
     944.89   cfg_model_shift[2]_reg/CLK
    -815.34   slack (VIOLATED)

The next tree is our own trunk for the partitions' clock pins, so that they are clocked about
280 ps ahead of the top's registers without a delay chain, and a matching delay at the root of
axi_clk.

The top's global route still overflows around the keep-out. The measurements behind the
listed cause:

- 564 nets have pins on both sides of the keep-out (x from 178 to 212 um).
- The west strip's logic (model update, projection, sequencer, registers and AXI slave, 14,393
  cells by their fan-in and fan-out cones) has 10,717 cells placed east of the strip. The
  broadcast to four columns, the monitor to the east edge and the column-pair sum of columns 2
  and 3 pull it along the spine.
- Fences for that logic stopped global placement (GPL-0305 and GPL-0307, with inclusive and
  exclusive regions, timing driven or not). Moving the cells into the strip after placement
  left a worst slack of -4.45 ns that repair did not bring back in reasonable time.
- A placement density of 0.78 instead of 0.60 raised the overflow to 40,378. Global-route
  adjustments of 0.05 on M6 and M7 lowered it from 35,866 to 27,009 only.

Not run here: the top's routing, GDS and sign-off, flat timing, the top's scan shift simulation,
and the narrow revision's sign-off.
