iora-pue specification
======================

iora-pue is the joint-gradient polarization update engine of a 1.6T superchannel coherent
receiver DSP. Eight carrier partitions, one hardened master placed eight times, turn their
carrier's input and error spectra into a 2x2 gradient per frequency bin and accumulate it over a
programmed number of blocks. The top sums the eight gradients, updates a shared polarization
model, projects it back to unitary form and broadcasts it. Every partition keeps a residual of
its own and writes residual plus shared taps to its tap-write port. The target is ASAP7 at
1.0 GHz at the SS corner (0.63 V, 100 C).

Port and register details are in the interface document (doc/interface.rst). The floorplan
figures in the last sections come from the first synthesis.

Levels and names
----------------

============  ===============  ==============================  ===============================
Level         Module           Sign-off configuration          Instances
============  ===============  ==============================  ===============================
top           ``iora_pue``     ``signoff/iora_pue.toml``       one
partition     ``pue_carrier``  ``signoff/pue_carrier.toml``    ``u_carrier0`` to ``u_carrier7``
============  ===============  ==============================  ===============================

The clocks are ``clk`` (core, 1.0 ns) and ``axi_clk`` (AXI4-Lite, 2.0 ns). The resets are
``rst_n`` and ``axi_rst_n``. The modes are ``func`` and ``shift``. The two layout revisions are
the variants ``base`` and ``narrow``, built from one synthesized netlist.

The requirements give the partition as about 24,000 cells, the top as about 19,000 and the whole
design as about 211,000 (counts are estimates). We count each level after synthesis, without
buffers and tie cells, which the later stages add and remove.

============  ==============================  ======
Level         Cells                           Flops
============  ==============================  ======
partition     24,853                          4,662
top           24,293                          3,356
whole design  223,117 (8 x 24,853 + 24,293)   40,652
============  ==============================  ======

The partition is 4% above its figure, the whole design 6% above it, and the top 28% above it,
because its projection and model update are larger than the plan allowed for.

Normal operation
----------------

Each carrier delivers its spectra in blocks. A block is 128 gradient beats, and every beat
carries two bins (2k and 2k+1, k given by ``grad_c<k>_bin``), so one block covers the 256 bins
once. A partition adds the gradient of each bin into its accumulators. When it holds N blocks
(``BLOCKS`` register) it raises ``ready``.

When every enabled carrier is ready, the sequencer starts an update pass. During the pass each
member partition drains bins 0 to 255 in order, one bin a cycle, and all drains are aligned. The
top adds the eight drained words, updates the shared model word of that bin, normalizes it and
sends it back along the spine and to the monitor port. Each partition combines it with its
residual and writes the four taps of the bin to its tap-write port. A pass therefore produces
256 tap writes on every carrier and 256 monitor words.

Accumulation in a member pauses for the 256 cycles of the drain and resumes in pass cycle 256.
The gradient drained in the last cycles is held in the partition's own pipeline, so the
accumulators are never read again for it.

Fixed-point formats
-------------------

All values are two's complement. ``sat_n(x)`` clamps x to the range of an n-bit signed number,
and ``x >>> s`` is an arithmetic right shift, which rounds towards minus infinity. Complex values
are stored real part in the lower half.

================  ======  =================  =========================================
Quantity          Bits    Format             Notes
================  ======  =================  =========================================
spectra X, E      8 I/Q   integer            per polarization x and y
product P         14 I/Q  integer            four products per bin, scaled by 1/8
accumulator A     16 I/Q  integer            saturating, eight terms a bin
drained sum S     19 I/Q  integer            sum of eight partitions
residual R        16 I/Q  Q2.14              four taps a bin
shared model a,b  16 I/Q  Q2.14              1.0 is 16384
tap output        12 I/Q  Q2.10              1.0 is 1024
================  ======  =================  =========================================

Gradient and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~

For one bin with input spectra X = (X_x, X_y) and error spectra E = (E_x, E_y), the gradient is
the outer product G = E X^H, so G_ij = E_i conj(X_j) with i, j in {x, y}. Each term is formed and
scaled exactly as follows::

    P_ij.re = (E_i.re * X_j.re + E_i.im * X_j.im) >>> 3
    P_ij.im = (E_i.im * X_j.re - E_i.re * X_j.im) >>> 3
    A_ij   <- sat_16(A_ij + P_ij)          (real and imaginary parts separately)

A product lies within -4080 and 4096, so one full-scale block cannot overflow a term. Eight
full-scale blocks reach 32768 and saturate at 32767, which the full-scale bench run checks. The
eight terms of a bin form one 128-bit word in the order xx, xy, yx, yy, each real then imaginary,
16 bits apiece (term k in bits 16k+15 to 16k).

Residual update
~~~~~~~~~~~~~~~

The residual holds four complex taps a bin, R_xx to R_yy, in the same order as the gradient word.
A member of the pass updates the residual of each bin with its own drained word D and the
settings S_r (residual step) and L (leakage)::

    leak(r) = 0              if L = 0
              r >>> L        otherwise
    R_ij   <- sat_16(R_ij - leak(R_ij) - (D_ij >>> S_r))

A partition that is not a member, or is disabled, leaves its residual unchanged.

Shared model update
~~~~~~~~~~~~~~~~~~~

The shared model of a bin is the unitary matrix M = [[a, -conj(b)], [b, conj(a)]], and we store
a and b only. The update acts on all four entries, so each gradient term counts, and the
projection then averages the conjugate pairs. With S the 2x2 sum of the members' drained words
(non-members add zero) and S_m the model step::

    m11 = a         - (S_xx >>> S_m)
    m12 = -conj(b)  - (S_xy >>> S_m)
    m21 = b         - (S_yx >>> S_m)
    m22 = conj(a)   - (S_yy >>> S_m)

These are 20-bit values, and no saturation is needed there. The projection averages the pairs and
saturates to the stored width::

    pa.re = sat_16((m11.re + m22.re) >>> 1)      pa.im = sat_16((m11.im - m22.im) >>> 1)
    pb.re = sat_16((m21.re - m12.re) >>> 1)      pb.im = sat_16((m21.im + m12.im) >>> 1)

With no gradient this returns a and b unchanged. The norm is then restored by a reciprocal square
root. The norm n is brought into [1, 4) by an even power of two, and 1/sqrt of the result is
interpolated linearly between 65 table nodes (32 over [1, 2) and 32 over [2, 4)), so no divide is
needed and a single short multiply is added::

    n = pa.re^2 + pa.im^2 + pb.re^2 + pb.im^2          (Q4.28, 1.0 is 2^28)
    if n < 2^26:                                        (norm below 0.5)
        a' = 16384, b' = 0, and MODEL_FAULT is set
    else:
        e = -1, 0, 1 or 2, the smallest with n < 2^(30 + 2e)
        u = n << 2 if e = -1, else n >>> 2e             (2^28 <= u < 2^30)
        i = (u >>> 23) - 32, f = (u >>> 13) mod 1024    if u < 2^29
        i = u >>> 24,        f = (u >>> 14) mod 1024    otherwise
        y = C[i] - ((D[i] * f) >>> 10)                   (Q1.16, 1.0 is 65536)
        a'.re = (pa.re * y + 2^(15 + e)) >>> (16 + e), and likewise a'.im, b'.re, b'.im

The nodes are x_i = 1 + i/32 for i below 32 and x_i = 2 + (i - 32)/16 from 32 to 64, with
C[i] = round(65536 / sqrt(x_i)) and D[i] = C[i] - C[i+1]. C[0] is 65536, C[32] is 46341 and C[64]
is 32768. The scale y * 2^-(16+e) is within 2^-13 of 1/sqrt(n), and exact at n = 1, so the result's
norm is within 2^-12 of 1 (a'.re^2 + a'.im^2 + b'.re^2 + b'.im^2 within 2^17 of 2^28) for every n
from 2^26 up to 2^32, the largest that pa and pb can hold. No part of the result can leave the
16-bit range. Near n = 1 the interpolation removes all but about 1% of the norm's deviation in one
pass, so a sustained small rotation is tracked without drift. An input of zero, or any norm below
0.5, returns the identity and sets a sticky status bit.

The projection takes seven cycles: the average, the squares, the norm, the range and table
look-up, the interpolation, and the final scaling in two. Each 16-bit multiply is split into a
high and a low partial product in one cycle, which are added in the next.

Tap combiner
~~~~~~~~~~~~

Each partition forms the four shared taps from the broadcast a and b and adds its residual after
this pass's update::

    T_xx = a     T_xy = -conj(b)     T_yx = b     T_yy = conj(a)
    tap_ij = sat_12((T_ij + R_ij) >>> 4)           (real and imaginary parts separately)

The sums are formed at 18 bits, so the negation of -32768 does not wrap.

Block rules
-----------

A block begins with a beat that has ``grad_c<k>_start`` and ``grad_c<k>_valid`` high, and is
exactly 128 valid beats long, the start beat included. Beats without ``valid`` are idle and do
not count. Bins may arrive in any order within a block. A partition counts blocks while it
accumulates: from the end of the initialization sweep, and again from pass cycle 256 of each pass
in which it was a member.

- A block that starts while the partition accumulates and before N blocks have started is counted
  and accumulated.
- ``ready`` rises once N counted blocks have started and the last of them has ended, by its
  128th beat or by the start of another block. It stays high until the partition's pass, or
  until N is raised above its count.
- A block that starts when N blocks have already been counted is ignored in full.
- A short block (a new start before the 128th beat) stays in the accumulators as far as it came:
  each bin it reached holds one more block than the others. The new start begins the next block,
  and ``ERR_SHORT`` records the carrier.
- A long block (valid beats without a start after the 128th) is ignored past the 128th beat, and
  ``ERR_LONG`` records the carrier.
- A repeated bin within a counted block is added again, so that bin holds its gradient twice, and
  ``ERR_REPEAT`` records the carrier.
- Beats while the partition is initializing, disabled, or paused in a pass are ignored and set no
  status bit. Valid beats without a start outside any block are ignored, and set ``ERR_LONG``
  only after a block that ended at its 128th beat.
- A member is paused from the edge at which it samples ``pass_start`` (two edges after the
  sequencer's decision) until pass cycle 255. Block framing goes on through the pause, so a block that starts while the member is paused
  is ignored in full, its beats after pass cycle 255 included.
- A counted block that is still open when a member samples ``pass_start`` is possible only when a
  write raising ``BLOCKS`` races the pass start. It loses its beats in the pause, and its beats
  after pass cycle 255 are accumulated into the next pass without being counted again. Its status
  events after pass cycle 255 follow the rules for a counted block, and an index accepted before
  the pause has already come in it.
- ``ERR_SHORT`` and ``ERR_LONG`` are also set by blocks that are ignored because N blocks are
  already counted, and by blocks that are ignored because they started in a member's pause, for
  their events after pass cycle 255. ``ERR_REPEAT`` is set only within counted blocks, when a beat
  index recurs.
- A disabled carrier's beats leave its block framing unchanged.

The status bits are sticky at the top and cleared by writing ones. None of these cases can be
undone in place, because accumulation is read-modify-write.

With ``LANES`` = 1 the single lane takes the even bin of every beat in the first, third and later
counted blocks and the odd bin in the second, fourth and later ones, over all four accumulator
macros. Every bin then accumulates alternate blocks, ``ready`` needs 2N counted blocks, and the
status rules are unchanged. The count of alternate blocks restarts after each drain. With
``LANES`` = 2, lane 0 takes the even bin and lane 1 the odd bin
of every beat.

Sequencer rules
---------------

The sequencer starts a pass when either condition holds and no hold-off applies:

- every enabled carrier is ready (``ENABLE`` not zero), or
- the timeout counter has reached ``TIMEOUT`` (not zero) and at least one enabled carrier is
  ready.

The timeout counter is cleared while no enabled carrier is ready, and counts every cycle
otherwise, up to 65535. A pass start does not clear it, so a non-member that is still ready starts
the next pass as soon as the hold-off allows. ``TIMEOUT`` = 0 disables the timeout, and 1 to 65535 are valid cycle
counts.

The set of members (ready and enabled) is latched when the pass starts, and only members drain.
A carrier outside the set keeps accumulating and counting blocks through the pass, since its
accumulators are not read. It adds zero to the sum, leaves its residual unchanged, and still
writes 256 taps from its residual and the new shared taps. Every enabled carrier that is not a
member sets its bit in ``MISSED``. A disabled carrier (its ``ENABLE`` bit low) neither
accumulates nor drains, keeps its accumulators, and still writes taps.

Two passes never overlap on the single-port macros. Pass cycle 0 of one pass lies at least 288
cycles after pass cycle 0 of the previous pass, later than the last model, residual and tap write
of the earlier pass (pass cycle 275). Accumulation still resumes in pass cycle 256, so a member
can never be ready before the hold-off ends. The hold-off matters for a non-member that is
already ready when the earlier pass starts.

Initialization
--------------

After every core reset an initialization sweep writes every macro word in 128 cycles, all banks
at once: accumulators and residuals to zero and the model to identity (a = 16384, b = 0). During
it ``ready`` stays low, gradient beats are ignored, no pass starts, and the AXI slave accepts no
address. ``STATUS.INIT_DONE`` rises when it ends, at the edge 131 cycles after the edge that
first samples ``rst_n`` high (edge R + 131 for release edge R). A gradient beat sampled at that
edge is the first that can be accepted, so a block can start there, and a beat sampled one edge
earlier is ignored.

The drain writes zero behind each accumulator read, so an accumulator is clear when accumulation
resumes.

Units and pipeline
------------------

Partition units, in order of risk: ``pue_grad_lane`` (one per lane, 16 signed 8x8 multipliers),
``pue_accum`` (read-modify-write on each lane's pair of 1R1W macros, with forwarding of the
in-flight sum when a bin recurs within the read-to-write latency, and the drain),
``pue_residual`` (two banks of single-port macros by bin parity), ``pue_tap_combiner``, and
``pue_carrier_ctrl`` (block counting, pass handling, initialization and clock-gate enables,
forced open during reset). Top units: ``pue_sequencer``, ``pue_adder_tree``,
``pue_model_update``, ``pue_projection``, ``pue_broadcast``, ``pue_axi_regs`` and
``pue_monitor``. Wrappers hide the macros (``pue_sram_sp_128x64``, ``pue_sram_1r1w_128x64``),
the clock gate (``pue_clock_gate``) and the reset synchronizer (``pue_reset_sync``).

Update loop
~~~~~~~~~~~

Pass cycle b is the clock edge at which the accumulator macros sample the read address of bin b.
The loop is counted from that edge to the edge at which the outside samples bin b on the
tap-write port. It is budgeted at 20 of the 22 cycles that the equalizer's tracking bandwidth
allows:

=====================================================  ======  ============
Stage                                                  Cycles  Edge (b + )
=====================================================  ======  ============
accumulator read and drain register                    2       2
column sum and column-pair sum in the spine            2       4
sum of the two halves in the west strip                1       5
model update (model word read at edge b + 4)           2       7
projection                                             7       14
broadcast along the spine                              2       16
partition input, combine and tap register              3       19
outside sample of the tap-write port                   1       20
=====================================================  ======  ============

The model word of bin b is read at edge b + 4 and written back at edge b + 15, so the
read-to-write distance is 11. Consecutive bins alternate banks, so in a given cycle the bank
that is written is never the one that is read. Every single-port pipeline (model and residual)
keeps an odd read-to-write distance for this reason. The monitor word of bin b is taken from the
same register as the model write and leaves the east edge so that the outside samples it at edge
b + 20.

The pass starts on a fixed schedule. If the beat that makes the last enabled carrier ready is
sampled at the gradient port at edge X, the partition's block state changes at X + 1 and its
``ready`` register at X + 2. The spine registers ``ready`` at X + 3, the sequencer registers its
start decision and the member set at X + 4, the spine registers ``pass_start`` at X + 5, and the
partition samples it at X + 6. Its drain address register loads at X + 7, so pass cycle 0 is
edge X + 8. A block whose first beat is sampled at pass cycle 256 or later is accumulated by a
member, and one that starts earlier in the pass is ignored.

The timeout counter sees the ready bits that the spine registered (from X + 3). At each edge at
which the counter has already reached ``TIMEOUT`` and some enabled carrier is seen ready, the
sequencer registers a start, exactly as for the all-ready condition. If the first carrier becomes
ready with the beat at edge X, the timeout start is registered at X + 4 + ``TIMEOUT``. For a start
decision at edge D, a member samples ``pass_start`` at D + 2 and its ``ready`` drops two edges
later (D + 4), so the sequencer sees it ready up to D + 5, and the timeout counter can be cleared
from D + 6.

Inside the top, the drained words of bin b are added by the column registers at edge b + 3, the
column pairs at b + 4 and the halves at b + 5. The model macro samples the read address of bin b
at b + 4 and its data is registered beside the sum at b + 5. The projection's result register
loads at b + 14. The first broadcast register, the model write (sampled by the macro at b + 15)
and the monitor pipeline all take that result. The broadcast reaches the partition's input
register at b + 17, and the partition's tap register loads at b + 19.

The core reset reaches every partition through the synchronizer and two register stages, one in
the spine and one inside the partition next to its ``rst_n`` pin. Each unit of the top takes its
own copy at the same depth (Reset distribution).

The workload run of the bench prints ``FIGURE loop_cycles N`` (first tap-write sample minus
pass cycle 0) and ``FIGURE pass_cycles N`` (first edge at which a block start is accumulated
minus pass cycle 0). They are bounded at 22 and 256.

Clocks, resets and modes
------------------------

``clk`` enters at mid-height on the west edge and runs as a trunk along the spine with a tap
at each column for the two partitions' clock pins. The top's tree is balanced to the partitions'
internal insertion delay. ``axi_clk`` is divided from the core clock outside the block, and its
rising edges fall on every other ``clk`` edge. Because the two are related, the AXI-to-core
request and acknowledge are timed as synchronous paths. The integrator must deliver ``axi_clk``
within 20 ps of ``clk`` at the pins, and the constraints add this skew to the uncertainty between
the two clocks, on top of 30 ps for setup and 8 ps for hold.

Both resets are asynchronous at the pins. In the ``clk`` domain ``rst_n`` passes a two-flop
synchronizer (asynchronous assertion, synchronous release) and then two register stages before
any logic uses it, so its assertion is synchronized as well. The core reset reaches the top's
logic and every partition through the same number of register stages, so they enter and leave
reset on the same edge. The AXI slave takes ``axi_rst_n``, and its own copy of ``rst_n``, through
two-flop synchronizers in the ``axi_clk`` domain without an asynchronous clear, so both resets are
asserted and released at ``axi_clk`` edges. Every flop that has a reset takes it synchronously,
and no asynchronously asserted reset reaches logic.

==============  =====================================================  ==========================
Reset           Clears                                                 Minimum length
==============  =====================================================  ==========================
``rst_n``       core logic, register file, every partition, then the   4 ``clk`` cycles, clocks
                initialization sweep                                   running
``axi_rst_n``   AXI4-Lite slave and its side of the request handshake  4 ``axi_clk`` cycles (8 ns),
                                                                       clocks running
==============  =====================================================  ==========================

The length covers the two synchronizer stages and one edge of every synchronous reset, with
margin. A reset of one domain alone acts as follows:

- Core reset alone: the register file returns to its reset values, any pass is abandoned, tap and
  monitor outputs drop within the reset pipeline's depth, and the sweep runs again. The AXI slave
  holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low until the sweep ends. With
  A the first ``axi_clk`` edge that samples ``rst_n`` low, they can still be high, and take a
  transfer, at A and A + 1, and they are low from A + 2. A transfer taken at A or A + 1 is held
  and answered after the sweep, except that when A is also the first ``clk`` edge that samples
  ``rst_n`` low, a read or the data of a write taken at A is served before the reset reaches the
  register file. The end of the sweep reaches the slave through a timed register from
  the ``clk`` domain. An address held valid from the release is
  accepted at the second rising ``axi_clk`` edge after the ``clk`` edge at which ``INIT_DONE``
  rises (edge R + 135 when R + 131 is an ``axi_clk`` edge). A transfer that had already been handed to the core waits and completes after the
  sweep, so a write lands in the reset register file and a read returns reset values. A transfer
  that the core served before the reset reached the register file can instead be answered during
  the reset or the sweep, and a write answered then is undone by the reset.
- AXI reset alone: the slave drops any transfer it holds, without a response, and takes no new
  address until the core has lowered its acknowledge. With A the first ``axi_clk`` edge that
  samples ``axi_rst_n`` low, the three ready signals are low from A + 2, and ``s_axi_bvalid`` and
  ``s_axi_rvalid`` from A + 3. With the core idle, an address held valid
  from the release is accepted at the third rising ``axi_clk`` edge after the one that first
  samples ``axi_rst_n`` high. The core completes a request that it had already seen. The
  register file and the datapath are not affected.

No port accepts a transfer while the logic behind it is in reset. Gradient beats are ignored
during the core reset and the sweep, and the AXI slave accepts no address during either reset.

In ``shift`` mode both clocks run at 100 MHz from the tester with ``scan_en`` high. Chains never
mix clock domains: four per partition, three core chains and one AXI chain at the top, 36 at the
top pins. Synchronizer flops are not on chains. Clock gates take ``scan_en`` on their test enable.

Reset distribution
~~~~~~~~~~~~~~~~~~

The core reset leaves its synchronizer on two branches of equal depth. The partitions take
``column_reset_n``, one register per column, and register it once more next to their ``rst_n``
pin. The top's units take a register each, fed from one stage register, so no reset net has to
cross the die in a cycle and the placer can put each copy beside its unit. Depth counts the
register stages after the synchronizer.

=============================  =====  ==========================================================
Register                       Depth  Loads
=============================  =====  ==========================================================
``core_reset_sync_n``          0      output of ``u_core_reset_sync``
``column_reset_n[k]``          1      ``rst_n`` of partitions k and k + 4
``core_reset_stage_n``         1      the eight unit registers below
``core_reset_sequencer_n``     2      ``pue_sequencer``, 67 flops
``core_reset_model_n``         2      ``pue_model_update``, 13 flops
``core_reset_projection_n``    2      ``pue_projection``, 8 flops
``core_reset_gate_n``          2      enable of the pipeline clock gate
``core_reset_regs_n``          2      ``pue_axi_regs``, 138 flops
``spine_reset_n``              2      spine control registers, 96 flops
``broadcast_reset_n``          2      ``pue_broadcast``, 5 flops
``monitor_reset_n``            2      ``pue_monitor``, 74 flops
=============================  =====  ==========================================================

The flop counts are those of the synthesized netlist. The adder tree has no reset and so no
copy. For release edge R the unit registers and the partitions' inner stage rise together at
edge R + 3, and ``INIT_DONE`` still rises at R + 131. The clock gate of the model update and
projection is held open while ``core_reset_gate_n`` is low. That copy sits at their depth, so
the gated clock runs on every edge at which they sample their reset.

The copies have the same next state, and flat synthesis would merge them into one register.
``SYNTH_KEEP_REGISTERS`` (on by default) splits every flop to single bits and keeps it through
the optimization, and the netlist holds each copy with the loads above. Note that this does not
cover an array that synthesis reads as a memory, since its flops appear only later. The
monitor's ``data`` is one, and its first two stages are merged with the broadcast's west and
column 0 registers, as they were before.

The top's placement puts registers named ``core_reset_*`` in the west strip, so the copies of
the west units carry that prefix. Those of the spine, the broadcast and the monitor, whose loads
run along the spine, are placed freely.

Only registers that carry state or reach a pin keep their reset: valid bits, counters, state
machines, status, settings, every register at a control pin of a partition, and every register
at an output port of the top. The register file, the sequencer and the spine control registers
keep theirs in full. The registers below have none.

====================  =======================================  ===================================
Unit                  Registers (bits in the RTL)              Why no reset is needed
====================  =======================================  ===================================
``pue_adder_tree``    ``column_sum``, ``pair_sum``, ``sum``    An invalid drain adds zero, so the
                      (984)                                    tree is clear three edges after
                                                               the drains fall. The model update
                                                               reads ``sum`` only under its valid
                                                               bits.
``pue_model_update``  bins, ``model_word``, ``shift_word``,    Each is read only under its valid
                      ``shifted_sum``, ``matrix`` (472)        bit and loaded for every bin of a
                                                               pass.
``pue_model_update``  ``model_shift`` (4)                      Every pass start loads it before
                                                               the pass reads its first bin.
``pue_projection``    ``bin`` and every data stage up to       Read only under ``valid``. The
                      ``result`` (947)                         model write, the broadcast and the
                                                               monitor take ``result`` only with
                                                               ``result_valid``, and ``fault``
                                                               (reset) takes the identity flag
                                                               only with ``valid``.
``pue_broadcast``     ``west_bin``, ``west_data``,             They load zero while
                      ``column_bin``, ``column_data`` (360)    ``result_valid`` is low, which it
                                                               is from the first reset edge, so
                                                               the bus is quiet long before the
                                                               partitions leave reset. The
                                                               partitions read the word and bin
                                                               only with ``shared_valid``.
``pue_monitor``       ``data`` stages 0 to 3 (256)             They load zero from the second
                                                               reset edge and are clear before
                                                               ``mon_data`` (reset) leaves reset,
                                                               so the port is quiet after reset.
====================  =======================================  ===================================

This is an RTL change after the freeze, made for the placed top's timing report. At the tree
stage the worst paths started at ``core_reset_n_reg``, the one register behind the synchronous
reset of every unit of the top, with 767 ps of reset fan-out to the model update's ``matrix``
registers, and at global route ``matrix[74]`` was the worst endpoint at -180.1 ps
(runs/route-fifth.rst). The synthesized top went from 24,764 to 22,628 cells without buffers and
ties, and from 1,500 to 1,143 buffers.

Memories
--------

=====================  ======  ============  ===================================  =====
Macro                  Kind    Size (um)     Use                                  Count
=====================  ======  ============  ===================================  =====
fakeregfile_128x64     1R1W    8.36 x 33.6   accumulators, two per lane           4 per partition
fakeram7_128x64        1RW     16.72 x 21.6  residuals, two banks by bin parity   4 per partition
fakeram7_128x64        1RW     16.72 x 21.6  shared model, two banks by parity    2 at the top
=====================  ======  ============  ===================================  =====

Sixty-six macros in all. Their Liberty is a typical view only, so they carry a 10% derate, and
every timing figure that rests on them is an estimate. Bin b lives at address b >>> 1 of the bank
of parity b mod 2. An accumulator word spans the two macros of its lane (bits 63 to 0 and 127 to
64), and so does a residual word.

A single-port macro never sees a read and a write in one cycle. The bench asserts this on every
single-port macro.

Floorplan
---------

The die holds the eight partitions in two rows of four, with the spine between the rows and a
strip along the west edge. The south row (carriers 0 to 3, west to east) is placed R0 and the
north row (carriers 4 to 7) MX, so that every partition's pin edge faces the spine. The spine
carries the adder tree, the broadcast and monitor pipelines, the settings registers of each
column and the clock trunk. The west strip holds the two model macros, model update, projection,
sequencer, registers, AXI slave and reset synchronizers, next to the west pins. Carrier k's
gradient and tap buses run north and south over the partitions on M6 and M7 and drop onto the
partition's pins at the spine.

Outline
~~~~~~~

We derive the outline from the base revision's 50% and check it in the narrow revision. The
areas are those measured at placement in the first full pass (runs/route-fifth.rst, synthesis of
e524576). Utilization at both levels is taken over the full core, blockages included, and counts
cells, taps and macros.

- A placed partition holds 6,542.5 um2 (base) and 6,545.5 um2 (narrow) of cells, taps and
  macros. The top's own share is 5,026 um2, of which 722.3 um2 are its two model macros, so the
  whole design is about 57,370 um2.
- Base core at 50%: 57,370 / 0.50 = 114,740 um2. The die-area ceiling of 116,500 um2 allows a
  base die of 512.406 x 227.34 um (116,490 um2, 2.25:1) with a core of 114,897 um2 inside the
  1.08 um die margin. The narrow die is 0.91 of that width, 466.290 um (2.05:1), so the east edge
  moves west by 9.00% of the base width.
- The narrow revision fixes the rest. Its core is 104,513 um2, and eight partitions at 56% take
  about 95,750 um2 of it with their margins. That leaves about 8,760 um2 for the strip, the spine
  and the channels, which must hold the top's 5,026 um2.
- With rows of 0.54 um and widths in steps of 0.432 um (the common grid of the site and the M5
  tracks), a 7.02 um spine (26 rows) leaves partitions 109.08 um tall. The narrow partition is
  109.728 um wide (55.78% of its 11,734 um2 core), with 0.432 um channels. The strip is then
  24.624 um including the die margin, wide enough for the 16.72 um model macros, and a 1.458 um
  east margin remains.
- The base partition is 117.504 um wide (52.03% of 12,574 um2 of core, 12,817 um2 of die under
  its 12,900 um2 ceiling). The three base channels are 4.32 um and the east margin is 4.806 um.
- Height: 1.08 + 109.08 + 7.02 + 109.08 + 1.08 = 227.34 um (842 rows).
- The keep-out is centred at 35% of the base width and half the height (179.34 um, 113.67 um) in
  both revisions. It covers the spine over column 1 and reaches 11.49 um into the two column-1
  partitions. Every partition master carries a placement and routing blockage on M1 to M5 at that
  x along its spine edge, with no pin facing it, and the top blocks every layer over the keep-out.
  The port strip below the partition's pins is 18.0 um deep, so a 6.5 um band stays free
  between the blockage and the accumulators. In the narrow partition the blockage stands over
  the middle accumulator pair, and that band is the only east-west way there, since M5 runs
  north-south.

The floorplan check (scripts/check_floorplan.tcl) holds the placed design to the ratio of the base
die (2.1 to 2.3), the east edge's step between the revisions (8.9% to 9.1%) and the utilization
bands below.

Utilization
~~~~~~~~~~~

=================  ===============  =================  =========================
Revision           Partition        Top level          Specification
=================  ===============  =================  =========================
base, placed       52.05%           not yet placed     52% and 50% at the start
narrow, placed     not yet placed   not yet placed     at most 56%, and 55%
=================  ===============  =================  =========================

The bands of the floorplan check are 51% to 53% and 49% to 51% in the base revision, and 51% to
56% and 54% to 56% in the narrow one.

Macros and pins
~~~~~~~~~~~~~~~

Macros stand in R0, MX, MY or R180 only, so that their horizontal M4 supply stripes meet the
partition's M5 straps. In a partition the accumulators sit in a band just below the spine-edge
port strip, each word half's pair facing the other across a logic channel, and the residual banks
stand in two columns along the side edges facing the middle. Bits 63 to 0 of every word live on
the west side and bits 127 to 64 on the east side. The top's model macros face east, one on each
side of the spine.

Partition pins are on M5 at the spine edge at two-track pitch, in data-flow order: settings,
gradient, clock and reset, drain, broadcast word, taps, status and scan. Top pins on the north
and south edges (M7) lie over the x span that carrier k's column covers in both revisions, so
every one is within the western 91% of the base die. West pins (M6) sit at mid-height with the
clocks and resets in the middle, AXI above and scan below. The monitor pins are at mid-height on
the east edge (M6).

Power grid
~~~~~~~~~~

A partition has M1 and M2 rails and M5 straps over cells and macros, with its supply pins on the
M5 straps. The top adds M6 and M7 straps joined to the partitions' M5. Neither grid enters the
keep-out. The 3% static drop is shared out as 1.5% a level.

RTL freeze
----------

The RTL and the macro models are frozen as of commit 63ac204. From here an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit. The changes since
are the top's reset distribution (Reset distribution), made for the placed top's timing report;
the AXI slave's wait for the write address, made for the axi_order run; and the projection's
reciprocal square root and the AXI slave's reset synchronizers (6728790), made for the
projection_range and reset_handshake runs. At the freeze the benches cover 100% of the
partition's lines (266) and branches (84). With the benches of 6c7ec57 the top's cover 718 of
721 lines and 249 of 251 branches, as counted by sign-off's coverage check, which leaves out 6
points in constant functions or in code that constants switch off. The points left are the
norm range from 2^32 up (rtl/pue_projection.sv, lines 148 to 150), which only a model whose
four parts are all -32768 reaches, and the timeout counter holding at its limit
(rtl/pue_sequencer.sv, line 60). The clamp of the conjugate-pair average
(rtl/pue_projection.sv, lines 43 to 46) is reached: the fullscale and projection_range sets
drive the average past the 16-bit range (model test ``test_sets_that_clamp_the_pair_average``),
and the coverage check does not list those lines. Known and left as it is: the AXI
slave serves a read that arrives with a write after the write (doc/interface.rst).
