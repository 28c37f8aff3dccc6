iora-pue interface
==================

This is what the integrator and the testbench see at the pins of ``iora_pue``, the partition pins
of ``pue_carrier``, and the register map. Behaviour behind the ports is in the specification
(doc/spec.rst).

Top ports
---------

All ports are synchronous to ``clk`` except the AXI4-Lite ports, which are synchronous to
``axi_clk``. No port has backpressure other than the AXI handshakes.

=========================  =====  ====  =====  ==================================================
Port                       Width  Dir   Edge   Description
=========================  =====  ====  =====  ==================================================
``clk``                    1      in    west   core clock, 1.0 GHz
``axi_clk``                1      in    west   AXI4-Lite clock, 500 MHz, rising edges on every
                                               other ``clk`` edge, within 20 ps of ``clk``
``rst_n``                  1      in    west   core reset, asynchronous, low active
``axi_rst_n``              1      in    west   AXI reset, asynchronous, low active
``grad_c<k>_data``         128    in    south  bins 2k and 2k+1 of carrier k, k = 0 to 7
``grad_c<k>_bin``          7      in    south  beat index k (bins 2k and 2k+1)
``grad_c<k>_start``        1      in    south  first beat of a block
``grad_c<k>_valid``        1      in    south  beat valid
``tap_c<k>_data``          96     out   north  four taps of one bin at 12-bit I/Q
``tap_c<k>_addr``          8      out   north  bin of the taps
``tap_c<k>_valid``         1      out   north  tap write valid
``mon_data``               64     out   east   projected shared-model word of one bin
``mon_valid``              1      out   east   monitor word valid
``mon_first``              1      out   east   word of bin 0 of a pass
``s_axi_*``                       both  west   AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``                1      in    west   scan shift enable, low in ``func``
``scan_in``                36     in    west   scan chain inputs
``scan_out``               36     out   west   scan chain outputs
=========================  =====  ====  =====  ==================================================

The AXI4-Lite signals are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[11:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. Protection bits are not used.

Scan chains 4k to 4k+3 run through partition k. Chains 32 to 34 are the top's core chains and
chain 35 its AXI chain.

Gradient beat
~~~~~~~~~~~~~

=============  ====================================
Bits           Field
=============  ====================================
63:0           bin 2k
127:64         bin 2k+1
=============  ====================================

Within a bin (offset o = 0 or 64):

=============  ============================
Bits           Field
=============  ============================
o+7:o          X_x real
o+15:o+8       X_x imaginary
o+23:o+16      X_y real
o+31:o+24      X_y imaginary
o+39:o+32      E_x real
o+47:o+40      E_x imaginary
o+55:o+48      E_y real
o+63:o+56      E_y imaginary
=============  ============================

Tap word and shared-model word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tap_c<k>_data`` carries tap t (t = 0 to 3 for xx, xy, yx, yy) in bits 24t+23 to 24t, the real
part in the lower 12 bits. The shared-model word on ``mon_data`` (and the partitions'
``shared_data``) carries a.re in bits 15:0, a.im in 31:16, b.re in 47:32 and b.im in 63:48.

Timing of a pass at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With pass cycle 0 as defined in the specification, every carrier presents bins 0 to 255 on its
tap-write port in consecutive cycles, sampled at edges pass cycle 20 to 275, with ``tap_addr``
equal to the bin. The monitor port presents the 256 words in the same cycles, ``mon_first`` with
bin 0. Tap and monitor ports are quiet between passes.

Partition ports
---------------

All signal pins of ``pue_carrier`` lie on its spine edge, and every port is registered inside
the partition next to its pin.

=====================  =====  ====  ===================================================
Port                   Width  Dir   Description
=====================  =====  ====  ===================================================
``clk``                1      in    core clock
``rst_n``              1      in    synchronous reset from the top's reset pipeline
``grad_data``          128    in    gradient beat
``grad_bin``           7      in    beat index
``grad_start``         1      in    first beat of a block
``grad_valid``         1      in    beat valid
``tap_data``           96     out   tap word
``tap_addr``           8      out   bin of the taps
``tap_valid``          1      out   tap write valid
``drain_data``         128    out   drained accumulator word, zero while
                                    ``drain_valid`` is low
``drain_valid``        1      out   high for exactly the 256 words of a member's drain
``shared_data``        64     in    shared-model word from the broadcast
``shared_bin``         8      in    bin of the shared word
``shared_valid``       1      in    shared word valid
``pass_start``         1      in    one-cycle pulse that starts the drain schedule
``pass_member``        1      in    the partition is a member, valid with ``pass_start``
``cfg_enable``         1      in    carrier enabled
``cfg_blocks``         3      in    N - 1
``cfg_res_shift``      4      in    residual step S_r, latched at ``pass_start``
``cfg_leak_shift``     4      in    leakage L, latched at ``pass_start``
``ready``              1      out   N blocks held
``status_short``       1      out   one-cycle event, short block
``status_long``        1      out   one-cycle event, long block
``status_repeat``      1      out   one-cycle event, repeated bin
``scan_en``            1      in    scan shift enable
``scan_in``            4      in    scan chain inputs
``scan_out``           4      out   scan chain outputs
=====================  =====  ====  ===================================================

Every partition receives ``pass_start`` for every pass, since every partition writes taps.
``shared_bin`` and ``shared_valid`` come with each broadcast word.

A beat is classified with the settings pins (``cfg_enable`` and ``cfg_blocks``) sampled at the
same edge. ``status_short``, ``status_long`` and ``status_repeat`` are registered at the edge
after the beat is sampled. ``status_short`` pulses once for each start inside a block,
``status_long`` for each valid beat without a start outside a block after one that ended at its
128th beat, and ``status_repeat`` for each beat of a counted block whose index has already come
in that block. Beats that the block rules of the specification ignore without a status bit give
no pulse.

Register map
------------

The AXI4-Lite slave decodes address bits 11:2, and byte strobes apply to every writable field.
No writable field lies above bit 19, so write data bits 31:20 and the strobe of byte 3 are
not read.
An address not in the table reads zero and answers SLVERR, and a write to it is dropped with
SLVERR. A write to a read-only register answers OKAY and changes nothing. Reserved bits read zero. Every register resets with ``rst_n``, not with ``axi_rst_n``.

=======  ============  ======  ========  =========================================================
Offset   Name          Access  Reset     Fields
=======  ============  ======  ========  =========================================================
0x000    ID            RO      50554531  block identifier
0x004    ENABLE        RW      000000FF  7:0 carrier enable mask
0x008    BLOCKS        RW      00000000  2:0 N - 1 (N = 1 to 8 blocks a pass)
0x00C    STEP          RW      00080004  3:0 residual step S_r, 11:8 leakage L (0 is off),
                                         19:16 model step S_m
0x010    TIMEOUT       RW      00000000  15:0 timeout in cycles, 0 is off
0x014    STATUS        RO      --        0 INIT_DONE, 1 PASS_ACTIVE, 15:8 ready partitions, enabled or not
0x018    MISSED        W1C     00000000  7:0 enabled carrier left out of a pass
0x01C    ERR_SHORT     W1C     00000000  7:0 short block seen
0x020    ERR_LONG      W1C     00000000  7:0 long block seen
0x024    ERR_REPEAT    W1C     00000000  7:0 repeated bin seen
0x028    PASS_COUNT    RO      00000000  31:0 passes started since the core reset, wrapping
0x02C    MODEL_FAULT   W1C     00000000  0 a projection norm fell below 0.5
=======  ============  ======  ========  =========================================================

``PASS_ACTIVE`` is high from pass cycle 0 until the hold-off ends (287 cycles later).

Settings take effect as follows. For a write whose data handshake is at ``clk`` edge W, the
register file takes the value at W + 1, and ``ENABLE`` and ``TIMEOUT`` count for a start decision
from W + 2. The partitions see the new ``ENABLE`` and ``BLOCKS`` from the beat sampled at W + 3,
so a write to ``BLOCKS`` can first change a start decision at W + 6. ``s_axi_bvalid`` is first
sampled at W + 4. The step settings are latched at the start of each pass, so a write during a
pass takes effect with the next pass and every bin of a pass uses the same values.

Where requests meet
-------------------

==============================================  ===================================================
Requests                                        Outcome
==============================================  ===================================================
write address and read address taken in the     the write is carried out first, and the read
same ``axi_clk`` cycle                          returns the value after the write
write data valid before its address, and a      the data is not taken, the read is answered first
read                                            with the value before the write, and the write
                                                address is taken after the read
read address valid while the slave holds a      the read waits until the write has been answered
write address
write address valid while the slave holds a     the write waits until the read has been answered
read
write to a W1C register in the cycle that a     the event wins, and the bit stays set
status event sets the same bit
write to a step setting during a pass           takes effect at the next pass
write to ``ENABLE`` during a pass               membership of the running pass is unchanged, the
                                                new mask counts for accumulation and the next start
write to ``BLOCKS`` below a partition's count   ``ready`` follows the new N at once
write to ``BLOCKS`` above a partition's count   ``ready`` drops at once, and blocks are counted up
                                                to the new N
block start sampled in the cycle that a pass    see the specification: a member ignores it; a
starts, or during the pass                      non-member counts it; pass cycle 256 and later are
                                                accumulated by every partition
all enabled ready and timeout in one cycle      one pass, with every ready enabled carrier a member
AXI access while the core is in reset or        ``s_axi_awready``, ``s_axi_wready`` and
initializing                                    ``s_axi_arready`` stay low until the sweep ends
==============================================  ===================================================

AXI transfers
~~~~~~~~~~~~~

The slave takes one transfer at a time. A write answers on the write response channel after the
register file has taken its data, and a read answers with the register value. Both reach the
``clk`` domain through a four-phase request and acknowledge on levels, timed as synchronous
paths, so a transfer takes a few ``axi_clk`` cycles and its length does not depend on traffic in
the core.

The ready signals are decoded from ``axi_clk`` registers only, so they change only at
``axi_clk`` edges. The port budgets leave no time for a path from a valid to a ready, and a reset
reaches the ready signals only through its synchronizer's last flop (see the specification,
Clocks, resets and modes). ``s_axi_awready`` and ``s_axi_arready`` are high while the
slave is idle. ``s_axi_wready`` is high only while the slave holds a write address and no data,
so the slave waits for the write address before it takes write data. Write data that arrives
first stays on the bus with ``s_axi_wready`` low, and the slave remains free to take and answer
a read in the meantime.

Transfers are carried out in the order of their address handshakes. A write address and a read
address taken in the same cycle are both held, and the write goes first. A read that is held
behind a write address waits for the write's data and response, so a master must send the data
of a write address it has sent without waiting for a read response.

With a master that is always ready and an idle core, the handshakes are spaced as follows.

=============================================================================  ==================
Interval                                                                       ``axi_clk`` cycles
=============================================================================  ==================
write address handshake to write data handshake                                1
write data handshake to ``s_axi_bvalid``                                       2
write response handshake to ``s_axi_rvalid`` of a read held behind that write  3
read address handshake to ``s_axi_rvalid``                                     2
back-to-back writes, each                                                      4
back-to-back reads, each                                                       3
=============================================================================  ==================
