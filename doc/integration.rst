iora-pue chip integration
=========================

``iora_pue`` is delivered as one hard block in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C). It holds eight copies of the partition master ``pue_carrier`` in two rows around a
spine, with the top's own logic and its two model macros in a strip along the west edge. The
chip places and connects the top only. Behaviour behind the ports is in the specification
(doc/spec.rst) and the interface document (doc/interface.rst).

Outline
-------

Both revisions are built from one netlist. They share the height, the rows, the spine, the west
strip and the keep-out, and differ in the partitions' width and the channels between them, so
the east edge moves west by 9.00% of the base width in the narrow revision. The derivation is in
the specification, section Floorplan.

==========================  ==============================  ==============================
Figure                      base                            narrow
==========================  ==============================  ==============================
die (um)                    512.406 x 227.34                466.290 x 227.34
die area, ratio             116,490 um2, 2.25:1             2.05:1
partition (um)              117.504 x 109.08                109.728 x 109.08
channels between columns    4.32 um                         0.432 um
west strip, east margin     24.624 um, 4.806 um             24.624 um, 1.458 um
==========================  ==============================  ==============================

The die-area ceiling of the top is 116,500 um2 (signoff/iora_pue.limits.toml). The die margin
is 1.08 um on every side, and the spine runs from y = 110.16 to 117.18 um (7.02 um).

Partitions
~~~~~~~~~~

Carrier k stands in column k mod 4. Carriers 0 to 3 form the south row in R0, and carriers 4 to
7 the north row in MX, so every partition's pin edge faces the spine. Column k starts at x =
24.624 + k (w + c) for partition width w and channel c.

======  ==========  ===========  =============  ===============  ===============
Column  South (R0)  North (MX)   y (um)         x base (um)      x narrow (um)
======  ==========  ===========  =============  ===============  ===============
0       carrier 0   carrier 4    1.08, 117.18   24.624           24.624
1       carrier 1   carrier 5    1.08, 117.18   146.448          134.784
2       carrier 2   carrier 6    1.08, 117.18   268.272          244.944
3       carrier 3   carrier 7    1.08, 117.18   390.096          355.104
======  ==========  ===========  =============  ===============  ===============

The two model macros (``fakeram7_128x64``) stand in MY against the west edge, one on each side
of the spine.

Keep-out
~~~~~~~~

The keep-out is 30 x 30 um, centred at 35% of the base die width and half the height, at
(179.34, 113.67) um. It stays at this die position in the narrow revision and does not move
with the east edge. It covers the spine over column 1 and reaches 11.49 um into carriers 1 and 5.
The top blocks every layer of the stack over it, every partition master carries a placement and
routing blockage on M1 to M5 at that x along its spine edge, and neither supply grid enters it.
The floorplan check (``make check-floorplan``) fails when anything stands in it.

Pins
----

Signal pins are 0.032 um wide and 0.64 um deep, on M7 at the north and south edges and on M6 at
the west and east edges, at least two tracks (0.128 um) apart. The width must stay at the
layers' minimum, because the rule deck allows no width that is an even multiple of it (M6.W.3,
M7.W.3).

=====  =====  =================================================  ==================================
Edge   Layer  Ports                                              Between revisions
=====  =====  =================================================  ==================================
north  M7     ``tap_c<k>_*`` of carriers k and k + 4 over        identical
              column k
south  M7     ``grad_c<k>_*`` of carriers k and k + 4 over       identical
              column k
west   M6     ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n`` at  identical
              mid-height, ``s_axi_*`` above, ``scan_*`` below
east   M6     ``mon_valid``, ``mon_first``, ``mon_data`` at      same order and height, x moves
              mid-height                                         with the edge
=====  =====  =================================================  ==================================

The north, south and west pins are identical in both revisions. Each north or south pin stands
as near as the track spacing allows to the x of the base partition's pin that its bus drops onto,
and the narrow revision reads the same base positions. Every pin therefore lies in the x span
that its column covers in both revisions, less 2.16 um at each end, which is within the western
91% of the base die:

======  ====================
Column  Pin span, x (um)
======  ====================
0       26.784 to 132.192
1       148.608 to 242.352
2       270.432 to 352.512
3       392.256 to 462.672
======  ====================

The positions are taken from the base partition's abstract when the top's floorplan is built,
so they hold only as long as the partition's pins do. On the west edge the clock and reset pins
sit at mid-height (y = 113.67 um), where the spine starts. The AXI group begins 2 um above
them and the scan group 2 um below. The east pins keep their order and their y in both
revisions, and stand on the east edge at x = 512.406 um (base) or 466.290 um (narrow).

.. include:: pins_top.rst

Supply
------

The block has one domain (``CORE``) with the nets ``VDD`` and ``VSS``. The top's supply pins are
its M7 straps.

===============  ===================================================  ===========
Level            Grid                                                 Supply pins
===============  ===================================================  ===========
``pue_carrier``  M1 and M2 rails (0.018 um) on every row, M5 straps   M5 straps
                 0.12 um wide at a 5.4 um pitch, joined to the
                 macros' M4 stripes
``iora_pue``     the same rails and M5 straps, M6 and M7 straps       M7 straps
                 0.288 um wide at a 10.8 um pitch, M6 joined to
                 every partition's M5 supply pins
===============  ===================================================  ===========

The static drop budget is 3%, shared out as 1.5% a level (the specification, section Power
grid, and ``ir_drop_pct`` in both limits files).

===============  ======  ================================================================
Level            Budget  Measured
===============  ======  ================================================================
``pue_carrier``  1.5%    0.51% base and 0.57% narrow on the first outline (runs
                         pue_carrier-base and pue_carrier-narrow at e524576,
                         runs/route-fifth.rst); on the new outline run pue_carrier-base
                         passed the check, and its figure is not in the records
``iora_pue``     1.5%    not yet measured, since run iora_pue-baseroute could not count
                         180 clock buffers whose supply pins were on no net
                         (runs/route-second.rst) and the top has no final database on
                         the new outline
===============  ======  ================================================================

Power at sign-off was 74.35 mW (base) and 74.39 mW (narrow) for one partition on the first
outline (runs/route-fifth.rst), and 23.2 mW for the top's own share in run iora_pue-baseroute,
before its ECO and the reset change. The whole block's power is not yet measured.

Clocks
------

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) enter at mid-height on the west edge. ``axi_clk`` is
divided from the core clock outside the block, with its rising edges on every other ``clk``
edge, and the chip must deliver it within 20 ps of ``clk`` at the pins. The crossings between
the two are timed as synchronous paths, so the constraints add that skew to the uncertainty
between the clocks.

================================  ========  ========  ========================
Clock                             func      shift     Uncertainty setup, hold
================================  ========  ========  ========================
``clk``                           1000 ps   10000 ps  30 ps, 8 ps
``axi_clk``                       2000 ps   10000 ps  30 ps, 8 ps
between ``clk`` and ``axi_clk``                       50 ps, 28 ps
================================  ========  ========  ========================

The constraints set no source latency. Port budgets count from the mean clock arrival at the
top's registers, so the block's insertion delay lies inside the block. A trunk along the spine
drives the eight partition clock pins from the ``clk`` port, matched within 8 ps, and chains of
buffers at the roots of ``clk`` and ``axi_clk`` bring the top's registers to the partition pins'
mean arrival plus the middle of the partition view's clock tree path. The Liberty views of the
hand-off carry this insertion delay in their arcs from the clock pin.

The top's insertion delay on the new outline is not yet measured, since the top has no final
database. The last measured figure is 554 ps with 118 ps of skew, in run iora_pue-baseroute on
the first outline before its ECO (runs/route-second.rst).

Resets
------

Both resets are low active and asynchronous at the pins. Each pin reaches only the two-flop
synchronizers beside it, whose flops stay off the scan chains. The core's synchronizer on ``clk``
is cleared at once and released at an edge, and two register stages follow it before any logic.
The AXI slave's synchronizers on ``axi_clk`` have no clear, so the slave enters and leaves reset
at ``axi_clk`` edges, and its ready signals change only at those edges.

=============  ==========================================  ==================================
Port           Synchronizers                               Minimum length, clocks running
=============  ==========================================  ==================================
``rst_n``      ``u_core_reset_sync`` on ``clk``, and       4 ``clk`` cycles
               ``u_core_reset_axi_sync`` on ``axi_clk``,
               which closes the AXI slave
``axi_rst_n``  ``u_axi_reset_sync`` on ``axi_clk``         4 ``axi_clk`` cycles (8 ns)
=============  ==========================================  ==================================

The path from each reset pin to its synchronizers is bounded to 500 ps in both modes, and it has
no hold or removal check. No order between the two resets is required. Either may be asserted
alone, and both may be asserted together, as the bench run reset_both does at their minimum
length (the verification plan, doc/verification.rst). The register file resets with ``rst_n``
only.

The first ``clk`` edge that samples ``rst_n`` high after its release is edge R. The core and
every partition leave reset together and run the 128-cycle initialization sweep, during which
gradient beats are ignored and the AXI slave takes no address.

================================================  ==========================================
Event                                             Edge
================================================  ==========================================
``STATUS.INIT_DONE`` rises, first gradient beat   ``clk`` edge R + 131
accepted
first AXI address accepted                        second rising ``axi_clk`` edge after R + 131
                                                  (R + 135 when R + 131 is an ``axi_clk``
                                                  edge)
first AXI address after ``axi_rst_n`` alone       third rising ``axi_clk`` edge after the one
                                                  that first samples it high, core idle
AXI ready signals low after ``rst_n`` or          A + 2, with A the first ``axi_clk`` edge
``axi_rst_n`` is asserted                         that samples the reset low
================================================  ==========================================

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF, in both modes (the
constraints, and the ``[[timing.port]]`` entries of the sign-off configuration and its limits).
A budget is the part of the period used outside the block, counted from the mean clock arrival
at the top's registers. Every minimum delay is 0, and the block repairs its hold against that.
Cell and net delays carry a 5% derate.

=============================  ===  ===========  =========  ==========
Ports                          Dir  Clock        func (ps)  shift (ps)
=============================  ===  ===========  =========  ==========
``grad_c<k>_*``                in   ``clk``      400        400
``tap_c<k>_*``                 out  ``clk``      450        450
``mon_*``                      out  ``clk``      500        500
``s_axi_*``                    in   ``axi_clk``  1100       1100
``s_axi_*``                    out  ``axi_clk``  1100       1100
``scan_in[0]`` to ``[34]``     in   ``clk``      300        4000
``scan_out[0]`` to ``[34]``    out  ``clk``      400        4000
``scan_in[35]``                in   ``axi_clk``  800        4000
``scan_out[35]``               out  ``axi_clk``  800        4000
=============================  ===  ===========  =========  ==========

The core chains' inputs take 300 ps rather than 400, because chains 0 to 31 run from the west
edge straight into the partitions, up to 450 um away. ``scan_en`` has no budget. Each mode holds
it constant by case analysis, so its switch between shift and capture is not timed. The ports
have no signed-off slack yet, since the top has no final database.

Scan
----

The top has 36 chains. Chains 4k to 4k + 3 run from the top's pins straight through partition k,
chains 32 to 34 are the top's own core chains on ``clk``, and chain 35 is its AXI chain on
``axi_clk``. A chain never mixes clock domains. The scan flops have only an inverted output, so a
pattern comes back inverted from a chain of odd length.

There is no test-mode pin. ``scan_en`` high selects the shift mode, and capture runs under the
functional mode's constraints. In shift mode the tester runs both clocks at 100 MHz in phase,
keeping the 20 ps between them, and takes 40% of the period on each side of the scan pins, while
the functional ports keep their budgets. Clock gates take ``scan_en`` on their test enable, and
no reset is bypassed for test.

The chains' lengths on the present netlists are not yet measured at the top. On the routed top
before its ECO (run iora_pue-baseroute, runs/route-second.rst), chains 32 to 34 held 1,071 and
1,072 flops and chain 35 held 108, with 40,874 bits in all, and the scan shift simulation
passed. That netlist predates the reset change, which gave the top 3,322 flops.

Estimates
---------

The memory macros (``fakeram7_128x64`` and ``fakeregfile_128x64``) have a typical Liberty view
only, so the constraints give them a 10% derate instead of 5%. Every setup and hold figure of a
path that reads or writes a macro is therefore an estimate. This covers the partitions'
accumulators and residuals and the top's model banks. The arcs of the partition's timing view
rest on kit cells only, since every partition pin is registered beside the pin. Sign-off counts each macro's
power as a fixed figure from the limits files (3.0 mW for ``fakeram7_128x64``, 4.0 mW for
``fakeregfile_128x64``), so the power and static drop figures rest on those values too.

The kit has no layout for the macros. The GDS keeps them as empty cells, and sign-off takes
them as black boxes by their LEF pins, so the chip must merge their layouts from elsewhere.

Two more sets of figures are estimates until the routed top is signed off:

- The top's timing on the new outline, known at global route only, with -129.9 ps setup and
  -58.6 ps hold before the ECO's repair (run route-sixth iora_pue base, runs/route-sixth.rst).
- The wire delays behind the partition's port budgets, worked out from the slow corner's
  resistance and capacitance per micron (the partition port budgets, doc/budgets.rst).

Hand-off
--------

``make handoff LEVEL=<level> VARIANT=<variant>`` builds the GDS and the timing views of a routed
level, and then collects them in build/handoff/<level>/<variant>. It serves both levels
(``pue_carrier`` and ``iora_pue``) and both revisions, and ``make signoff`` runs it for all four.
A top hand-off builds the partition's views of the same revision first. build/ is a scratch
folder that git ignores, so no hand-off is committed.

===================================  ===========================================================
File                                 Contents
===================================  ===========================================================
``<level>.gds``                      the final layout streamed by KLayout; the top's merges the
                                     partition's own GDS, and the macros are empty cells
``<level>.lef``                      abstract with every occupied layer blocked whole, so the
                                     level above crosses the block only above M7 (top) or M5
                                     (partition)
``<level>_ss.lib``, ``_tt.lib``,     timing views from the functional constraints on the final
``_ff.lib``                          parasitics, one corner a session, without the driving cell
``<level>.v``                        final netlist
``<level>.spef``                     extracted parasitics of the final database
``<level>.func.sdc``,                constraints of each mode as read after the tree, with the
``<level>.shift.sdc``                port delays' reference pins resolved
===================================  ===========================================================

=================  =======  =================================================================
Level              Variant  State
=================  =======  =================================================================
``pue_carrier``    base     final database at 12f1818, run pue_carrier-base SIGNOFF FAIL (26
                            passed, runs/route-sixth.rst)
``pue_carrier``    narrow   final database, not signed off (hold -13.4 ps at FF in the flow)
``iora_pue``       base     routed globally, no final database, so no hand-off
``iora_pue``       narrow   not placed on the new outline, so no hand-off
=================  =======  =================================================================
