Boaster-PIMC interface
======================

This page gives what you see at the ports and registers of ``pimc``. Number
formats and the processing rules are in ``specification.rst``.

Ports
-----

==========================  =====  ============================  ====================================================
port                        dir    bits                          function
==========================  =====  ============================  ====================================================
``clk``                     in     1                             core clock, 78.75 MHz
``axi_clk``                 in     1                             AXI4-Lite clock, ``clk`` divided by 2, in phase
``rst_n``                   in     1                             core reset, active low
``axi_rst_n``               in     1                             AXI4-Lite reset, active low
``tx_valid``                in     1                             TX sample strobe, both branches
``tx_i0``, ``tx_q0``        in     16                            TX branch 0 sample, s16.15
``tx_i1``, ``tx_q1``        in     16                            TX branch 1 sample, s16.15
``rx_valid``                in     1                             RX sample strobe, both branches
``rx_i0``, ``rx_q0``        in     16                            RX branch 0 sample, s16.15
``rx_gain_step0``           in     1                             RX branch 0 gain-step flag of this sample
``rx_i1``, ``rx_q1``        in     16                            RX branch 1 sample, s16.15
``rx_gain_step1``           in     1                             RX branch 1 gain-step flag of this sample
``res_valid``               out    1                             residual strobe, both branches
``res_i0``, ``res_q0`` out  16     residual of branch 0, s16.15
``res_i1``, ``res_q1`` out  16     residual of branch 1, s16.15
``s_axi_awvalid``           in     1                             AXI4-Lite write address channel
``s_axi_awready``           out    1
``s_axi_awaddr``            in     12
``s_axi_awprot``            in     3                             ignored
``s_axi_wvalid``            in     1                             AXI4-Lite write data channel
``s_axi_wready``            out    1
``s_axi_wdata``             in     32
``s_axi_wstrb``             in     4
``s_axi_bvalid``            out    1                             AXI4-Lite write response channel
``s_axi_bready``            in     1
``s_axi_bresp``             out    2
``s_axi_arvalid``           in     1                             AXI4-Lite read address channel
``s_axi_arready``           out    1
``s_axi_araddr``            in     12
``s_axi_arprot``            in     3                             ignored
``s_axi_rvalid``            out    1                             AXI4-Lite read data channel
``s_axi_rready``            in     1
``s_axi_rdata``             out    32
``s_axi_rresp``             out    2
``scan_en``                 in     1                             scan shift enable, also the clock gates' test enable
``test_mode``               in     1                             bypasses both reset synchronizers
``scan_in``                 in     16                            scan chain inputs
``scan_out``                out    16                            scan chain outputs
==========================  =====  ============================  ====================================================

All inputs are sampled at the rising edge of their clock: the ``tx_``,
``rx_`` and test ports on ``clk``, the ``s_axi_`` ports on ``axi_clk``.
Outputs change only after a rising edge of their clock. In functional mode
``scan_en`` and ``test_mode`` must be 0.

Registers
---------

Byte addresses, 32-bit registers. Settings live in the ``axi_clk`` domain
and are reset by ``axi_rst_n``. Status registers live in the ``clk`` domain
and are reset by ``rst_n``. Address bits [1:0] are ignored. Unlisted
addresses read as 0 and ignore writes, with an OKAY response. ``wstrb`` is
honoured byte by byte on settings.

=======  ================  ====  ===========  ========================================
offset   name              type  reset        fields
=======  ================  ====  ===========  ========================================
0x000    ``ID``            RO    0x50494D43   block identifier
0x004    ``CONTROL``       RW    0            [0] ``cancel_en``, [1] ``adapt_en0``,
                                              [2] ``adapt_en1``
0x008    ``DELAY``         RW    5            [8:0] D, [19:16] S, the pairing of the
                                              streams (see below); D is written as
                                              bits [15:0] and held to 5 .. 500
0x00C    ``NCO_STEP``      RW    0            phase step per TX sample, 2^32 per turn
0x010    ``P0``            RW    0x01000000   initial weight variance, unit 2^-34
0x014    ``MEAS_VAR0``     RW    0x00010000   R of branch 0, unit 2^-30
0x018    ``MEAS_VAR1``     RW    0x00010000   R of branch 1, unit 2^-30
0x01C    ``PROC_VAR0``     RW    0x00000100   q of branch 0, unit 2^-34
0x020    ``PROC_VAR1``     RW    0x00000100   q of branch 1, unit 2^-34
0x040    ``STATUS``        W1C   0            [0] ``tx_overrun``, [1] ``rx_overrun``,
                                              [2] ``rsqrt_zero`` (sticky);
                                              [8] ``init_busy`` (live, read only): 1
                                              from an initialization's request,
                                              also while it waits behind another
                                              job, until it ends
0x044    ``SPACING``       RO    0x000000FF   [7:0] least, [15:8] greatest cycles from
                                              the newest ``tx_valid`` to each
                                              ``rx_valid``, saturating at 255
                                              (255 before the first TX sample);
                                              any write returns it to its reset
                                              value (least 255, greatest 0)
0x048    ``GAIN_STEP0``    RO    0            RX samples flagged on branch 0
0x04C    ``GAIN_STEP1``    RO    0            RX samples flagged on branch 1
0x050    ``UPDATES0``      RO    0            measurement updates of branch 0 that
                                              ran to their end
0x054    ``UPDATES1``      RO    0            measurement updates of branch 1 that
                                              ran to their end
0x058    ``UPDATE_LAT``    RO    0            greatest cycles from a committing
                                              residual to the adoption of its weights
0x05C    ``RX_COUNT``      RO    0            accepted RX samples
=======  ================  ====  ===========  ========================================

The counters are 32 bits and wrap, except ``UPDATE_LAT``, which counts 16 bits
and saturates. ``UPDATES0`` and ``UPDATES1`` count an update when it ends,
so a committed update that an initialization cancels is not counted.
``UPDATE_LAT`` is updated when the weights are adopted, and its value
includes the wait for the next sample's ``est_start``. It does not show a
wait while the wait lasts.
A ``STATUS`` write clears the flags whose bits are 1 only when ``wstrb[0]`` is
set. A ``SPACING`` write clears it whatever ``wstrb`` holds. A read returns
the value sampled at its address handshake, even if the register is written
while the response waits.

``DELAY`` sets which TX sample each RX sample is cancelled with. A pairing is
taken by one RX sample, the pairing sample, whose ``rx_valid`` is in cycle r.
Let TX sample n be the newest accepted TX sample whose ``tx_valid`` is in
cycle r-S or earlier, so that with S = 0 a ``tx_valid`` in cycle r counts.
Tap 0 of the pairing sample is TX sample n-D, and tap k is TX sample n-D-k.
Every later accepted RX sample, up to the next pairing, moves each tap on by
one TX sample, so tap 0 of the j-th RX sample after the pairing sample is TX
sample n-D+j. The pairing sample passes uncancelled but counts as sample 0.
For example, with S = 0 and D = 6, ``tx_valid`` in cycles 100, 105, 110 and
so on, and the pairing sample's ``rx_valid`` in cycle 112, tap 0 of the
pairing sample is the TX sample of cycle 80. The TX sample of cycle 85 is on
tap 0 of the next RX sample (``rx_valid`` in cycle 117), and on tap 1 of the
one after. The events that set a pairing are listed in the
specification, section Pairing.

Ordering and collisions
-----------------------

=============================================  ============================================
case                                           outcome
=============================================  ============================================
AXI write and read of one register in the      the read returns the value before the write
same ``axi_clk`` cycle
setting written during an update               the engine reads ``MEAS_VARr`` at the start
                                               of each measurement update, ``PROC_VARr`` at
                                               the start of each process-noise update and
                                               ``P0`` at the start of each initialization;
                                               an update in flight keeps what it read
``DELAY`` written while running                a new pairing is set at the first accepted RX
                                               sample with ``rx_valid`` 11 or more cycles
                                               after the write's handshake
window read and write of one entry             cannot occur, because D is at least 5
``tx_valid`` and ``rx_valid`` in one cycle     both are accepted; with S = 0 that TX sample
                                               counts as arrived for the pairing
status read while its counter moves            the value held at the sampling ``axi_clk``
                                               edge, before or after the increment; either
                                               is correct
``STATUS`` flag cleared in the cycle of a      the new event wins and the flag stays set
new event
=============================================  ============================================

Timing at the ports
-------------------

Cycle c is the ``clk`` cycle that starts at rising edge c, and an input that
you hold in cycle c is sampled at edge c+1. An AXI4-Lite handshake takes place
at an ``axi_clk`` rising edge E, which is also a ``clk`` edge, so E names both
the edge and the ``clk`` cycle that it starts.

===============================================  ===============================================
from                                             to
===============================================  ===============================================
``tx_valid`` in cycle t                          the sample's window write is presented in cycle
                                                 t+12 and can be read from cycle t+13
``rx_valid`` in cycle r                          ``res_valid`` and the residual in cycle r+8
write handshake at E                             the core uses the new setting from cycle E on.
                                                 An RX sample with ``rx_valid`` in cycle E-1 or
                                                 later sees the new ``CONTROL`` and ``DELAY``,
                                                 and a TX sample with ``tx_valid`` in cycle E or
                                                 later reads the new ``NCO_STEP``. After a
                                                 ``cancel_en`` rise, a TX sample with
                                                 ``tx_valid`` in cycle E-1 or later counts as
                                                 accepted since the rise, so it can be
                                                 ``n_first``.
``STATUS`` or ``SPACING`` write at E             the register clears at edge E+1, and an event
                                                 that sets it at the same edge wins. An RX
                                                 sample taken at that edge leaves its spacing
                                                 in ``SPACING`` as both least and greatest.
``DELAY`` write at E                             RX samples with ``rx_valid`` in cycles E-1 to
                                                 E+10 set no pairing and pass uncancelled. The
                                                 first accepted RX sample from cycle E+11 on is
                                                 the pairing sample of the new D and S, with
                                                 r its ``rx_valid`` cycle in the rule under
                                                 Registers. It passes uncancelled, and the RX
                                                 sample after it is the first cancelled one.
read handshake at E                              status values as they stand in cycle E-1, so an
                                                 RX or TX sample with its valid in cycle c is
                                                 counted in reads from E = c+3 on
handshake at E                                   ``bvalid`` or ``rvalid`` from cycle E, held
                                                 until ``bready`` or ``rready`` is seen high at
                                                 an ``axi_clk`` edge
===============================================  ===============================================

``res_i0`` to ``res_q1`` change only in a cycle in which ``res_valid`` is 1 and
hold their value between residuals, with one exception. At edge A+1 of a core
reset (see below) they can take the residual that the reset drops, while
``res_valid`` is 0, because the reset reaches the valid and the data registers
at the same edge. A receiver must therefore read them only with ``res_valid``. A valid that comes fewer than 5 cycles
after the last accepted valid of its stream is dropped, as the specification
states. The slave takes AW and W in either order or together, holds one of
each, performs the write when it has both and accepts no further write until
``bvalid`` has been taken. It accepts one read at a time and samples the
register at the AR handshake.

Resets at the ports
-------------------

Each reset is sampled at the rising edges of its own clock and acts two of
those edges later, through its synchronizer.

For ``rst_n``, let A be the first ``clk`` edge that samples it low and B the
first edge that samples it high again. The core is cleared at edge A+1 and
leaves reset at edge B+1.

================================  ==================================================
item                              behaviour
================================  ==================================================
``tx_valid``, ``rx_valid``        refused in cycles A to B; taken again from cycle
                                  B+1
samples in flight                 dropped at edge A+1 without a residual, so the last
                                  residual can leave in cycle A
``res_valid``                     0 from cycle A+1, and the first residual after
                                  the reset leaves in cycle B+9 at the earliest
status registers (0x040 to        a read or write whose handshake is at an
0x05C)                            ``axi_clk`` edge E with A+2 <= E <= B+1 gets
                                  SLVERR, and a read returns 0 and a write does
                                  nothing
settings and ``ID``               readable and writable as usual
================================  ==================================================

For ``axi_rst_n``, let A' be the first ``axi_clk`` edge that samples it low and
B' the first that samples it high again, and let A'+1 and B'+1 be the
``axi_clk`` edges after them.

================================  ==================================================
item                              behaviour
================================  ==================================================
``s_axi_*ready``                  0 from edge A'+1 until edge B'+1, so the first
                                  handshake after the reset is at edge B'+2
transfer at edge A'+1             the handshake completes, because ready was still
                                  1 before the edge, but the transfer is cleared
                                  with the slave and gets no response
``s_axi_bvalid``, ``rvalid``      0 from edge A'+1
settings                          back to their reset values at edge A'+1, and the
                                  core sees the enables fall in that ``clk`` cycle
pairing                           a ``DELAY`` value that edge A'+1 changes acts
                                  as a ``DELAY`` write with its handshake at A'+1,
                                  so the next pairing uses D = 5 and S = 0
core status and samples           not affected
================================  ==================================================

When both resets are asserted together, each follows its own table.

Revision A1
-----------

A1 has the ports, register map and timing of A0. The flags are sampled with
``rx_valid`` as before, and the residual still leaves in cycle r+8. What you
see changes only as follows:

=================================  ================================  ========================================
item                               A0                                A1
=================================  ================================  ========================================
``res_i0`` to ``res_q1``           -32768 to +32767                  -32767 to +32767, 0x8000 never appears
``rx_gain_step0``,                 counted only                      also cancels the update of its branch
``rx_gain_step1``                                                    whose own sample carries the flag, at
                                                                     that sample's residual, and passes the
                                                                     turn to the other branch
``GAIN_STEP0``, ``GAIN_STEP1``     flagged accepted RX samples       the same count
``UPDATES0``, ``UPDATES1``         measurement updates that ran to   the same, and an update cancelled by a
                                   their end                         flag is not counted
=================================  ================================  ========================================

A flag on any other sample, or on the other branch, leaves a running update
alone, so flags on one branch never slow the other branch's updates. The
rules are given in the specification's section on revision A1.
