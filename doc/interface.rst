Aude-PCT interface
==================

The block meets its neighbours at five interfaces. Four lane receivers take the converter lanes on the lane clocks, the reference stream and the two canceller streams run on ``core_clk``, and the register ring runs on ``ring_clk``. The test ports are used only in scan. All timing below is at the block pins. The function behind the ports is described in the Aude-PCT specification.

Ports
-----

Every input is modelled as driven by sg13g2_buf_4, and every output loads 20 fF unless the table gives another load. N is 0 to 3 for the lanes. Input and output delays are maximum values, and their minimum is 0 unless stated.

====================================  =========  =====  =====================  ==================================================================================  ==================================================
Name                                  Direction  Width  Clock                  Timing                                                                              Reset value
====================================  =========  =====  =====================  ==================================================================================  ==================================================
``core_clk``                          in         1                             8.333 ns period (120 MHz)
``core_rst_n``                        in         1      asynchronous           active low, released through the core reset synchroniser
``laneN_clk``                         in         1                             25.0 ns, frequency-locked to one third of ``core_clk``
``laneN_rst_n``                       in         1      asynchronous           active low, released through the lane reset synchroniser
``laneN_data[11:0]``                  in         12     ``laneN_clk``          signed sample, valid from 12.5 ns before to 8 ns after the rising clock at the pin
``laneN_frame``                       in         1      ``laneN_clk``          frame marker, timed as the data
``ref_tvalid``                        in         1      ``core_clk``           3.75 ns input delay
``ref_tready``                        out        1      ``core_clk``           from a flop, 3.75 ns output delay                                                   0
``ref_tdata[31:0]``                   in         32     ``core_clk``           3.75 ns, I in [31:16] and Q in [15:0], signed
``ref_tdest``                         in         1      ``core_clk``           3.75 ns, chain number
``ref_tuser``                         in         1      ``core_clk``           3.75 ns, first sample of a frame
``cancel0_valid``, ``cancel1_valid``  out        1      ``core_clk``           from a flop, 3.3 ns output delay, 10 fF                                             0
``cancel0_data``, ``cancel1_data``    out        56     ``core_clk``           from flops, 3.3 ns output delay, 10 fF                                              0
``ring_clk``                          in         1                             40.0 ns period (25 MHz), also the shift clock of all domains
``ring_rst_n``                        in         1      asynchronous           active low, released through the ring reset synchroniser
``ring_in_data[7:0]``                 in         8      ``ring_clk``           16 ns input delay
``ring_in_frame``                     in         1      ``ring_clk``           16 ns input delay, 1 on byte 0 of a frame
``ring_out_data[7:0]``                out        8      ``ring_clk``           from flops, 16 ns output delay                                                      0
``ring_out_frame``                    out        1      ``ring_clk``           from a flop, 16 ns output delay                                                     0
``test_mode``                         in         1      static                 0 in functional operation, 1 in scan
``scan_en``                           in         1      ``ring_clk`` in shift  16 ns in ``shift``, 6.0 ns maximum delay in ``func``
``scan_in[7:0]``                      in         8      ``ring_clk`` in shift  16 ns in ``shift``, 6.0 ns maximum delay in ``func``
``scan_out[7:0]``                     out        8      ``ring_clk`` in shift  16 ns in ``shift``, 6.0 ns maximum delay in ``func``                                0 in the RTL, the last flop of each chain after stitching
====================================  =========  =====  =====================  ==================================================================================  ==================================================

In ``func`` the scan ports have no hold check. No port accepts a transfer while the logic behind it is in reset.

Reference stream
----------------

The reference stream is an AXI4-Stream sink without TLAST. A beat transfers at a rising ``core_clk`` edge when ``ref_tvalid`` and ``ref_tready`` are both 1, and one beat can transfer in each cycle. ``ref_tdest`` selects the chain (0 or 1). ``ref_tdata`` carries one complex sample, and ``ref_tuser`` marks the first sample of a frame. The source keeps a beat stable until it transfers, as AXI4-Stream requires.

``ref_tready`` is 0 while the core is in reset and 1 otherwise. It falls as soon as ``core_rst_n`` is asserted and rises at the third rising ``core_clk`` edge after ``core_rst_n`` rises. The block applies no other back-pressure.

The beats of one chain form that chain's sample sequence. Sample m of chain c since the core reset is written to window address m mod 1024 of chain c, and a beat with ``ref_tuser`` set records that address in the chain's ``TUSER_ADDR``. On average each chain's stream carries one sample per slot (40 MS/s). The source changes a chain's coarse delay only by pausing that chain's beats or by sending them faster, in bursts of up to one beat per cycle for both chains together. One pause or burst moves the window delay by at most 256 samples, and the window delay stays within 256 to 768 samples (Aude-PCT specification, Reference ingress and window).

Canceller stream
----------------

Each chain has a valid-only stream without back-pressure. ``cancelN_valid`` is high for one cycle per beat, and ``cancelN_data`` changes only with a beat. Between beats the data holds its last value, and it is 0 after the core reset.

=======  ==========  ================================================
Bits     Field       Format
=======  ==========  ================================================
[55:44]  received I  12-bit signed, as delivered by the chain aligner
[43:32]  received Q  12-bit signed
[31:16]  replica I   16-bit signed
[15:0]   replica Q   16-bit signed
=======  ==========  ================================================

A chain sends one beat in each running slot in which its aligner delivered a pair. ``cancelN_valid`` for the beat of a slot is high exactly 15 core cycles after the first cycle of that slot, which is the cycle in which the aligner delivers the pair. In steady state the beats are therefore exactly three cycles apart. ``cancelN_valid`` is 0 while the core is in reset, before the chain starts and while the chain's lanes are unaligned or in reset. After the edge that loads ``CTRL`` with ``chain_en`` cleared, ``cancelN_valid`` can still rise at the next edge and is 0 from the second edge on. The canceller must take every beat.

When the chain leaves ALIGNED, no beat of a slot that began before the loss leaves, even one that reaches the port after the chain has aligned again. Every pair delivered after the realignment leaves as its beat 15 cycles after its slot's first cycle, the first one included. The loss cycle L is the first cycle in which ``STATUS.aligned`` of the chain is 0. ``cancelN_valid`` can still be high in cycle L, for the slot that began in cycle L − 15, and it is 0 from cycle L + 1 until the first beat after the realignment. The Aude-PCT specification, Canceller stream, derives the 15-cycle hold-off that does this.

============================  ==================================================
Event                         Loss cycle L and outcome
============================  ==================================================
slip                          L is the cycle after the one in which the aligner slips, and ``SLIPS`` shows the slip from cycle L on. ``STATUS.slip`` is set at the end of cycle L, which is the event cycle for a clearing write. The chain aligns again at the next frame marker on both lanes, which can follow the slip at once.
``laneN_rst_n`` falls         L begins at the fourth rising ``core_clk`` edge after the fall, or the fifth after a late synchroniser sample, so ``cancelN_valid`` is 0 from the fifth (sixth) edge on. The chain aligns again after the release (see Resets at the ports).
``lane_en`` bit cleared       L begins at the first rising ``core_clk`` edge after the edge that loads ``CTRL``, so ``cancelN_valid`` is 0 from the second edge on. The chain aligns again at the first frame marker on both lanes after both bits are set again.
============================  ==================================================

Register ring
-------------

The ring node sits in a daisy chain of nodes on ``ring_clk``. It forwards each byte with one cycle of delay. The byte present on ``ring_in_data`` and ``ring_in_frame`` in cycle k appears on ``ring_out_data`` and ``ring_out_frame`` in cycle k+1, changed only as the frame table shows. A frame is 7 bytes on consecutive cycles, with ``ring_in_frame`` 1 on byte 0 only. Bytes outside a frame pass unchanged. A frame marker always starts a new frame.

======  ==============================================  =======================================================  =================
Byte    In                                              Out, frame for this node (hop 0)                         Out, other frames
======  ==============================================  =======================================================  =================
0       hop                                             hop − 1 mod 256                                          hop − 1 mod 256
1       command: [7] 1 write, 0 read, [6:0] 0           {cmd[7], accepted, rdata_valid, 5'b0}                    unchanged
2       register address                                unchanged                                                unchanged
3 .. 6  write data [31:24] .. [7:0], ignored in a read  previous read data or 0 (read), unchanged (write)        unchanged
======  ==============================================  =======================================================  =================

A frame whose hop byte is 0 is for this node. It is accepted when, in the cycle of byte 1, the node is idle and sees the core ready. A refused frame has no effect. It leaves with accepted = 0 and rdata_valid = 0 and with bytes 3 to 6 unchanged.

A read returns data one frame late. In an accepted read, rdata_valid is 1 and bytes 3 to 6 carry the read data of the previous accepted access if that access was a read and completed. Otherwise rdata_valid is 0 and bytes 3 to 6 are 0. In an accepted write, rdata_valid is 0 and bytes 3 to 6 pass unchanged. The node takes the data of a read only after bytes 3 to 6 of the frame that carries the read have left. To read a register the host therefore sends the read and collects the data with the next read frame.

An accepted access crosses to the core over a four-phase level handshake:

====  ======  ==================================================
Step  Domain  Action
====  ======  ==================================================
1     ring    A read raises the request at the edge that samples byte 2, a write at the edge that samples byte 6. Address, data and write flag are held in flops without reset.
2     core    Two flops synchronise the request. When the synchronised request is first seen high and the core is ready, the core copies address, data and flag into flops without reset and starts the access.
3     core    The access is performed once. The core raises the acknowledge and holds the read data.
4     ring    Two flops synchronise the acknowledge. Once bytes 3 to 6 of the frame in progress have left, the node captures the read data and drops the request.
5     core    When the core sees the request low, it drops the acknowledge.
6     ring    When the node sees the acknowledge low, it is idle.
====  ======  ==================================================

Beside the request and acknowledge, the core sends the node a ready level, and the node returns its own. The node accepts frames only while it sees the core ready. After a core reset the core becomes ready once the node has answered the reset, and after a ring reset that withdrew a request it stays not ready until the access it had started is finished (Aude-PCT specification, Resets).

The core performs a register access within 5 core cycles of step 2. A read of ``LAG_DATA`` does not start while that chain's lag pass is closing and answers at most 2L + 14 core cycles after the lag engine receives it (L = ``LAGS_PER_PASS``, 26 cycles at 6). Every other access leaves the node idle within 16 ``ring_clk`` cycles of byte 0. The handshake of a ``LAG_DATA`` read can last longer, and the next frame is then refused as busy (see Host rules).

Register map
------------

Registers are 32 bits wide at 8-bit word addresses. Chain c has its registers at B = 0x20 + 0x40·c, which places chain 0 at 0x20 to 0x46 and chain 1 at 0x60 to 0x86. Unused addresses read 0 and ignore writes. Reserved bits read 0 and ignore writes. RW fields read back as written. RO fields ignore writes. W1C fields are cleared by writing 1, and writing 0 has no effect. The core reset sets every field to its reset value, and the ring reset leaves the registers unchanged. A read returns the register as it stands in the core cycle in which the core performs the read. TIME values in the timestamp registers follow the rule in the Aude-PCT specification, Slot cadence.

============  ==================================  ====================
Address       Register                            Access
============  ==================================  ====================
0x00          ID                                  RO
0x01          CTRL                                RW
0x02          TIME                                RO
0x03          STATUS                              RO, W1C
0x04 .. 0x07  LANE0_DESKEW .. LANE3_DESKEW        RW
0x08 .. 0x0B  LANE0_MARK_TIME .. LANE3_MARK_TIME  RO
0x0C          LANE_OVERFLOWS                      RO
B+0x00        START_POS                           RW
B+0x01        STEP                                RW
B+0x02        FREQ                                RW
B+0x03        RATE                                RW
B+0x04        DUMP_CFG                            RW
B+0x05        KF_Q_DELAY                          RW
B+0x06        KF_Q_RATE                           RW
B+0x07        KF_R_DELAY                          RW
B+0x08        KF_Q_FREQ                           RW
B+0x09        KF_Q_FRATE                          RW
B+0x0A        KF_R_FREQ                           RW
B+0x0B        KF_P0                               RW
B+0x10        POS                                 RO
B+0x11        ACT_STEP                            RO
B+0x12        ACT_FREQ                            RO
B+0x13        ACT_RATE                            RO
B+0x14        DISC_DELAY                          RO
B+0x15        DISC_PHASE                          RO
B+0x16        PROMPT_I                            RO
B+0x17        PROMPT_Q                            RO
B+0x18        KF_RATE_DELAY                       RO
B+0x19        KF_RATE_FREQ                        RO
B+0x1C        DUMP_COUNT                          RO
B+0x1D        DUMP_TIME                           RO
B+0x1E        STEER_TIME                          RO
B+0x1F        WPTR                                RO
B+0x20        DELAY                               RO
B+0x21        TUSER_ADDR                          RO
B+0x22        PEAK                                RO
B+0x23        PEAK_POWER                          RO
B+0x24        LAG_ADDR                            RW
B+0x25        LAG_DATA                            RO, read side effect
B+0x26        SLIPS                               RO
============  ==================================  ====================

Registers
---------

ID (0x00)
~~~~~~~~~

=====  ======  ======  ==========  =============================
Field  Bits    Access  Reset       Meaning
=====  ======  ======  ==========  =============================
id     [31:0]  RO      0x41504354  block identifier (ASCII APCT)
=====  ======  ======  ==========  =============================

CTRL (0x01)
~~~~~~~~~~~

====================  ========  ======  =====  ==================================================
Field                 Bits      Access  Reset  Meaning
====================  ========  ======  =====  ==================================================
chain_en0, chain_en1  [0], [1]  RW      0      the chain starts at its next start condition, and clearing the bit stops it
track_en0, track_en1  [2], [3]  RW      0      closed loop: the Kalman engine updates the chain and writes its steering
lag_en0, lag_en1      [4], [5]  RW      0      the chain's lag engine runs, starting a new group at the next dump boundary (Aude-PCT specification, Lag engine)
lane_en               [11:8]    RW      0      bit 8+N lets lane N write its FIFO (see Resets at the ports for the first word)
====================  ========  ======  =====  ==================================================

TIME (0x02)
~~~~~~~~~~~

=====  ======  ======  =====  ==================================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ==================================================
time   [31:0]  RO      0      core cycles since the core reset released, wrapping at 2^32
=====  ======  ======  =====  ==================================================

STATUS (0x03)
~~~~~~~~~~~~~

The bits are defined in the Aude-PCT specification, Status bits. An event in the same cycle as a clearing write leaves the bit set. A lane_in_reset bit is 1 while the core holds that lane's FIFO read side cleared, and Resets at the ports gives when it rises after a lane reset and when it clears.

========================  =========  ======  =====  ==================================================
Field                     Bits       Access  Reset  Meaning
========================  =========  ======  =====  ==================================================
aligned0, aligned1        [0], [8]   RO      0      live: the chain's aligner is in ALIGNED
running0, running1        [1], [9]   RO      0      live: the chain has started, and the bit clears one edge after ``chain_en``
slip0, slip1              [2], [10]  W1C     0      sticky: the aligner slipped
overrun0, overrun1        [3], [11]  W1C     0      sticky: the window delay exceeded 1,020 samples
underrun0, underrun1      [4], [12]  W1C     0      sticky: the window delay fell below 4 samples
steer_late0, steer_late1  [5], [13]  W1C     0      sticky: a Kalman steering write missed its boundary
group_done0, group_done1  [6], [14]  W1C     0      sticky: a lag group ended and PEAK was updated
lane_in_reset             [19:16]    RO      1111   live: bit 16+N is 1 while lane N's FIFO read side is held cleared
lane_overflow             [23:20]    W1C     0      sticky: bit 20+N is set when lane N's FIFO drops a word while its read side runs
========================  =========  ======  =====  ==================================================

LANEn_DESKEW (0x04 + n)
~~~~~~~~~~~~~~~~~~~~~~~

======  =====  ======  =====  ==================================================
Field   Bits   Access  Reset  Meaning
======  =====  ======  =====  ==================================================
deskew  [2:0]  RW      0      core cycles of deskew for lane n, changed only while ``lane_en[n]`` is 0
======  =====  ======  =====  ==================================================

LANEn_MARK_TIME (0x08 + n)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ======  ======  =====  ==================================================
Field      Bits    Access  Reset  Meaning
=========  ======  ======  =====  ==================================================
mark_time  [31:0]  RO      0      TIME at which lane n's deskewed sample register last loaded a frame-marked word
=========  ======  ======  =====  ==================================================

LANE_OVERFLOWS (0x0C)
~~~~~~~~~~~~~~~~~~~~~

=========  =========  ======  =====  ==========================================
Field      Bits       Access  Reset  Meaning
=========  =========  ======  =====  ==========================================
overflows  [8n+7:8n]  RO      0      FIFO overflows of lane n since the core reset, 8-bit saturating, kept through a lane reset
=========  =========  ======  =====  ==========================================

Chain registers
~~~~~~~~~~~~~~~

The tables below apply to each chain at its base B. Fields are read at the chain start unless stated. In open loop (``track_en`` 0), a write to ``STEP``, ``FREQ`` or ``RATE`` of a running chain also makes a host steering write pending. In closed loop such a write changes only the register. The ``KF_*`` registers are changed only while the chain is disabled (see Host rules).

Where a row gives the cycle in which a register updates, that is the cycle that ends at the edge where the register loads (Aude-PCT specification, Slot cadence). In those rows s is the first cycle of a slot, h the cycle in which a dump's sums are handed over (recorded in ``DUMP_TIME``), and S the cycle in which the Kalman engine starts a job (Aude-PCT specification, Kalman update).

START_POS (B+0x00)
''''''''''''''''''

=========  ======  ======  =====  ==================================================
Field      Bits    Access  Reset  Meaning
=========  ======  ======  =====  ==================================================
start_pos  [31:0]  RW      0      window position at the start, 10.22 samples, applied clamped to at least 0x00400000 (one sample)
=========  ======  ======  =====  ==================================================

The register reads back the value written, as ``STEP``, ``FREQ`` and ``RATE`` do, and the clamp applies wherever the chain reads it: in the start condition, for the start slot's Farrow addresses and as the value that ``POS`` takes at the start. A value below one sample therefore starts the chain at exactly one sample once 4 samples have been written. The clamp keeps the Farrow reads inside words written since the core reset, and it does not cover the lag engine's reads, which the written count does not hold back. For them the host keeps int(pos) + lag_base at 0 or above during the first 1,024 samples after a core reset while ``lag_en`` is set, which at the reset lag_base of −128 is a position of at least 128 samples. Otherwise the lag power is undefined (Aude-PCT specification, Lag engine).

STEP (B+0x01)
'''''''''''''

=====  ======  ======  ==========  ==================================================
Field  Bits    Access  Reset       Meaning
=====  ======  ======  ==========  ==================================================
step   [31:0]  RW      0x00400000  unsigned timing step, 10.22 samples per slot, also the base of each Kalman step and of host steering, applied clamped to 0x003FC000 .. 0x00404000
=====  ======  ======  ==========  ==================================================

FREQ (B+0x02)
'''''''''''''

=====  ======  ======  =====  ==================================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ==================================================
freq   [31:0]  RW      0      signed frequency, 2^-32 cycle per slot, also used by host steering, applied clamped to −2^28 .. 2^28 − 1
=====  ======  ======  =====  ==================================================

RATE (B+0x03)
'''''''''''''

=====  ======  ======  =====  ==================================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ==================================================
rate   [31:0]  RW      0      signed frequency rate, 2^-48 cycle per slot squared, also the base of each Kalman rate and of host steering, applied clamped to −2^24 .. 2^24 − 1
=====  ======  ======  =====  ==================================================

DUMP_CFG (B+0x04)
'''''''''''''''''

=========  =======  ======  =====  ==================================================
Field      Bits     Access  Reset  Meaning
=========  =======  ======  =====  ==================================================
dump_log2  [3:0]    RW      8      dump length 2^k slots, k clamped to 8 .. 12, read at the start
lag_base   [25:16]  RW      0x380  signed offset of lag 0 from the tracked position, samples (−128), read at each pass
sweeps     [31:28]  RW      1      sweeps per lag group, 0 meaning 16, read when pass 0 of a sweep closes
=========  =======  ======  =====  ==================================================

KF_Q_DELAY (B+0x05)
'''''''''''''''''''

=====  ======  ======  ========  ===============================================
Field  Bits    Access  Reset     Meaning
=====  ======  ======  ========  ===============================================
value  [23:0]  RW      0x000040  delay process noise, signed Q1.22, read at each update
=====  ======  ======  ========  ===============================================

KF_Q_RATE (B+0x06)
''''''''''''''''''

=====  ======  ======  ========  ==================================================
Field  Bits    Access  Reset     Meaning
=====  ======  ======  ========  ==================================================
value  [23:0]  RW      0x000004  delay-rate process noise, signed Q1.22, read at each update
=====  ======  ======  ========  ==================================================

KF_R_DELAY (B+0x07)
'''''''''''''''''''

=====  ======  ======  ========  ==================================================
Field  Bits    Access  Reset     Meaning
=====  ======  ======  ========  ==================================================
value  [23:0]  RW      0x004000  delay measurement noise, signed Q1.22, read at each update
=====  ======  ======  ========  ==================================================

KF_Q_FREQ (B+0x08)
''''''''''''''''''

=====  ======  ======  ========  ==================================================
Field  Bits    Access  Reset     Meaning
=====  ======  ======  ========  ==================================================
value  [23:0]  RW      0x000040  frequency process noise, signed Q1.22, read at each update
=====  ======  ======  ========  ==================================================

KF_Q_FRATE (B+0x09)
'''''''''''''''''''

=====  ======  ======  ========  ==================================================
Field  Bits    Access  Reset     Meaning
=====  ======  ======  ========  ==================================================
value  [23:0]  RW      0x000004  frequency-rate process noise, signed Q1.22, read at each update
=====  ======  ======  ========  ==================================================

KF_R_FREQ (B+0x0A)
''''''''''''''''''

=====  ======  ======  ========  ==================================================
Field  Bits    Access  Reset     Meaning
=====  ======  ======  ========  ==================================================
value  [23:0]  RW      0x004000  frequency measurement noise, signed Q1.22, read at each update
=====  ======  ======  ========  ==================================================

KF_P0 (B+0x0B)
''''''''''''''

=====  ======  ======  ========  ==================================================
Field  Bits    Access  Reset     Meaning
=====  ======  ======  ========  ==================================================
value  [23:0]  RW      0x040000  initial p11 and p22 of both blocks, signed Q1.22, read at the start
=====  ======  ======  ========  ==================================================

POS (B+0x10)
''''''''''''

=====  ======  ======  =====  ==================================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ==================================================
pos    [31:0]  RO      0      position used in the last dump boundary slot, after its steering, 10.22 (``START_POS`` as clamped until the first boundary), updated in cycle s of the start slot and of each boundary slot
=====  ======  ======  =====  ==================================================

ACT_STEP (B+0x11)
'''''''''''''''''

=====  ======  ======  =====  ===========
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ===========
step   [31:0]  RO      0      active step, updated in cycle s of the start slot and of each boundary slot that applies a steering write
=====  ======  ======  =====  ===========

ACT_FREQ (B+0x12)
'''''''''''''''''

=====  ======  ======  =====  ===================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ===================================
freq   [31:0]  RO      0      active F, the upper 32 bits of facc, as it stands, changing in every running slot (in cycle s + 1, and also in cycle s of the start slot and of each boundary slot that applies a steering write)
=====  ======  ======  =====  ===================================

ACT_RATE (B+0x13)
'''''''''''''''''

=====  ======  ======  =====  ===========
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ===========
rate   [31:0]  RO      0      active rate, updated in cycle s of the start slot and of each boundary slot that applies a steering write
=====  ======  ======  =====  ===========

DISC_DELAY (B+0x14)
'''''''''''''''''''

=====  ======  ======  =====  ==================================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ==================================================
e_tau  [31:0]  RO      0      delay error of the last dump, Q1.15 samples, sign-extended, updated in cycle h + 21, the cycle before the discriminator's request
=====  ======  ======  =====  ==================================================

DISC_PHASE (B+0x15)
'''''''''''''''''''

=====  ======  ======  =====  ==================================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ==================================================
e_phi  [31:0]  RO      0      phase error of the last dump, 2^-16 cycle, sign-extended, updated in cycle h + 21, the cycle before the discriminator's request
=====  ======  ======  =====  ==================================================

PROMPT_I (B+0x16)
'''''''''''''''''

=====  ======  ======  =====  =======================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  =======================================
p_re   [31:0]  RO      0      real part of the last dump's prompt sum, updated in cycle h
=====  ======  ======  =====  =======================================

PROMPT_Q (B+0x17)
'''''''''''''''''

=====  ======  ======  =====  ============================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ============================================
p_im   [31:0]  RO      0      imaginary part of the last dump's prompt sum, updated in cycle h
=====  ======  ======  =====  ============================================

KF_RATE_DELAY (B+0x18)
''''''''''''''''''''''

=====  ======  ======  =====  ==================================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ==================================================
rd     [31:0]  RO      0      delay rate state, Q1.22 samples per dump, sign-extended, updated in cycle S + 76 of an update whose delay block measures and in cycle S + 11 of the chain's reset job
=====  ======  ======  =====  ==================================================

KF_RATE_FREQ (B+0x19)
'''''''''''''''''''''

=====  ======  ======  =====  ==================================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ==================================================
rf     [31:0]  RO      0      frequency rate state, Q1.22 cycles per dump per dump, sign-extended, updated in cycle S + 155 of an update in which both blocks measure, in cycle S + 94 of one in which only the Doppler block measures and in cycle S + 12 of the chain's reset job
=====  ======  ======  =====  ==================================================

DUMP_COUNT (B+0x1C)
'''''''''''''''''''

=====  ======  ======  =====  ==================================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ==================================================
count  [31:0]  RO      0      dumps completed since the start, valid and invalid, updated in cycle h and cleared in cycle s + 1 of the start slot
=====  ======  ======  =====  ==================================================

DUMP_TIME (B+0x1D)
''''''''''''''''''

=====  ======  ======  =====  ==================================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ==================================================
time   [31:0]  RO      0      TIME of the cycle in which the last dump's sums were handed over
=====  ======  ======  =====  ==================================================

STEER_TIME (B+0x1E)
'''''''''''''''''''

=====  ======  ======  =====  ======================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ======================================
time   [31:0]  RO      0      TIME of the last Kalman steering write
=====  ======  ======  =====  ======================================

WPTR (B+0x1F)
'''''''''''''

=======  =======  ======  =====  ==================================================
Field    Bits     Access  Reset  Meaning
=======  =======  ======  =====  ==================================================
wptr     [9:0]    RO      0      next window write address
written  [26:16]  RO      0      samples written since the core reset, saturating at 2,047
=======  =======  ======  =====  ==================================================

DELAY (B+0x20)
''''''''''''''

=====  =====  ======  =====  ==============================================
Field  Bits   Access  Reset  Meaning
=====  =====  ======  =====  ==============================================
delay  [9:0]  RO      0      window delay of the last running slot, samples, updated in cycle s + 1 of every running slot
=====  =====  ======  =====  ==============================================

TUSER_ADDR (B+0x21)
'''''''''''''''''''

=====  =====  ======  =====  ==================================================
Field  Bits   Access  Reset  Meaning
=====  =====  ======  =====  ==================================================
addr   [9:0]  RO      0      window address of the last beat with ``ref_tuser`` set
=====  =====  ======  =====  ==================================================

PEAK (B+0x22)
'''''''''''''

A chain start clears neither ``PEAK`` nor ``PEAK_POWER``.

======  =======  ======  =====  ==================================================
Field   Bits     Access  Reset  Meaning
======  =======  ======  =====  ==================================================
lag     [7:0]    RO      0      lag with the largest word in the last completed group
groups  [31:16]  RO      0      groups completed since the core reset, wrapping at 2^16
======  =======  ======  =====  ==================================================

PEAK_POWER (B+0x23)
'''''''''''''''''''

=====  ======  ======  =====  ========================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ========================================
power  [31:0]  RO      0      largest word of the last completed group
=====  ======  ======  =====  ========================================

LAG_ADDR (B+0x24)
'''''''''''''''''

=====  =====  ======  =====  ==================================================
Field  Bits   Access  Reset  Meaning
=====  =====  ======  =====  ==================================================
addr   [7:0]  RW      0      lag word for the next LAG_DATA read, incremented mod 256 by each
=====  =====  ======  =====  ==================================================

LAG_DATA (B+0x25)
'''''''''''''''''

A word not written since the core reset reads as the SRAM holds it.

=====  ======  ======  =========  ==================================================
Field  Bits    Access  Reset      Meaning
=====  ======  ======  =========  ==================================================
power  [31:0]  RO      undefined  lag power word at LAG_ADDR, and the read increments LAG_ADDR
=====  ======  ======  =========  ==================================================

SLIPS (B+0x26)
''''''''''''''

=====  ======  ======  =====  ================================
Field  Bits    Access  Reset  Meaning
=====  ======  ======  =====  ================================
slips  [15:0]  RO      0      aligner slips, 16-bit saturating
=====  ======  ======  =====  ================================

Host rules
----------

The block leaves the following to the host, and its behaviour is specified only when the host keeps them.

* Frames for the node start at least 16 ``ring_clk`` cycles apart (byte 0 to byte 0). The worst case of a ``LAG_DATA`` handshake (2L + 14 core cycles in the lag engine and a late sample at each synchroniser) leaves the node idle 17 cycles after byte 0 of the read at L = 6 and 24 cycles after it at L = 24. A frame that follows a ``LAG_DATA`` read starts at least 20 cycles after it at L = 6 and 27 at L = 24, which covers every L, or the host checks accepted in the returning byte 1 and repeats a refused frame.
* The ``KF_*`` registers of a chain are written only while its ``chain_en`` is 0. The Kalman engine reads them during every update, so a write to a running chain takes effect at whatever step of an update reads the register next. The reference model reads them once at the chain start.
* ``LANEn_DESKEW`` is written only while ``lane_en[n]`` is 0. The deskews of the two lanes of a chain bring their frame markers within one sample of each other at the aligner. A skew of one sample either way aligns at every lane phase, and a larger one can leave the chain unaligned.
* A chain is enabled only once at least int(``START_POS``) + 4 samples of its reference have been written, 5 for a ``START_POS`` below one sample. A start at exactly int(``START_POS``) + 3 written samples (4 below one sample) has a window delay of 3 and sets ``STATUS.underrun``.
* ``START_POS`` is written only while ``chain_en`` of its chain is 0. The start threshold is taken from a register of it, so a write within one cycle of a start slot would use the old value.
* While ``lag_en`` is set, the lag engine's condition on int(pos) + lag_base in the first 1,024 samples after a core reset, given with ``START_POS``, is kept. The clamp of ``START_POS`` to one sample covers only the Farrow reads.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as follows. Where the order is free, either outcome is correct and the testbench must accept both.

===================================================================================  ==================================================
Requests                                                                             Outcome
===================================================================================  ==================================================
dumps of both chains reach the Kalman engine in the same cycle                       Chain 0 is served first and chain 1 follows. The steering writes land 192 and 361 to 362 cycles after their dump pulses.
a dump arrives while the other chain's update runs                                   It is queued and served next, in arrival order.
a chain start while a dump of the other chain is queued                              The 12-cycle reset job runs first, and the queued update follows it.
ring read of ``LAG_DATA`` while that chain's pass is closing                         The read waits until the pass's last SRAM write and returns the word as written by it. It is not served inside the read-modify-write.
ring read of ``LAG_DATA`` in the cycle in which a pass closes                        The pass goes first, and the read waits for its last write.
ring read of ``LAG_DATA`` while a pass is discarded (invalid dump)                   No read-modify-write takes place. The read does not wait and returns the word as the last completed pass left it.
window port A write and the lag engine's read                                        The write takes the port. The lag read waits one cycle for its bank to be free.
reference write and Farrow read of one window address in one cycle                   The port B read is not issued, and the Farrow receives the word being written.
reference write and lag read of one window address                                   They cannot meet in one cycle (one port). A lag read returns the word the SRAM holds in its read cycle.
host write of ``STEP``, ``FREQ`` or ``RATE`` while a host steering write is pending  The pending write stays pending. At the boundary, the three registers as they stand then are applied together. The write pulse of a host write comes one cycle after the register write and applies at the first boundary whose first cycle is later than the pulse.
host write of ``STEP`` or ``RATE`` in closed loop during a Kalman update             The update uses the registers as they stand at its steering step. Whether a write during the update is seen by it is free.
host write pulse in the first cycle of the boundary that applies a pending write     A new host write is pending for the next boundary, whether the pending write was a host or a Kalman write.
Kalman steering write while an earlier steering write is still pending               The newer write replaces the pending one.
``track_en`` changed while a steering write is pending                               The pending write still applies at the next boundary.
``track_en`` cleared while a Kalman update of that chain is queued or runs           A queued request is dropped. A running update completes, and whether it makes its steering write follows the Aude-PCT specification, Kalman update.
``chain_en`` cleared while a Kalman update of that chain is queued or runs           The update completes and its steering write is discarded, but ``STEER_TIME`` takes the TIME of that write. A beat or dump hand-over in the cycle after the edge that loads ``CTRL`` still leaves, and none later.
chain start while a Kalman update of that chain is queued or runs                    A queued request is dropped, and a running update makes no steering write. The chain's reset job runs next.
chain start while a host steering write is pending                                   The start loads the registers directly, and the pending write is discarded.
write of ``DUMP_CFG`` to a running chain                                             dump_log2 takes effect at the next start and lag_base at the next pass. The sweep count is read when pass 0 of a sweep closes.
W1C write in the same cycle as the event that sets the bit                           The bit stays set.
read of a register in the cycle it updates                                           The read returns the value before or after the update, and which one is free.
frame for the node while an access is in progress                                    Refused, with no effect.
===================================================================================  ==================================================

Resets at the ports
-------------------

Edges are counted from the reset pin's rising edge. The first rising edge of a clock is the first one that meets the synchroniser's recovery time, and where a synchroniser samples near a clock edge the outcome may move by one edge, as stated. Each reset is asserted for at least 320 ns, as the Aude-PCT specification, Resets, assumes.

=====================================================  ==================================================
Case                                                   Outcome
=====================================================  ==================================================
``core_rst_n`` asserted                                ``ref_tready``, ``cancel0_valid`` and ``cancel1_valid`` fall at once. A beat offered in that cycle is not accepted.
first reference beat after a core reset                ``ref_tready`` and TIME become 1 at the third rising ``core_clk`` edge. A beat offered in the next cycle transfers at the fourth edge (TIME 1) and is sample 0 of its chain, written to window address 0.
first canceller beat after a core reset                None until the host enables the chain and its lanes and the chain starts.
first lane word after a core reset                     ``lane_en`` is 0 after the reset. Once the host sets ``lane_en[N]``, the first word written into the FIFO is the one sampled at the fourth, or after a late synchroniser sample the fifth, rising ``laneN_clk`` edge after the core edge that loads ``CTRL``.
``STATUS.lane_in_reset`` after a core or lane reset    After ``core_rst_n`` falls the bit is 1 at once. After ``laneN_rst_n`` falls it rises at the third rising ``core_clk`` edge, or the fourth after a late synchroniser sample, because the core sees the cleared write side through a two-flop synchroniser whose reset value is 1. A ``STATUS`` read performed before that edge still returns the bit as it was, 0 for a lane that was running. The bit clears 14 to 18 core cycles after the later release while the lane clock runs, or up to 4 cycles later after late synchroniser samples.
ring access in flight when ``core_rst_n`` is asserted  Dropped. A write not yet performed is lost, and one already performed is overwritten by the reset. The next accepted read returns rdata_valid = 0. This includes a frame whose byte 1 reached the node before the node saw the reset, which can be reported accepted. A read that the core has already acknowledged is the exception. Its completion edge is the rising ``ring_clk`` edge at which the node would take the read data and set read_data_valid. When ``core_rst_n`` falls within two ``ring_clk`` periods before that edge, or three after a late synchroniser sample, either outcome is correct: the read is dropped as above, or it completes and the first accepted read after the reset returns the data that the core read before the reset, with rdata_valid = 1.
core reset with no ring access in flight               The node keeps the data of its last read. If the last accepted access before the reset was a read that completed, the first accepted read after the reset returns that data with rdata_valid = 1.
first ring frame after a core reset                    The core becomes ready for the node at the fifth rising ``core_clk`` edge after ``core_rst_n`` rises. A frame for the node whose byte 1 is sampled at the fourth rising ``ring_clk`` edge after that core edge, or later, is accepted, and at the third either outcome is correct. Earlier frames for the node are refused, and other frames pass.
``ring_rst_n`` asserted                                ``ring_out_data`` and ``ring_out_frame`` fall to 0, and the bytes of a frame passing through are lost. Registers keep their values.
ring access in flight when ``ring_rst_n`` is asserted  The request edge is the rising ``ring_clk`` edge that samples byte 2 of a read or byte 6 of a write. An access is not performed when ``ring_rst_n`` falls before its request edge, and it is performed once when ``ring_rst_n`` falls more than three core cycles after it. In between, either outcome is correct. In every case a write leaves the register holding exactly the old or the new value, and a ``LAG_DATA`` read steps ``LAG_ADDR`` once or not at all. The held read data is lost, and the next accepted read returns rdata_valid = 0.
first ring frame after a ring reset                    Bytes sampled at the first two rising ``ring_clk`` edges are lost, and ``ring_out`` stays 0 until the third. A frame whose byte 0 is sampled at the third edge is forwarded and refused. The first frame whose byte 0 is sampled at the fourth edge or later is accepted, provided no core access started before the reset is still finishing.
``laneN_rst_n`` asserted                               The core stops reading the lane's FIFO within three core cycles, and two cycles later the chain is UNALIGNED with both FIFOs empty. No later beat of that chain leaves, including beats still in the datapath. The other chain is not affected.
first lane word after a lane reset                     With ``lane_en[N]`` set and the core out of reset, the first word written into the FIFO is the one sampled at the sixth rising ``laneN_clk`` edge after ``laneN_rst_n`` rises.
first aligned pair after a lane reset                  The chain aligns on the first word that is frame-marked on both its lanes after the release. The pair is delivered at the slot start after both lanes hold two words, and the canceller stream resumes in that slot if the chain is running.
=====================================================  ==================================================
