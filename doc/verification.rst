iora-pue verification plan
==========================

The design is checked at two levels. The reference model in model/ is a bit-exact Python model
of the specification, with its own unit tests. It also writes the vector sets in tests/cases/,
from which the top-level testbench ``iora_pue_tb`` drives the block and checks every tap write,
monitor word and listed register against the model. The bench is written from the specification
and the interface document only, and runs in Verilator.

Vector sets
-----------

Each set is a folder tests/cases/<name>/ written by ``python3 -m model.vectors``. The files are
``$readmemh`` memories, one word a line, and each ends with a marker word of all ones.

=================  ======  =================================================================
File               Width   Word
=================  ======  =================================================================
regs.hex           48      47:32 register offset, 31:0 value; AXI writes made before cycle 0
writes.hex         80      79:48 cycle, 47:32 register offset, 31:0 value; AXI writes made
                           while the set plays, often none
beats.hex          192     191:160 cycle, 159:152 carrier, 144 start flag, 134:128 beat
                           index, 127:0 beat data; sorted by cycle, then carrier
tap.hex            96      expected tap words, pass by pass, carrier 0 to 7, bins 0 to 255
mon.hex            64      expected monitor words, pass by pass, bins 0 to 255
check.hex          96      95:80 register offset, 79:64 unused, 63:32 mask, 31:0 value;
                           registers read after the last pass
meta.hex           32      word 0: passes, word 1: last cycle of the set, then pass cycle 0
                           of each pass
=================  ======  =================================================================

Cycle 0 of a set is the clock edge 200 cycles after the edge at which ``rst_n`` is first
sampled high. A beat with cycle c is presented so that the block samples it at edge c, with
``valid`` high, and every carrier is idle in the cycles that carry no beat. The marker word of
beats.hex has a cycle of all ones.

A timed write in writes.hex starts in the first AXI cycle after the edge of its cycle and must
be answered within 32 cycles. The generator allows timed writes to ``STEP`` only, and rejects a
set in which a pass starts within 16 cycles before the write or 48 cycles after it, so the write
never races a start.

The bench checks that the first tap write of every pass is sampled exactly 20 cycles after the
pass cycle 0 given in meta.hex.

Pass order is the order of pass starts. Within a pass, every carrier writes 256 taps, so tap.hex
holds 2048 words a pass.

Sets
----

================  ===================================================================================
Set               Content
================  ===================================================================================
workload          all eight carriers, N = 2, four passes, blocks back to back, each carrier's next
                  block starting in pass cycle 256
disabled          carrier 3 disabled and still sending, N = 2, two passes
timeout           N = 4, carrier 5 stops after three blocks; the timeout starts the pass without it;
                  carrier 5 then sends its fourth block, counted, and joins the next pass
blockerr          a short block on carrier 1, a long block on carrier 2, a repeated bin on carrier 4;
                  carrier 7 sends 28 valid beats without a start before its first block, which must
                  set no status bit, since no block has ended at its 128th beat since the reset
edge256           N = 1; after the first pass the even carriers start a block in pass cycle 256
                  (counted) and the odd carriers in pass cycle 255 (ignored, followed by a counted
                  block), and after the second pass the other way round
fullscale         N = 8, every input at full scale, so the accumulators saturate
saturation        N = 8, S_r = 0, S_m = 3; the xy term alone, large and with a negative imaginary
                  part, on every carrier for two passes, so the imaginary parts of the xy residual
                  and of the shared b grow positive and tap xy's imaginary part saturates at +2047
                  (in 2042 of 2048 tap words of the first pass and in all of the second)
holdoff           N = 1, ``TIMEOUT`` = 40; the timeout starts a pass without carrier 7, which is seen
                  ready 20 cycles after the decision and starts the second pass exactly 288 cycles
                  after the first; ``STEP`` is written in pass cycle 100 of the first pass, which
                  keeps the old steps, and the second pass uses the new ones
terms             N = 1, S_m = 0; four passes, each with one gradient term alone (xx, xy, yx, yy)
                  from small random spectra, so the low bits of the sum reach the model
cut               N = 1, ``TIMEOUT`` = 500; three times, a timeout pass starts while carrier 7 is
                  in its block, at beats 1, 64 and 111, and the next pass drains the whole block
                  with all eight carriers
forward           N = 2, full-range random spectra; every block on every carrier repeats bins at
                  distances 1, 2 and 3 and once three times in a row, four times a block, and the
                  first beats of the second block repeat the last bin of the first at distance 1, 2
                  or 3 (each over the three passes); ``ERR_REPEAT`` reads 0xFF
projection_range  N = 8, S_r = 4, S_m = 0; every beat carries X_x = E_x = -128 - 128j, so every
                  accumulator's xx.re saturates, pa.re = -32768 and n = 2^30, and every monitor
                  word must be a = -1.0 (0x000000000000C000) with ``MODEL_FAULT`` clear
model_fault       N = 1, S_m = 0, S_r = 15; the first pass turns every bin's model away from the
                  identity. The second cancels a in 61 bins (0 to 3, 200 to 207, 255 and every bin
                  5k + 2), whose norm falls below 0.5, so they must return the identity and set
                  ``MODEL_FAULT``, while the bins between them turn further; 50 of the 61 follow a
                  bin without a fault. The third has no gradient and shows the stored model
================  ===================================================================================

The model's unit tests also cover a small sustained rotation that the shared model must track,
each gradient term alone in the model update, the earliest possible second pass, and a timeout
at every beat of a block.

Bench runs
----------

At most twelve runs, under 40 seconds together in Verilator, each with a watchdog. The partition
does not contain the AXI slave, so only the top runs axi_order and reset_handshake, and it runs
them as one run, and disabled and timeout as one run, to stay within twelve.

Every run checks that each monitor word is of unit norm (a.re^2 + a.im^2 + b.re^2 + b.im^2
within 2^17 of 2^28), that ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` change only in the time step of a rising ``axi_clk`` edge,
and that every handshake that the bench's master counts was also sampled by the slave at that
edge.

========================  ============================================================================
Run                       What it shows
========================  ============================================================================
workload                  sustained traffic over four passes against the model; prints the loop and
                          pass figures and gives the activity for power
reset_core                core reset alone in mid-traffic and mid-pass, a gradient beat and an AXI
                          access in the first cycle after it ends, then the workload again against the
                          model
reset_axi                 AXI reset alone in mid-traffic and in each cycle of an AXI-to-core write and
                          read, an AXI access in the first cycle after it ends
reset_both                both resets together at their minimum length from a random start, then the
                          workload
regs                      the register map: reset values, read and write, byte strobes, W1C, SLVERR,
                          write and read together; after a last core reset, a block start on every
                          carrier one edge before the first edge that can accept it (ignored) and a
                          block from that edge, whose pass must start exactly on time with no
                          ``ERR_SHORT``
disabled                  the disabled set (partition only)
timeout                   the timeout set (partition only)
disabled+timeout          the disabled set, then the timeout set after a core reset (top only)
blockerr                  the blockerr set and its status bits (partition only)
blockerr+model_fault      the blockerr set, then the model_fault set after a core reset (top only)
edge256                   the edge256 set (partition only)
edge256+projection_range  the edge256 set, then the projection_range set after a core reset (top only)
fullscale+saturation      the fullscale set, then the saturation set after a core reset
holdoff+cut               the holdoff set, then the cut set after a core reset; also checks the 288
                          cycles between the first two passes of holdoff
terms+forward             the terms set, then the forward set after a core reset
axi_order                 write data sent ahead of a read whose answer the master waits for before it
                          sends the write address, four times over (the register being written,
                          another register, an unmapped read and an unmapped write); every read is
                          checked against the bench's register model (top only, run with
                          reset_handshake as axi_order+reset_handshake)
reset_handshake           a read of STATUS, and in other cases a write of TIMEOUT with its data,
                          offered at the edge A that first samples rst_n low, at A + 1 or at A + 2,
                          with rst_n falling 0.3, 0.7, 1.0, 1.2 or 1.7 clk cycles before A (30 cases);
                          the address must be taken at A or A + 1, or else at the first address edge
                          after the sweep, and every transfer taken is answered, after the sweep or,
                          for one that the core served before the reset reached the register file,
                          within the idle-core latency with the value from before the reset (top
                          only, after axi_order)
========================  ============================================================================

Every run that plays a set checks that the first register write after the reset is accepted at
exactly the edge that the specification gives for the end of the sweep. The reset_axi run checks
the first address after the AXI reset alone in the same way.

The units that drive single-port macros (``pue_residual`` and ``pue_model_update``) assert in
every cycle that no macro is asked for a read and a write together, so every run of the bench
checks it. The bench itself checks that no tap or monitor output is valid during a reset or the
initialization sweep, and that the AXI slave keeps its address ready signals low during either
reset and the sweep.

AXI order
~~~~~~~~~

The axi_order run follows the AXI4-Lite rules, not one slave's choice. A slave may wait for the
write address before it takes the write data, or it may take the data and answer a read in the
meantime. It must not take the data and then hold a read until the write is complete, because a
master may wait for that read before it sends the address. The iora-pue slave waits for the
write address (iora-pue interface, AXI transfers).

In each of the four cases the master raises ``WVALID`` with its data and holds both until the
handshake. One to three ``axi_clk`` cycles later it raises ``ARVALID`` and waits for ``RVALID``.
The read must be answered within 100 ``axi_clk`` cycles with the register's value before the
write, since the write has no address yet. Only then is ``AWVALID`` raised. The write must answer
OKAY (SLVERR at an unmapped address), and both registers are read back. Responses are held for
up to three cycles before ``RREADY`` and ``BREADY`` to check that the slave keeps them.

A read that times out is reported as an error and the address is sent anyway, so the run ends
with BENCH FAIL well before the watchdog.

Surviving mutants
-----------------

Sign-off's mutant check runs the bench at both levels. A survivor either gets a test that
catches it or an argument here that no input sequence at the ports can show it.

With the tests below (commit 632f484, before axi_order was added), the partition catches 30 of 30
mutants over all modules and 20 of 20 in control logic, up from 28 of 30. The top catches 29 of 30
and 20 of 20, as before, and its one survivor is the equivalent mutant argued below.

=====  ======  ===========================================================  =======================
Level  Number  Mutant                                                       Answer
=====  ======  ===========================================================  =======================
part   1       ``pue_tap_combiner.sv:67``, ``combined[70]`` stuck at 1 in    saturation set
               ``!scaled[13]``, so the positive rail of tap xy's
               imaginary part reads 0 instead of +2047
part   13      ``pue_carrier_ctrl.sv:124``, the next value of               stray beats in blockerr
               ``long_armed`` stuck at 1 outside reset
top    12      ``pue_clock_gate.sv:10``, ``scan_en`` inverted at the SE      equivalent, see below
               pin of ``u_carrier4.u_pass_gate``
top    n/a     ``pue_projection.sv:208``, the identity's assignment to      model_fault set
               ``result`` removed, so a bin whose norm is below 0.5
               keeps the result of the cycle before
=====  ======  ===========================================================  =======================

The last mutant is not in sign-off's sample, so it has no number. The model_fault set catches
it (Identity after a fault).

Identity after a fault
~~~~~~~~~~~~~~~~~~~~~~

For a norm below 0.5 the projection must return the identity and set ``MODEL_FAULT`` (the
specification, Shared model update). Its result register loads in every cycle, so without the
assignment a faulting bin keeps the result of the bin before it, and ``MODEL_FAULT`` is still set.
Only a faulting bin that follows a bin with a result other than the identity tells the two
apart. The regs run's fault pass faults in every bin from the identity model, so there a kept
result is the identity as well, and no pass of the fullscale set faults: its third pass adds
carrier 0 alone to a model of a = -1.0, and the norm is about 1.56.

In the model_fault set's second pass, 50 faulting bins follow a bin whose result is not the
identity. With the mutant, the run blockerr+model_fault fails at the first of them, bin 7 of the
set's second pass, on the monitor word and on the tap word of every carrier. The model test
``test_model_fault_tells_a_kept_result_apart`` shows the same on the model: a projection that
keeps its last result differs in the monitor word of each of the 50 bins, and in the third pass.

Tap saturation
~~~~~~~~~~~~~~

Only the saturation set drives a tap to its positive rail through the imaginary part of a tap
that carries ``b.im``. The fullscale set saturates the accumulators, but its beats give real
gradients only. The saturation set drives the xy term alone with a large negative imaginary gradient at
``S_r = 0``, so the xy residual's imaginary part saturates at +32767 in the first pass and the
projection turns ``b.im`` positive. Their sum is above 32767, and tap xy's imaginary part must
read +2047. With the mutant the same taps read 0, and the bench's tap compare fails.

Long block before the first block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``long_armed`` is cleared by reset and by a block start, and set when a block reaches its 128th
beat. With its next value stuck at 1 it is set from the first cycle after reset, which shows only
when valid beats without a start arrive after the sweep and before any block has started. The
specification ignores such beats and sets ``ERR_LONG`` only after a block that ended at its 128th
beat. Carrier 7 in the blockerr set now sends 28 such beats before its first block, and the check
of ``ERR_LONG`` (0x04) at the end of the set fails on 0x84.

Pass gate test enable at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts the SE pin of the pass clock gate of partition 4. With ``scan_en`` low the
gate is always open, and with ``scan_en`` high it follows ``pass_enable``. The cell passes an edge
when ENA or SE is high in the low phase before it, so in both the design and the mutant the gate
is open in every cycle in which ``pass_enable`` is high, whatever ``scan_en`` does. The two can
differ only in edges taken while ``pass_enable`` is low, that is outside reset and outside the
partition's own pass (pass cycles 0 to 273, where ``pass_active`` is high).

The registers on ``pass_clk`` are the gradient delay line, ``step``, ``current``, ``leak`` and
``residual`` in ``pue_residual``. None has a reset, and each loads from the stage before it or
from ``clk`` registers, with no path from a register back to itself. Their values leave the block
by two routes only:

- the residual write-back, which writes ``residual`` to the banks only when ``residual_valid`` is
  high, while the sweep writes zero instead;
- the tap combiner, which adds ``residual`` to the broadcast word every cycle but drives
  ``tap_data`` with the sum only when the registered ``shared_valid`` is high and with zero
  otherwise.

Both valid signals follow the residual reads of pass cycles 15 to 270, so both uses fall inside
the pass, the last at pass cycle 273. A value used there has passed through at most 15 stages (13
in the delay line, then ``step`` and ``residual``), each loaded at an edge of the same pass, so it
does not depend on what the registers held when the pass began. An edge outside the pass only
changes values that are overwritten before they are used.

The broadcast never reaches the partition outside its pass. The partitions and the top leave
reset on the same edge and end their 128-cycle sweeps on the same edge. A pass needs at least one
ready partition, which needs a counted block of 128 beats after the sweep, so ``pass_start``
never reaches a partition that is still in its sweep, and every partition starts every pass. The
combiner's own check asserts that each broadcast word arrives together with the residual of its
bin, and the 288-cycle hold-off keeps passes apart. No input sequence at the ports of ``iora_pue`` can therefore show the mutant,
in ``func`` or with ``scan_en`` high or toggling. The RTL ties ``scan_out`` low, and the chains that
could show it exist only in the netlist.

At the partition's own ports the inputs are free, so a broadcast word can arrive outside a pass
and put whatever ``residual`` holds on ``tap_data``. The argument rests on the top's timing and
covers the top's draw only.

The same reasoning holds for the SE pin of the top's pipeline gate (``u_pipeline_gate``). Its
registers in ``pue_model_update`` and ``pue_projection`` form a pipeline that carries its own valid
bits, fed by ``read_valid``, which is high only inside the pass and has left the pipeline about 18
cycles before ``pass_active`` falls. Extra edges outside the pass clock zeros into the valid bits and
change only data that every consumer masks: the broadcast and the monitor take ``result`` only
under ``result_valid``, the model write-back writes only under ``result_valid``, and ``fault`` is
gated by ``valid[5]``.

Own checks beside sign-off
--------------------------

Three short checks cover what sign-off does not trace.

- ``make four-state`` runs the top in Icarus from unknown flops and memories. Both resets are
  held for their minimum lengths, and from the first edge that samples ``rst_n`` high every
  single-bit output and every AXI response must be known. The run then plays one block per
  carrier and a pass, twice, and every tap and monitor word under its valid must be known. It
  takes a few seconds. The same bench built with ``grad_c3_data`` left open, and again with
  ``axi_rst_n`` left open, must fail on a data and a control output, so both checks are seen to
  act. Four-state simulation at RTL takes a known branch where an unknown reaches an ``if`` or
  an array index, so a pass does not show that no internal state is unknown. The gate
  simulations from random and all-ones starts cover that.
- ``make scan-sim LEVEL=... VARIANT=...`` traces every chain of the routed netlist from
  ``scan_in`` to ``scan_out`` (at the top, through the partitions), holds the traced lengths and
  clocks to the flow's scan_chains.rpt, and then shifts a random pattern through every chain in
  Verilator with ``scan_en`` high, expecting it back after exactly the chain's length and
  inverted where the length is odd, since the scan flops have only QN. A copy of the netlist with
  the scan inputs of two flops at the same depth exchanged must fail. The kit's flop models have
  no delay, so a flop behind a clock gate would capture a value launched on the same edge; the
  scan flops are therefore simulated as plain clocked models of the kit's function.
- ``make flat-timing VARIANT=...`` links the routed top with the routed partition netlist in
  every copy, reads each level's SPEF, and reports setup and hold at SS and FF, each corner in a
  session of its own, with the clock's insertion delay at the partitions' registers and at the
  top's own. Sign-off reads the top with the partition's timing view, and its clock figures count
  one level's registers only.
