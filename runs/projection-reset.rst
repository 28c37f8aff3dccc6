Projection range and AXI reset assertion: RTL change after freeze
=================================================================

Runs: the bench of the sign-off command on the top (``signoff run signoff/iora_pue.toml --only
lock,design,bench,coverage,mutants``) on the RTL of commit 9d6976b and on the changed RTL, and
the top's synthesis before and after. The change is made for failing bench cases, listed below.

Projection returned a zero model
--------------------------------

The reciprocal square root was the first-order expansion around a norm of 1, ``y = (3 * 2^28 -
n) >>> 15`` clamped at 0. For an input norm m it returns a norm of m(3 - m^2)/2, which falls
below 0.5 from m of about 1.53 and is exactly zero from sqrt(3) up, while ``MODEL_FAULT`` covered
only n below 2^26. The set ``projection_range`` (eight full-scale blocks of X_x = E_x = -128 -
128j with S_m = 0) gives pa.re = -32768 and n = 2^30 in every bin. On the old RTL::

    ERROR [play] edge 1268 (cycle 1051): pass 0 bin 0: monitor expected 000000000000c000 got 0000000000000000
    ERROR [play] edge 1268 (cycle 1051): pass 0 bin 0: monitor word 0000000000000000 has norm 0, more than 2^17 from 2^28

The new projection brings n into [1, 4) by an even power of two and interpolates 1/sqrt between
65 table nodes (the specification, Shared model update). It keeps seven cycles: the range
select and table look-up take the old scale cycle, the interpolation multiply (10 by 10 bits)
takes the cycle of the old product sum, and the result cycle adds the two partial products,
rounds and shifts. The update loop stays at 20 cycles, so the partition's schedule is unchanged.
The scale is within 2^-13 of 1/sqrt(n) over every node and fraction, and exact at n = 1 (model
test ``test_scale_error``). Every data set's expected taps and monitor words change, since a
norm near 1 is now restored to within rounding rather than to the first-order error.

AXI ready signals fell between edges
------------------------------------

``u_core_reset_axi_sync`` and ``u_axi_reset_sync`` cleared both their flops at once, and their
outputs fed the slave's ready decode and the ``*_taken`` terms of its handshake registers. A
``rst_n`` falling late in an ``axi_clk`` cycle dropped ``s_axi_arready`` within the cycle, so a
master that samples it high at the edge counts a read that the slave does not hold. The run
``reset_handshake`` (a read of STATUS or a write of TIMEOUT offered while ``rst_n`` falls 0.3 to
1.7 ``clk`` cycles before an ``axi_clk`` edge, 30 cases) on the old RTL::

    ERROR [read offered at A + 0, rst_n 0.3 clk cycles before A] edge 305 (cycle 88): AXI ready or valid output changed 1.700 ns after the last rising axi_clk edge (awready 0 wready 0 arready 0 bvalid 0 rvalid 0)
    ERROR [read offered at A + 0, rst_n 0.3 clk cycles before A] edge 307 (cycle 90): handshakes at edge 306 (AW W AR B R): master saw 00100, slave sampled 00000
    ERROR [read offered at A + 0, rst_n 0.3 clk cycles before A] edge 2306 (cycle 1795): AXI transfer (write 0 to 010, read 1 of 014) not finished after 1000 axi_clk cycles

In zero-delay simulation the bench's master samples the ready after it fell, so the lost read
shows as the change between edges and the master's and slave's views of edge 306 disagreeing.
The AXI reset's synchronizer had the same structure and reached the D inputs of ``request`` and
its address and data registers through their synchronous reset, which cannot show in zero-delay
simulation.

Both synchronizers on ``axi_clk`` are now two flops without a clear (``pue_reset_sync`` with
``ASYNC_ASSERT`` clear), so the slave's resets are asserted and released at ``axi_clk`` edges.
The ready signals drop at A + 2 after the first edge A that samples the reset low, and BVALID
and RVALID at A + 3 under an AXI reset. The output flops are named ``axi_reset_sync_n`` and
``core_reset_axi_sync_n``, so that the scan insertion keeps them off the chains with the other
synchronizer flops.

Reset crossings
---------------

The reset entries of the sign-off configuration now name their destinations, ``to =
["*reset*sync*"]``, the synchronizers' own flops. The crossings check was run with them
(``--only crossings``) on two databases that hold only the linked synthesized netlist, one of
9d6976b's RTL and one of the changed RTL, with the base partition's views of this session::

    9d6976b  FAIL  crossings    4 of 6 items passed
             fail unlisted/func: 2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous)
             to axi_reset_n_reg (clk), rst_n (asynchronous) to core_reset_axi_n_reg (clk)
    changed  PASS  crossings    6 of 6 items passed

The old netlist fails only because the second flops of its AXI synchronizers carry the names of
their output nets (``axi_reset_n``, ``core_reset_axi_n``), which the narrowed entries do not
match. The check lists where a reset pin lands, and it does not follow the output of an
asynchronously cleared flop, so it cannot report the paths of the fault itself (the cleared
synchronizer output into the ready decode and into the D logic of ``request`` and its address
and data). That stays open as a limit of the check, and the netlist check
``make reset-fanout`` (scripts/reset_fanout.py) stands in: every output of a flop with an
asynchronous clear or set may reach only flop D inputs, through buffers and inverters.

The new output flops are named ``axi_reset_sync_n`` and ``core_reset_axi_sync_n``, and the top's
scan insertion leaves every flop whose name matches ``*reset*sync*`` off the chains. The scan
stage of this session's top run left exactly the six synchronizer flops off::

    scan: 3350 flops swapped, 6 left off the chains

Bench and synthesis
-------------------

=====================================  ==================  ==================
Figure                                 Before (9d6976b)    After
=====================================  ==================  ==================
bench runs on the new tests            fail                pass
top cells after synthesis              23,799              25,554
top cells without buffers and ties     22,666              24,293
top flops                              3,322               3,356
top SLVT share after synthesis         22.2%               21.7%
=====================================  ==================  ==================

The projection's new cells are the table (64 entries of 17 and 10 bits), the interpolation
multiply, the wider scaling multiply (9 bits of scale in the high product) and the variable
shift of the result.

Layout of the new netlist
-------------------------

The build folder was empty at the start, so the base partition was built again from its
synthesis (flow of ccc42d0, 8 threads). Its final flow figures equal those of the build of
cda98ec, and the whole sign-off run on it (not recorded, run during the top's trial; the
partition's files are those of 4685f07) gives::

    SIGNOFF PASS pue_carrier-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup +16.6 ps at SS, hold +8.9 ps at FF, 57.31%, 0 router violations, record 16 of 16

The top was laid out from the netlist of ccc42d0 on those views (build of 5505024):

=================================  ===========  ==========  ===========================
Stage                              setup (SS)   hold        note
=================================  ===========  ==========  ===========================
placement                          -45.6 ps     --          50.54%, estimate 0 overflow,
                                                            -250.6 ps
tree                               -142.0 ps    -8.5 ps     50.74%
routing stage's global route       --           --          9,747 overflow, stopped
=================================  ===========  ==========  ===========================

At 45915d7, on the netlist before, the same stages read -49.3 ps (estimate -140.6 ps), -77.8 ps
and a global route of 0 overflow at -128.1 ps. The worst paths after the tree are the known
classes (sum[74] at -142.0 ps, pair_sum[0][88], the scan input of column 2); the projection's
interpolation cycle (``u_projection.scale[16]``) reads -26.9 ps at placement.

The routing stage's global route ended with 9,747 overflow (M6 7,580, M5 2,041, M7 125, M4 1),
and the stage stopped, as it must. Its congestion report names one gcell column of the spine at
x = 203.5 um, 9 um east of the keep-out, where the spine's nets that go round the keep-out over
the partitions come back in. The adder tree's cells fill 54.6 um2 of the spine's 70 um2 in the
10 um there, against 36 to 49 um2 further east.

A trial held that 20 um of spine to half density in global placement (a partial blockage, which
the place hook removed before legalization, since the detailed placer leaves the cells inside a
blockage off the rows; that hook edit was not committed). The place stage then read 9,377 overflow at its estimate, -83.2 ps
placed and -360.2 ps at the estimate, so the blockage moved the congestion rather than removing
it. The run was stopped at its tree stage and the change taken back (4685f07).

The routing stage's global route was then repeated by hand on a copy of the tree database, with
the stage's settings, allowing congestion: 10,467 overflow (M6 7,953, M5 2,341, M7 172). Its
2-D congestion report lists only two gcells, both at x = 203.5 um in the spine with one track
over, so nearly all of the overflow arises when the routes are assigned to layers, and M6 (the
horizontal layer over the partitions, at full capacity in the top's settings) takes most of
it. The place stage's estimate, which routes without the clock tree, read 0. Where on M6 the
overflow stands has not been read; that map, layer by layer, comes before the next change.

Not run on the new netlist: the detailed route, ECO, fix and final stages, the top's sign-off,
flat timing, scan shift simulation and the SLVT share of the top's final netlist.
