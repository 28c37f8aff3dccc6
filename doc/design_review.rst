iora-pue design review
======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second review of the plan followed. Each finding below is a case that failed on the plan as
written. The fix is now part of the specification, and the last column names the test or run
that shows it holds. Rows whose run needs the first full layout say so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - After reset the first pass read model, residual and accumulator words that were never
       written, so every tap and monitor word was unknown. A reset mid-pass left half the
       accumulators holding an old sum.
     - A 128-cycle initialization sweep after every core reset (accumulators and residuals to
       zero, model to identity), with ``ready`` low and beats ignored meanwhile. The drain writes
       zero behind each read.
     - Bench runs ``reset_core`` and ``reset_both`` (reset mid-pass, then a full update against
       the model). ``make four-state`` (no tap or monitor bit unknown after reset). Gate
       simulation from random and all-ones starts of the partition's routed netlist in its
       sign-off run, and of the routed top's netlist before its ECO in run iora_pue-baseroute
       (passed).
   * - 2
     - high
     - A masked carrier was still drained into the sum, and a carrier that stopped sending stalled
       the update of all eight.
     - Enable per carrier, a pass on all-ready or on a timeout, members latched at the start, an
       excluded or disabled carrier adds zero and still writes taps, ``MISSED`` records it.
     - Bench runs ``disabled`` and ``timeout`` against the model.
   * - 3
     - high
     - Two rows with a 30 um spine made the spine a channel wider than the 12 um limit.
     - Spine of 12 um or less, the keep-out carved as a blockage in the partition master, model
       macros in a west strip.
     - Floorplan check in CI (channels, keep-out empty, no pin facing it).
   * - 4
     - high
     - The narrow revision could not hold partitions at 56% on the planned die.
     - Outline derived from the narrow revision first, with the base's slack in channels and the
       east margin.
     - Floorplan derivation in the specification from the first synthesis, and the utilization
       check on both placed databases.
   * - 5
     - high
     - A block cut short after 60 beats was already added in place, so "only whole blocks" could
       not be built, and a repeated bin was added twice.
     - A block is exactly 128 beats from its start. The specification states the per-bin outcome
       of short and long blocks and repeated bins, with sticky status bits.
     - Bench run ``blockerr`` against the model and the status registers.
   * - 6
     - high
     - An asynchronous reset cleared a running domain's crossing registers mid-cycle, and the top
       cleared the shared bus two edges before the partitions entered reset.
     - Only the core's synchronizer is cleared asynchronously, and two register stages follow it
       before any logic. The AXI slave's synchronizers have no clear, so its resets are asserted
       at ``axi_clk`` edges (row 49). Equal reset depth at top and partitions. The AXI slave
       holds its address ready signals low during the core reset and the sweep.
     - Bench runs ``reset_core``, ``reset_axi`` and ``reset_both`` (each reset alone, in each cycle
       of an AXI-to-core transfer, both together at minimum length from a random start, an access
       in the first cycle after each reset).
   * - 7
     - medium
     - With one lane, only the even bins were covered, or an 8,192-bit block buffer was needed.
     - One lane takes the even bins of one block and the odd bins of the next, over all four
       macros. A pass then needs 2N blocks.
     - Cell count at both settings from the first synthesis. A bench run at ``LANES`` = 1 only
       if that setting is chosen.
   * - 8
     - medium
     - A 2x2 model stored at 8-bit I/Q wasted half the word on conjugate copies, and updates below
       0.8% of unity rounded to zero.
     - Store a and b at 16-bit I/Q in one 64-bit word. The tap combiner forms the four taps.
     - Model test of a sustained small rotation, and the bench workload against the model.
   * - 9
     - medium
     - ``pass_cycles`` measured between tap writes read 256 even with accumulation paused for 270
       cycles.
     - Measured from the first drain read to the first cycle a block may be accumulated.
       Accumulation resumes in pass cycle 256, and the loop's tail is held in the partition.
     - ``FIGURE pass_cycles`` of the workload run (bounded at 256), and bench run ``edge256``.
   * - 10
     - medium
     - The locked cell counts were twice the planned sizes.
     - No change. The locked count is a ceiling, and ``LANES`` is set against the planned 24,000.
     - First-synthesis cell counts in the README.
   * - 11
     - medium
     - The projection as first budgeted needed 9 to 10 cycles with five serial multiplies.
     - Seven-cycle projection with two multiplies in series. The loop is 20 cycles.
     - Placed timing of the projection at SS, and ``FIGURE loop_cycles`` (bounded at 22).
   * - 12
     - medium
     - The model's read-to-write distance was 8 cycles, so a write met a read in one bank.
     - An odd read-to-write distance for every single-port pipeline (11 for the model).
     - Assertions in ``pue_residual`` and ``pue_model_update``, active in every bench run.
   * - 13
     - medium
     - One full-scale block overflowed a 16-bit accumulator term.
     - Products scaled by 1/8, sums saturating, N at most 8.
     - Bench run ``fullscale`` against the model.
   * - 14
     - low
     - A clock gate closed through reset left the registers behind it unknown.
     - Gate enables forced open during reset.
     - ``make four-state``, from unknown flops through the minimum reset.
   * - 15
     - medium
     - Eight partition macros did not fit the side edges, and a macro turned by 90 degrees had
       vertical supply stripes that no M5 strap could cross.
     - Macros in R0, MX, MY or R180 only, in columns or back-to-back pairs facing the logic.
     - Floorplan check of macro orientation in CI. Sign-off run iora_pue-baseroute on the routed
       top: macros fails only on the cut M5 obstruction of the partition abstract, grid on the
       trunk buffers' supplies (runs/route-second.rst).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 16
     - high
     - A non-member already ready at a pass start kept the timeout running, so a second pass could
       start at pass cycle 257. Its model read of bin 0 then met the first pass's write of bin 248
       in the same single-port bank.
     - Pass cycle 0 of a pass lies at least 288 cycles after that of the previous pass, past the
       last model, residual and tap write (pass cycle 275).
     - Bench run ``holdoff+cut`` (the second pass starts exactly 288 cycles after the first,
       against the model), the model's test of the earliest second pass, and the macro
       assertions in every bench run.
   * - 17
     - medium
     - A timeout pass started while a non-member was halfway through a block. With accumulation
       paused in every partition, the second half was dropped and half the bins held one block
       fewer, with no status.
     - Only members pause. A non-member keeps accumulating and counting through the pass.
     - Bench run ``holdoff+cut`` (timeouts cutting a non-member's block at beats 1, 64 and 111),
       bench run ``timeout``, and the model's test of a timeout at every beat of a block.
   * - 18
     - medium
     - Updating only a and b with the gradient left nothing to average, so a term such as
       S_yy alone moved nothing and half the gradient was lost.
     - The update acts on all four entries of the 2x2 model, and the projection averages the
       conjugate pairs.
     - Bench run ``terms+forward`` (each gradient term alone, with S_m = 0) and the model's
       tests of each term.
   * - 19
     - medium
     - The two clock pins' skew was not budgeted, so a 40 ps late ``axi_clk`` failed hold on a
       crossing that passed block sign-off.
     - The interface limits the pin skew to 20 ps, and the constraints add it to the
       uncertainty between the two clocks.
     - The SDC of each mode (uncertainty between ``clk`` and ``axi_clk``); sign-off run
       iora_pue-baseroute passes sdc, constrained and crossings on the routed top, and its slack
       check fails on other paths (runs/route-second.rst).
   * - 20
     - medium
     - The planned outline gave 48% and 53% at the top level against the required 50% and 55%.
     - The outline is derived from the measured areas at 50% (base) and 55% (narrow).
     - Floorplan section of the specification, and the utilization check on both placed
       databases.

Review after the first full pass
--------------------------------

After the first full pass (both partitions signed off, the top routed globally) the outline and
the core reset distribution were reviewed again, and the routed design was read for faults.
Rows 21 to 24 are the review's findings on the revised plan; rows 25 to 30 are faults of the
laid-out design that changed it.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 21
     - high
     - Narrow partitions at 56% of a 106.92 um tall core are about 111.5 um wide. Four of them
       leave about 15.5 um of the narrow die for the strip, the channels and the margin, too
       little for the 16.72 um model macros.
     - Utilization over the full core at both levels. The spine narrows to 7.02 um, the
       partitions grow to 109.08 um tall, and the strip is 24.624 um. Both masters are laid out
       again with a keep-out blockage 11.49 um deep.
     - Outline derivation in the specification (Floorplan). Placement of both partitions at
       52.05% and 55.79% (runs/outline.rst).
   * - 22
     - medium
     - The top's logic was said to fit the strip and the spine west of the keep-out at 45 to
       50%. Those regions hold about 5,700 to 6,100 um2, so the top's cells would sit at 70 to
       76% there.
     - The top's area is split by unit from the placed netlist, and the strip's units are
       held against its free area.
     - Area table by unit in the specification (Floorplan); placement of the top on the new
       outline (runs/outline.rst).
   * - 23
     - medium
     - A die-area ceiling alone passes a square die, a base built at the narrow outline, and a
       partition at 50.7%.
     - The floorplan check holds the base die's ratio (2.1 to 2.3), the east edge's step
       between the revisions (8.9% to 9.1%) and the utilization bands.
     - ``make check-floorplan`` and ``check-floorplan-broken`` (a square copy of the top fails
       ratio and step).
   * - 24
     - medium
     - A 767 ps reset fan-out leaves about +45 ps in a 1 ns period, so it cannot alone explain
       the -180 ps at global route, whose start points were not read.
     - The global-route worst paths are read in full before and after the reset change.
     - runs/reset.rst (launch and capture clocks and every stage, before and after).
   * - 25
     - high
     - One register drove the synchronous reset of every top register through nine buffers and
       two gates, and every datapath register carried it: the top's worst paths at global route
       started at that register (matrix[74] at -180.1 ps).
     - One reset register per unit at the same depth, and no reset on datapath registers used
       only under a valid bit.
     - runs/reset.rst; four-state simulation; bench.
   * - 26
     - medium
     - A master that sent write data, then a read, and waited for the read before sending the
       write address waited forever, since the slave took the data and then held the read.
     - The slave takes write data only after its address.
     - Bench run ``axi_order`` (doc/verification.rst, AXI order).
   * - 27
     - high
     - The flow's final timing read the base partition 11.7 ps better than sign-off, because the
       SDC's port budgets were bound to a register chosen before the extracted wires were read.
     - The ECO, fix and final stages and the views read the SDC between two reads of the SPEF.
     - runs/correlation.rst.
   * - 28
     - medium
     - The place stage's congestion estimate of the top ran five rounds without the top's layer
       settings and read 31,034 overflow where the routing stage read 0.
     - The estimate reads the routing stage's settings and rounds.
     - runs/outline.rst (top placement, global route 0 at both stages).
   * - 29
     - medium
     - In the narrow partition the keep-out blockage stands over the middle accumulator pair. With
       a 14.04 um port strip the band between them was 2.55 um, the only east-west way there, and
       global routing overflowed (7,429) and then stopped (GRT-0229).
     - An 18.0 um port strip, so the band is 6.5 um.
     - runs/outline.rst (narrow partition placed with no overflow).
   * - 30
     - medium
     - The top's first detailed route left 107 violations: M3 wires beside the straps' off-grid
       via pads and the unbuffered scan enable among them.
     - The top's M5 straps put their M3 pads on the track grid, and the scan enable is buffered
       at placement.
     - runs/route-sixth.rst.
   * - 31
     - high
     - The base partition's last scan register in the lane came 55.1 ps after the port registers'
       mean at SS (limit 50 ps): the lane's clock gate, an ICGx1, drove the lane tree with 144 ps
       of slew.
     - The ECO sizes every clock gate whose output slew passes 60 ps at SS.
     - runs/route-seventh.rst.
   * - 32
     - high
     - scan_out[3] met its chain's last register with no buffer, since the ECO skipped any port
       whose net held a buffer on some branch.
     - The ECO looks at the port's own driver or loads.
     - runs/route-seventh.rst.
   * - 33
     - medium
     - The narrow partition's memory data pin wd_in[11] ended at -13.4 ps hold at FF after the
       fix stage had repaired it to +10 ps, because the full reroute moved the memory's wires.
     - The memories' pins are repaired with 15 ps more hold uncertainty in the ECO and the fix
       stage.
     - runs/route-seventh.rst.
   * - 34
     - high
     - The top's clock leaves stood at branch points away from their registers, carried the tree
       builder's dummy loads, and spread over up to 70 um and across the keep-out; at global
       route the worst setup path was launched 170.6 ps after its capture.
     - Leaf buffers at their registers' centre, leaves cut at 30 um and at gaps, dummy loads
       removed, and the trees balanced again on the routed wires in the ECO.
     - runs/route-seventh.rst.
   * - 35
     - high
     - The narrow partition's fix stage repaired on the ECO's wires and then routed every net
       again, which took setup from +24.5 ps to -12.0 ps and hold to -10.8 ps at FF.
     - A second fix round (7_refix) repairs on the first round's extracted wires and routes only
       its touched nets; the final stage then reads +27.4 ps setup and +8.7 ps hold.
     - runs/route-eighth.rst.
   * - 36
     - medium
     - The top's stages after the floorplan did not count the partition's timing views, so a
       floorplan that came out the same let placement stand on the previous views.
     - Every stage of the top counts the partition's views.
     - runs/route-eighth.rst.
   * - 37
     - high
     - The top's detailed route has no converging end: after the first pass of three iterations
       (130 violations) a round of routing the violations' nets again left 1,108.
     - The routing stage ends after its first pass, since the ECO routes every net again; the
       ECO's own rounds are the same procedure and remain open.
     - runs/route-eighth.rst.
   * - 38
     - medium
     - A clock leaf of the narrow partition drives three registers at x = 65 um, a dummy load of
       the tree builder and g_lane[1].u_lane.product[53] 22 um away (74.4 ps slew at TT, limit
       60 ps); the fix stage sizes its buffer up to BUFx16f, which does not help a long wire.
     - A clock leaf ECO stage after the last fix round (7_leaf) gives such a register a buffer
       of its own; the partition's tree stage still leaves far registers and dummy loads on
       its leaves.
     - runs/route-eighth.rst.
   * - 39
     - high
     - The base top's scan outputs missed setup by up to 103.5 ps on the routing stage's wires
       (-112.5 ps after the ECO's repair): the partitions' x1 chain flops drove up to 118 um of
       wire to a first buffer, and the resizer's buffering of the 500 um spine nets failed.
     - The top's ECO buffers every partition output with no load within 30 um beside its pin
       and puts repeaters at most 60 um apart on the scan ports' long spine nets; the ECO's
       repair then ends at -15.3 ps, on a register path.
     - runs/route-ninth.rst.
   * - 40
     - high
     - Rounds of freeing the violations' nets do not suit the top: each call of the router
       spends its first three iterations on every box of the die.
     - The top's ECO and fix stage route in one pass of up to 64 iterations; the ECO went from
       15,670 violations to 1, an M2 spacing to a model macro's edge, which its round did not
       clear; it and the narrow top's pad trim remain open.
     - runs/route-ninth.rst.
   * - 41
     - high
     - The top's ECO route stood at one violation beside a model memory's pin edge: first an M2
       shape 15 nm from the edge, then, with M2 blocked there, an M4 step on a free track
       between two pins whose via stood 45 nm from the memory's wide obstruction. Each call of
       64 iterations held it from about the fourteenth, with later iterations of minutes on one
       thread.
     - M2 is blocked over the memories and their halos; the ECO routes in one pass of 20
       iterations, writes its violations every iteration and keeps a dirty route's database to
       read. M4 blocked over the halo between the pins' corridors (c6c4bee) converged worse;
       M4 blocked on the free tracks only, one track wide over the 72 nm that the spacing
       table asks (1fee30c), ended at one step of the same net 71 nm from the edge, 1 nm into a
       piece; with the clock wires kept (4073ac4), at one shape of the same net inside the
       end-of-line keep-out of a piece's end. Open: the wires of the shared write data run
       along the edge to pins whose drivers stand away from their height. The pieces now end
       56 nm from the edge, so as to block only the pads that break the rule (not yet run).
     - runs/route-tenth.rst, runs/route-eleventh.rst.
   * - 42
     - high
     - The narrow top's tree stage: the pad trim overshot a column it could not take back; the
       balanced register tree came 136 ps later than the partitions need; and the balance
       read arrivals before legalization moved its pads, so the registers spread from 53 ps to
       360 ps at SS after the stage. The tree builder's branch points in the middle of the
       spine and west strip's box add two stretches of about 240 um, and the balance, made at
       SS, leaves 115 ps at FF.
     - In commit 72bdbc9 (merged at 7669653, taken back at 9278732): the trim aims at the latest unpadded column and times each
       trial on its own parasitics (0.9 ps); every column gets whole pads until the partition
       pins meet a late tree; the hook legalizes before it reads; the tree's inner buffers
       stand at their loads' centre. The registers then come within 40 ps at SS and 62 ps at
       FF, the stage ends at -42.8 ps and +9.9 ps. Merged into main (7669653) and taken back
       (9278732): on the base top's placement its balance left 100 ps and its global route
       read -142.0 ps and -115.3 ps, against -128.1 ps and -56.0 ps on main's hook.
     - runs/route-tenth.rst, runs/route-eleventh.rst.
   * - 43
     - high
     - The top's ECO repairs setup and hold on the routing stage's wires, then routes every net
       again; read on its own extracted wires (36954e2) the top is at -259.4 ps setup and
       -60.6 ps hold, against -15.3 ps and +10.0 ps in the ECO. Its hold repair put up to
       seven buffers in series on setup-critical adder paths, and its clock balance was made
       on clock wires that the reroute replaced. The fix stage's incremental global route of
       7,754 nets did not end in 30 minutes.
     - The ECO's and the fix stage's reroutes take out the signal nets' wires only, and a
       clock net keeps its wires unless the stage touched it (4073ac4, 180f69c). The ECO then
       read -216.9 ps and -52.9 ps on its own extracted wires, with the registers where its
       balance planned them. Open: the spread that the balance leaves and the long data wires.
     - runs/route-eleventh.rst.
   * - 44
     - high
     - On global routes the top's register clock spreads over about 140 ps at SS against 40 ps
       at the tree stage: the tree's long upper-level nets are laid out longer than their box
       (+14 to +31 ps each); clktrunk_c2_out runs on 94 um of M2 when critical nets get the
       first claim, which does not keep a clock net in its layer range; and a clock net that
       drives one register among ten buffers counts as a leaf and is routed on M2 and M3.
     - Open. Measured net by net (placement estimate against global route) and recorded.
     - runs/route-eleventh.rst.
   * - 45
     - high
     - The top's ECO repairs on the routing stage's extracted wires, and the timer holds one set
       of parasitics: a net whose pins an edit changes no longer matches its extracted network
       and is timed as an ideal wire, and the resizer timed every net it changed by a wire load
       model with no wire. The ECO's balance pads, partition output buffers and repeaters all
       change long nets, so its repair reported -15.3 ps where its database read -216.9 ps on
       its own wires (4073ac4), and it left a BUFx2 (wire17957) driving 169.5 um.
     - The ECO and the fix stage repair on merged parasitics: extracted for the nets whose pins
       match their extraction, placement estimates for the others, kept up by the resizer
       (2c13f3f fix stage, 565d33f ECO). A trial of the ECO's repair so read ended at -115.9 ps
       with 462 hold buffers (1,573 before); the fix stage at 5646bd8 ended its repair at
       -96.8 ps on the ECO database of 96628b7.
     - runs/route-twelfth.rst.
   * - 46
     - high
     - The ECO's balance takes pads out and puts their loads on the feed net without moving a
       cell, so the feed net kept its routed wires, which do not reach the new loads: three
       clock nets of the ECO database of 96628b7 (net14785, clknet_3_2_0_clk_regs,
       clknet_2_3__leaf_pipeline_clk) had an open, which the detailed router did not report
       and the extraction left out.
     - The SPEF merge lists every net that no longer matches its extracted network, and the
       reroute of the ECO and of the fix stage takes those nets' wires out (5646bd8, 565d33f).
     - runs/route-twelfth.rst.
   * - 47
     - high
     - The top's failing paths on routed wires, by class (4073ac4, 115 endpoints): adder-tree
       carry chains from column_sum into pair_sum spread along the spine (28, -216.9 ps, with
       99.5 ps of clock skew on the worst); the scan outputs of columns 2 and 3 across the die
       (16, -216.4 ps, launched at partition clock pins up to 87.8 ps late); pair_sum into sum
       (11); partitions into column_sum (41, -74.2 ps); scan inputs into partitions (9).
       With the launch and capture clocks made equal, 32 of the 115 would pass.
     - Open. A balance aimed at the latest leaf was tried and made hold and setup worse (trial
       B). The adder tree's operands come from partitions about 190 um apart, so the carry
       chain and its wire share one cycle.
     - runs/route-twelfth.rst.
   * - 48
     - high
     - The projection's reciprocal square root was the first-order expansion around a norm of 1,
       which returns a norm of m(3 - m^2)/2 for an input norm m: below 0.5 from m of about 1.53
       and zero from sqrt(3) up, with ``MODEL_FAULT`` clear. Eight full-scale blocks of
       X_x = E_x = -128 - 128j with S_m = 0 give n = 2^30 (m = 2), so every monitor word and
       every shared tap was zero, and the next pass reset the model to the identity.
     - The norm is brought into [1, 4) by an even power of two and 1/sqrt is interpolated
       between 65 table nodes, within 2^-13 for every norm up to 4 (the specification, Shared
       model update). The projection keeps its seven cycles and the loop its 20.
     - Bench set ``projection_range`` (every monitor word 0x000000000000C000) and the unit-norm
       check of every monitor word in every run; model tests over every node and fraction.
   * - 49
     - high
     - The AXI slave's copy of the core reset was cleared asynchronously and gated the ready
       outputs and the handshake terms through logic, so a ``rst_n`` falling late in an
       ``axi_clk`` cycle dropped ``s_axi_arready`` between edges. A master that samples it high
       at the edge counts a read that the slave never holds, and waits for ever.
     - Both resets of the AXI slave pass two-flop synchronizers on ``axi_clk`` without a clear,
       so they are asserted and released at edges. The ready signals drop at A + 2 after the
       first edge A that samples the reset low, and a transfer taken at A or A + 1 is answered.
     - Bench run ``reset_handshake`` (30 cases) and the checks in every run that the ready and
       response valid outputs change only at ``axi_clk`` edges and that master and slave see
       the same handshakes.
   * - 50
     - low
     - The AXI reset's synchronizer output was also cleared asynchronously and used as a
       synchronous reset, so a reset falling inside the setup window of the edge that raises
       ``request`` could set it while clearing bits of its address or data, and the register
       file could take a word that the master never sent.
     - As for row 49: the slave's reset is a register output of ``axi_clk``, timed as any other
       path. The reset crossing entries of the sign-off configuration name the synchronizers'
       flops as their only destinations.
     - Sign-off crossings check with the narrowed entries.
