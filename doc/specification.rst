Aude-PCT specification
======================

Aude-PCT gives the adaptive canceller of the NGSO terminal modem a replica of the terminal's own transmission as a satellite echoes it back. The terminal sends and receives on one carrier, and each receive chain therefore holds that echo. The tracker follows its delay and Doppler. Chain 0 follows the serving satellite and chain 1 the handover satellite. The design is one flat block, ``aude_pct``, on IHP SG13G2. It runs at 120 MHz and contains six SRAMs. The requirements asked for about 31,000 placed instances. The first synthesis came out about 3.5 times larger, and the planned size is now the measured one, about 125,000 placed instances (see Units and size).

Function and data flow
----------------------

Each chain arrives as an I lane and a Q lane from separate converters. A lane carries 12-bit signed samples at 40 MS/s and a frame marker, with a separate forwarded clock. Lane 0 is chain 0 I, lane 1 chain 0 Q, lane 2 chain 1 I and lane 3 chain 1 Q. A lane receiver writes the lane from the pins straight into an elastic buffer, moves it into the core clock and delays it by a programmed deskew. The chain aligner pairs I and Q on the frame marker and delivers one pair per sample slot.

The modulator streams each chain's reference, the transmitted signal delayed coarsely, over one AXI4-Stream port. TDEST selects the chain. Each beat is written into that chain's window, which holds 1,024 samples in two 512x32 two-port SRAMs (even and odd samples). Each chain has a separate window because the two satellites' delays differ by more than a window.

Per chain, the timing accumulator holds the tracked position in the window. The cubic Farrow interpolator reads four samples around it and interpolates at the fraction. The NCO rotator turns the result into the replica and also derotates the received sample for the lag engine. Early, prompt and late correlators integrate the received pairs against the replica over a dump, and the discriminator turns the sums into a delay error and a phase error. A shared four-state Kalman filter updates the steering from both errors, and the steering is applied at a later dump boundary. The lag engine correlates the derotated received samples against the reference at ``LAGS_PER_PASS`` lags per dump, accumulates power over 256 lags in a 256x32 SRAM and reports the peak.

Each chain sends the canceller one received pair with its replica per slot. Configuration and status are reached through an 8-bit daisy-chained register ring.

Units and size
--------------

=================  ===========================  ===========  ================================  ==========================================================
Module             Instances                    Domain       Cells each, built (estimate)      Function
=================  ===========================  ===========  ================================  ==========================================================
lane_rx            u_lane0 .. u_lane3           laneN, core  not broken out (600)              pins straight into an 8-entry FIFO with Gray pointers, deskew, lane clock gate u_cg_lane
chain_align        u_align0, u_align1           core         not broken out (250)              I and Q pairing on the frame marker, 4-entry rate adapter per lane
ref_ingress        u_ref                        core         not broken out (250)              AXI4-Stream sink, TDEST steering, window write addresses
window             u_window0, u_window1         core         not broken out (300)              even and odd banks (u_even, u_odd), port scheduling, capture rows
farrow             u_farrow0, u_farrow1         core         7,000 (2,200)                     timing accumulator, read addresses, cubic interpolator
nco_rotator        u_nco0, u_nco1               core         7,900 (1,800)                     NCO, sine and cosine, replica rotator, derotator
track_correlator   u_corr0, u_corr1             core         5,900 (1,800)                     early, prompt and late complex accumulators
discriminator      u_disc0, u_disc1             core         3,400 (700)                       delay and phase errors at each dump
lag_engine         u_lag0, u_lag1               core         4,900 at L = 6 (4,000 at L = 12)  lag accumulators, power into the lag SRAM (u_ram), sweeps, peak
kalman             u_kalman                     core         8,300 (3,500)                     four-state filter for both chains on one 24x24 multiply-accumulate
cancel_out         u_cancel0, u_cancel1         core         not broken out (100)              56-bit canceller stream
ring_node          u_ring                       ring, core   not broken out (250)              ring node, request and acknowledge handshake
reg_bank           u_regs                       core         4,500 (800)                       registers, TIME, slot phase
wrappers           u_*_clk_mux, u_cg_*, others  all          not broken out (100)              sram_2p_512x32, sram_1p_256x32, clock_mux, clock_gate, sync_bits, reset_sync
=================  ===========================  ===========  ================================  ==========================================================

The cell counts are the rounded hierarchical counts of the first synthesis (OpenROAD flow scripts, ``LAGS_PER_PASS`` = 12), with the first estimate in parentheses. The lag engine is given at the built value of 6 from its cost of about 3,300 cells plus about 220 per lag. That synthesis gave about 104,000 logic cells (217,110 with the ABC buffers) and 10,440 flops, about 3.5 times the first estimate of 30,000 cells. The growth comes from widths and registers that the estimate did not count: a 21 x 13 multiplier on 21-bit differences per component in ``farrow``, the sine table in gates beside two 16 x 17 multipliers in ``nco_rotator``, three multipliers and six 32-bit sums with local copies of both inputs in ``track_correlator``, a 33-bit divider and a 26-bit CORDIC in ``discriminator``, a 24 x 24 multiplier, a divider and the state of both chains in ``kalman``, and a read multiplexer over 77 registers in ``reg_bank``.

``LAGS_PER_PASS`` (L below) is a parameter of ``aude_pct``, passed to both lag engines and allowed from 6 to 24. L is set to 6, the value nearest the requirements' 31,000 placed instances, although no value in the allowed range comes near that figure.

The planned size is the size measured on the frozen RTL at L = 6, given below. Nothing is added or removed to reach the first estimate.

===================================================  =============  ================================================================
Quantity                                             Planned        Measured in run r09
===================================================  =============  ================================================================
logic cells after synthesis, buffers and ties aside  about 111,000  111,120 (sign-off's size check)
flip-flops                                           about 10,900   10,908
cells after synthesis with ABC's buffers             not planned    231,829
placed instances, SRAMs included                     about 125,000  124,168 after global placement, 124,354 after detailed placement
===================================================  =============  ================================================================

The sign-off limits set the cell ceiling (``cells``) to 222,000, twice the planned logic cells, because synthesis settings alone move the count by about half. Sign-off's size check fails above 1.5 times the ceiling, 333,000 cells, which is three times the measured size. The check therefore catches only gross growth, and any growth beyond the planned size needs a reason in the run records.

The RTL is pipelined for 8.333 ns at the slow corner with scan flops in place. The following paths are known to be long and are built as stated:

* The timing accumulator updates in one cycle, and its carry steps the window read address in the same cycle. The addresses k−1, k+1 and k+2 are prepared a cycle ahead, and the carry drives only a select.
* The replica and the window samples fan out to all tracking and lag correlators. They are re-registered per correlator group rather than driven from one flop.
* The 24-bit multiply-accumulate and the Farrow, rotator and correlator multipliers have two or three stages.
* SRAM data outputs go straight into capture rows (see Memories).

Clocks and modes
----------------

==================================  ===========  ========================  ==========================================
Clock (SDC name and port)           Period       Setup / hold uncertainty  Domain
==================================  ===========  ========================  ==========================================
``core_clk``                        8.333 ns     0.25 / 0.05 ns            everything not listed below
``lane0_clk`` .. ``lane3_clk``      25.0 ns      0.75 / 0.05 ns            FIFO entries and write side of that lane
``ring_clk``                        40.0 ns      1.0 / 0.05 ns             ring node and its side of the handshake
==================================  ===========  ========================  ==========================================

The clocks are asynchronous in phase. The converters and the SoC clock generator share one reference oscillator. Each lane clock therefore runs at one third of ``core_clk`` with an unknown phase that wanders. The elastic buffers rely on this frequency lock. A frequency offset is outside the specification and shows up as slips.

Each domain has a clock mux (``clock_mux``, one sg13g2_mux2_2) at its root, selected by ``test_mode``:

* ``core_clk_root = test_mode ? ring_clk : core_clk``
* ``ring_clk_root = test_mode ? core_clk_root : ring_clk``
* ``laneN_clk_root = test_mode ? core_clk_root : laneN_clk``

There are two timing modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1 and all domains are clocked from the ``ring_clk`` pin at 40 ns. Timing is signed off at the slow corner (slow_1p08V_125C) with 5% OCV, and for hold also at the fast corner (fast_1p32V_m40C), in both modes. The kit characterises the SRAMs at fast_1p32V_m55C, and that model is used with the fast standard cells.

Slot cadence
------------

``reg_bank`` holds two counters, both cleared by the core reset. TIME is a 32-bit count of core cycles. It is 0 until the synchronised core reset releases and becomes 1 at the third rising edge of ``core_clk`` after ``core_rst_n`` rises. ``slot_phase`` counts 0, 1, 2 without stopping, and a slot starts in each cycle with ``slot_phase`` 0. ``slot_phase`` is 0 in each cycle whose TIME is a multiple of 3, until TIME wraps. Both chains share the slot phase. A slot is three core cycles, and the slot rate equals the lane sample rate. Arithmetic is time-shared over the three cycles of a slot, so one multiplier serves up to three operations per sample.

A unit that records the TIME of an event stores the TIME value of the cycle that ends at the edge where the event's register loads. The timestamp and the event register load at the same edge.

Lane receive path
-----------------

Each ``lane_rx`` writes ``laneN_data`` and ``laneN_frame`` from the pins straight into one of eight FIFO entries at a rising edge of ``laneN_clk_root``, and its write pointer moves at the same edge. There is no capture register in front of the FIFO, so each data and frame pin feeds all eight entries. The 13-bit word {frame, data} is written when the synchronised lane enable (``CTRL.lane_en[N]``) is 1, the write side is out of reset and the FIFO is not full. A word that finds the FIFO full is an overflow and is dropped.

The write and read pointers are 4-bit binary counters, each with a registered Gray copy. The write pointer's Gray copy is synchronised into the core by two flops, and the read pointer's into the lane domain. Whenever the synchronised write pointer differs from the read pointer, the core reads the entry at the read pointer into the read register (at most one word per cycle) and advances. The FIFO words are qualified by the synchronised pointer and need no synchroniser of their own.

The deskew line follows the read register. ``LANEn_DESKEW`` (0 to 7) sets the number of core-cycle stages between the read register and the deskewed sample register, for the valid flag and the 13 bits. Each lane keeps a copy of ``LANEn_DESKEW`` one core cycle behind the register, so a new value takes effect one cycle after the register write. When the deskewed sample register loads a frame-marked word, its TIME is recorded in ``LANEn_MARK_TIME``. ``LANEn_DESKEW`` is changed only while ``lane_en[N]`` is 0, because a change while words flow can drop or repeat a word.

Overflows are counted in the core domain. The lane side toggles a flag for each dropped word, the flag crosses through a two-flop synchroniser, and each change increments that lane's 8-bit saturating count in ``LANE_OVERFLOWS`` and sets the lane's overflow bit in STATUS. The count runs from the core reset and is not cleared by a lane reset. A change that arrives while the core holds the read side cleared is not counted. The FIFO cannot overflow while the lane clock stays locked, because the core reads each word within a few core cycles of its write.

Lane-to-core latency
~~~~~~~~~~~~~~~~~~~~

The lane-to-core latency is the time from a capturing edge at the ``laneN_clk`` pin to the core edge that loads the same word into the deskewed sample register. It is at most 15 core cycles plus ``LANEn_DESKEW`` cycles, and it varies by less than one core cycle across lane phases and wander.

==========================================================================  =====================
Step                                                                        Core cycles, at most
==========================================================================  =====================
lane clock insertion at the FIFO entries and the write pointer (2.7 ns)     0.33
pointer flight to the first synchroniser stage (6.0 ns maximum delay)       0.72
wait for the first core edge that samples the new pointer                   1
second synchroniser stage                                                   1
first stage resolving one edge late after a metastable sample               1
read register                                                               1
deskew stages                                                               DESKEW
deskewed sample register                                                    1
total                                                                       6.05 + DESKEW
==========================================================================  =====================

The budget of 15 cycles leaves about 9 cycles of margin. Because the word and the pointer load at the capturing lane edge itself, every later step is a core edge. With ideal clocks and no wire delay, the latency less the deskew lies between 3 and 4 core cycles (25.0 to 33.3 ns).

The latency is repeatable because the lane clock is frequency-locked at one third of the core clock and the FIFO is read as soon as the synchronised pointer shows a word. No term depends on the FIFO fill level. The only phase-dependent term is the wait from the pointer change to the first core edge that samples it, and that wait lies within one core period. Phase wander moves the wait slowly. When the pointer change crosses a core edge, the latency steps from one end of the one-period range to the other. A metastable first stage gives the same two outcomes and no third one. The FIFO holds at most two words in steady state, and bounded wander causes no slip in it.

Chain alignment
---------------

``chain_align`` of chain c takes the deskewed words of lanes 2c (I) and 2c+1 (Q) into a 4-entry FIFO per lane. A word is pushed into the aligner FIFO in the cycle after the edge that loads it into the deskewed sample register. The aligner has three states:

* UNALIGNED. A lane's head word is popped and discarded while it is not frame-marked. When both heads are marked, the state becomes WAIT_FILL.
* WAIT_FILL. When both FIFOs hold at least two words, the pair is popped at the next slot start and the state becomes ALIGNED.
* ALIGNED. One pair is popped at each slot start and delivered as ``rx_valid`` with ``rx_i``, ``rx_q`` and ``rx_frame``.

The pair is popped in the last cycle of a slot, and ``rx_valid`` is high in the first cycle of the next slot, which is the slot of that pair. In ALIGNED, a pop with either FIFO empty, a popped pair whose frame bits differ and a push into a full FIFO are slips. A slip increments the chain's 16-bit saturating ``SLIPS`` count, sets ``STATUS.slip``, flushes both FIFOs and returns to UNALIGNED, and a pair whose frame bits differ is not delivered. A push into a full FIFO in UNALIGNED or WAIT_FILL flushes both FIFOs and returns to UNALIGNED without counting a slip. Either lane in reset, or ``lane_en`` of either lane at 0, holds the chain UNALIGNED with both FIFOs empty. Every exit from ALIGNED starts the canceller's hold-off (see Canceller stream).

The two words of one lane arrive three core cycles apart at a phase that changes by less than a cycle, so popping at slot starts after a fill of two keeps one to three words in each FIFO. After alignment each lane can drift by less than one sample period (25 ns) either way from its phase at alignment before the aligner slips. An I and Q frame-marker skew of up to one sample either way aligns at every lane phase. The deskew trims a fixed difference between the lanes, and it must bring the two lanes of a chain within one sample of each other at the aligner.

FIFO fill
~~~~~~~~~

Each aligner FIFO holds 0 to 4 words, and no input sequence brings its count to 5 or more. The count is 0 after the core reset and after every flush. A word is pushed only into a FIFO that is not full, or into a full one in a cycle in which a word is popped from it, and a word is popped only from a FIFO that is not empty. Each cycle therefore moves the count by at most one and keeps it within 0 to 4. The full flag compares the count with 4, and a flag that also took 5 as full would act the same in every cycle. Sign-off's mutant of that comparison (the low count bit held at 0) is equivalent for this reason, and no test can catch it.

Chain start and dumps
---------------------

A chain is running from its start slot until ``CTRL.chain_en[c]`` is cleared. It starts in the first slot in which ``chain_en[c]`` is 1, the aligner delivers a pair whose frame bit is 1, and the chain's written count is at least int(clamp_start(``START_POS``)) + 3. That slot is slot n = 0 and its pair is rx[0]. At the start:

* pos = clamp_start(``START_POS``), step = clamp_step(``STEP``), F = clamp_freq(``FREQ``), Ffrac = 0, rate = clamp_rate(``RATE``), phase = 0
* ``POS`` takes clamp_start(``START_POS``), because the start counts as a boundary for it
* the chain's Kalman state is reset (see Kalman update)
* the lag engine begins pass 0 of a new group, and the dump count is 0
* ``DUMP_CFG.dump_log2`` is latched, and the dump length holds until the next start
* a steering write still pending is discarded

In each running slot the timing accumulator and the NCO advance, whether a pair was delivered or not. A running slot in which the aligner delivered a pair produces one canceller beat. The dump length is N = 2^k, with k = ``DUMP_CFG.dump_log2`` clamped to 8 to 12. Dump d covers slots dN to dN+N−1, and the slots dN (d ≥ 1) are dump boundaries. A dump is valid when a pair was delivered in each of its slots, and invalid otherwise.

While a chain's lanes are in reset or unaligned, its dumps go on being timed. Each invalid dump is handed to the discriminator and the Kalman engine like a valid one. The filter then runs its prediction and skips both measurement updates, and the lag engine discards its pass. Clearing ``chain_en[c]`` stops the chain at once. No slot runs with ``chain_en[c]`` at 0, and running falls at the edge after the one that loads ``CTRL``, so a beat or dump hand-over in that cycle, the first with ``chain_en[c]`` at 0, still leaves. A Kalman update already queued or running for it completes, and its steering write is discarded.

The discriminator raises its request 22 cycles after a dump pulse. A dump whose pulse falls in the first cycle with ``chain_en[c]`` at 0 or in the 20 cycles before it is dropped in the discriminator. ``DUMP_COUNT``, ``PROMPT_I`` and ``PROMPT_Q`` show it, but ``DISC_DELAY`` and ``DISC_PHASE`` keep the errors of the dump before it, and no Kalman request is raised for it, then or when ``chain_en[c]`` is set again.

Reference ingress and window
----------------------------

``ref_tready`` is a flop that is 1 whenever the synchronised core reset is released. ``ref_ingress`` applies no back-pressure, and a stalled chain cannot starve the other. It accepts one beat per cycle, registers it and writes it into the window of chain ``ref_tdest``. A beat that transfers at edge a is written into the SRAM at edge a + 2, and the chain's wptr and written count step at edge a + 1, when the write is issued. Sample m of chain c since the core reset goes to window address wptr = m mod 1024, in the even bank when wptr[0] is 0 and the odd bank otherwise, at bank address wptr[9:1]. Each chain has its own wptr and an 11-bit saturating written count, both cleared by the core reset. A beat with ``ref_tuser`` set records its window address in ``TUSER_ADDR``.

Window port A takes a reference write in any cycle. The lag engine's one read per slot waits for a cycle in which its bank has no write. Consecutive beats of a chain alternate banks, so writes to one bank are at least two cycles apart and the read waits one cycle at most. Port B takes the Farrow reads, two per bank per slot. The macros have no collision handling, so the window issues no port B read of an address that port A writes in the same cycle. The Farrow receives the written word instead.

The window delay is (wptr − int(pos)) mod 1024, with wptr as it stands in the first cycle of the slot. It is recomputed in each running slot and recorded in ``DELAY``. It must stay within 4 to 1,020 samples. Below 4 sets ``STATUS.underrun[c]`` and above 1,020 sets ``STATUS.overrun[c]``. Reads are not clamped, and the data read outside that range is undefined.

The modulator changes a chain's coarse delay only by pausing that chain's beats or by sending them in a burst, as one contiguous sample sequence. The read position is absolute in the window and continues undisturbed. A pause of P samples therefore lowers the window delay by P, and a burst of B extra samples raises it by B, while the tracked echo delay stays where it was. The operating delay is 512 samples. One pause or burst moves the delay by at most 256 samples, and the modulator keeps the delay within 256 to 768 samples. This leaves 252 samples of margin to each Farrow limit, and keeps the lag engine's reads inside written samples (see Lag engine). Within these limits the read position, the replica, the dump results and the lag words are exactly as without the change, and only ``DELAY`` and ``WPTR`` show it. A burst runs at up to one beat per cycle, shared by both chains.

A chain starts only once int(clamp_start(``START_POS``)) + 3 samples have been written. A start at exactly that count gives a window delay of 3 in the start slot and sets ``STATUS.underrun[c]``, so a start without the flag needs one sample more. The start condition covers the position and the Farrow span ahead of it, and the clamp covers the sample k−1 behind it. With an integer part of 0, the first read of k−1 would take window address 1,023, which is not written until 1,024 samples have been written since the core reset. A ``START_POS`` below one sample (0x00400000) is therefore read as exactly one sample wherever the chain reads it: in the start condition, for the start slot's Farrow addresses and as the pos and ``POS`` of the start. Such a value starts the chain at one sample once 4 samples have been written, and no value of ``START_POS`` makes a Farrow read of a word not written since the core reset. The register reads back the value written, as ``STEP``, ``FREQ`` and ``RATE`` do. The clamp does not hold back the lag engine's reads, which have a condition of their own (see Lag engine).

Timing accumulator and Farrow
-----------------------------

pos and step are 32-bit unsigned numbers in 10.22 format, with pos[31:22] the window address and pos[21:0] the fraction. In each running slot the boundary actions are done first (see Steering application), then pos(n) is used, and then pos(n+1) = (pos(n) + step) mod 2^32. clamp_step limits step to 0x003FC000 to 0x00404000, which is 1 ± 1/256 samples per slot. clamp_start raises a value below one sample (0x00400000) to exactly one sample and leaves any other value unchanged.

With k = pos[31:22] and m = pos[21:10] (12 bits), the samples are xm1 = w[k−1], x0 = w[k], x1 = w[k+1] and x2 = w[k+2], with addresses mod 1024. For each 16-bit signed component, I and Q::

    d1 = x1 - xm1
    d2 = 2*xm1 - 5*x0 + 4*x1 - x2
    d3 = x2 - xm1 + 3*x0 - 3*x1
    t2 = d2 + ((d3 * m) >>> 12)
    t1 = d1 + ((t2 * m) >>> 12)
    t0 = (t1 * m) >>> 13
    y  = sat16(x0 + t0)

This is the cubic Hermite interpolator in Farrow form. ">>>" is an arithmetic shift that rounds toward minus infinity, and satN saturates to N-bit two's complement. A chain gives no output before it starts.

With s the first cycle of a slot, the window is read at s+1 for k−1 and k and at s+2 for k+1 and k+2, and the interpolated sample of the slot is ready at s+11. The start slot takes its addresses from clamp_start(``START_POS``) directly.

NCO and rotators
----------------

phase is 32-bit unsigned in units of 2^-32 cycle. F is a 32-bit signed frequency word in 2^-32 cycle per slot, extended by a 16-bit fraction Ffrac into facc = {F, Ffrac}. rate is 32-bit signed in 2^-48 cycle per slot squared. In each running slot phase(n) is used, then phase = (phase + F) mod 2^32, facc = facc + sext48(rate), and F = clamp_freq(F) with Ffrac kept. clamp_freq limits F to −2^28 to 2^28−1 (1/16 cycle per sample), and clamp_rate limits rate to −2^24 to 2^24−1.

Sine and cosine come from a 256-entry quarter-wave table::

    T[i] = round(32767 * sin(2*pi*(i + 0.5) / 1024)),  i = 0 .. 255
    idx = phase[31:22],  q = idx[9:8],  a = idx[7:0]
    q = 0:  s =  T[a],      c =  T[255-a]
    q = 1:  s =  T[255-a],  c = -T[a]
    q = 2:  s = -T[a],      c = -T[255-a]
    q = 3:  s = -T[255-a],  c =  T[a]

No table entry falls on an exact half, and the rounding rule does not matter. With (fi, fq) the Farrow output of slot n and (ri, rq) the received pair of slot n, the first rotator forms the replica and the second derotates the received sample by the conjugate phase::

    rep_i = sat16((fi*c - fq*s + 16384) >>> 15)
    rep_q = sat16((fi*s + fq*c + 16384) >>> 15)
    rd_i  = sat8((ri*c + rq*s + 2^18) >>> 19)
    rd_q  = sat8((rq*c - ri*s + 2^18) >>> 19)

rd is 0 in a slot without a delivered pair. The replica of the slot starting at s is ready at s+14 and the derotated pair at s+15. The received pair and the replica of slot n leave as that slot's canceller beat and go to the correlators. The derotated pair goes to the lag engine. The lag engine correlates it against the sign of the unrotated reference. The Doppler is thus removed before integration, and the lag peak survives the largest Doppler. Without the derotation, a frequency of 2^28 would turn the received sample 16 times over a 256-slot dump and cancel the peak.

Tracking correlators
--------------------

For slot n in dump d, with rep[−1] = 0 and rx[n] = 0 in slots without a delivered pair::

    E += cm(rx[n], rep[n+1])
    P += cm(rx[n], rep[n])
    L += cm(rx[n], rep[n-1])
    cm(r, p):  re = (ri*pi + rq*pq) >>> 10,  im = (rq*pi - ri*pq) >>> 10

The products are exact before the shift. The six accumulators are 32-bit signed and cannot wrap within 4,096 slots. For the last slot of a dump, rep[n+1] is the first replica of the next dump, and the sums are handed over 19 cycles after the first cycle of the boundary slot. At the end of each dump the six sums go to the discriminator with a dump pulse and the dump's valid flag. The TIME of that cycle is recorded in ``DUMP_TIME``, and P is recorded in ``PROMPT_I`` and ``PROMPT_Q``.

Discriminator
-------------

The discriminator runs at each dump, valid or not, and raises its request to the Kalman engine 22 cycles after the dump pulse. The delay error is the normalised early-minus-late magnitude, with ``mag(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 1)`` as a 33-bit unsigned number::

    mE = mag(E),  mL = mag(L),  den = mE + mL,  num = mE - mL
    e_tau = 0 if den == 0
            else sign(num) * min(32767, floor((|num| << 15) / den))

e_tau is 16-bit signed in Q1.15 samples. It is negative when the replica is early, that is when the echo is delayed more than the replica and L exceeds E.

The phase error comes from a 14-step CORDIC on the prompt sum. x, y and z are updated together from their old values::

    x = P_re >>> 8,  y = P_im >>> 8
    if x < 0:  x, y, z = -x, -y, 32768   else:  z = 0
    for i in 0 .. 13:
        if y > 0:  x += y >>> i;  y -= x_old >>> i;  z += A[i]
        else:      x -= y >>> i;  y += x_old >>> i;  z -= A[i]
    A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
    e_phi = z mod 2^16, as 16-bit signed

e_phi is in units of 2^-16 cycle. A zero prompt sum takes the second branch at every step and gives e_phi = −18,181. The discriminator passes e_tau, e_phi, the valid flag and the chain number to the Kalman engine, and records e_tau in ``DISC_DELAY`` and e_phi in ``DISC_PHASE``.

Kalman update
-------------

One Kalman engine serves both chains on one 24x24-bit multiply-accumulate under an 83-word microprogram. Requests are queued and served in arrival order, chain 0 first when both arrive in the same cycle. A chain start queues a 12-cycle job that resets that chain's state, and the job runs before any queued update.

The engine queues a chain's requests only while ``CTRL.track_en[c]`` is 1, and clearing ``track_en[c]`` drops a request that is still queued. An update already running when ``track_en[c]`` is cleared completes and changes the chain's state, and only its steering write depends on ``track_en``. ``track_en`` as it stands in the cycle before the steering write decides whether the write is made. A chain start drops that chain's queued request, and an update of that chain already running makes no steering write and leaves ``STEER_TIME`` as it is, even when its write would fall in the start slot itself. The engine reads the chain's ``KF_*`` registers while it runs, so they are changed only while the chain is disabled (Aude-PCT interface, Host rules).

=====================================  ==========  ==========  ===================================================
Quantity                               Width       Format      Unit or meaning
=====================================  ==========  ==========  ===================================================
p11d, p12d, p22d, p11f, p12f, p22f     24 signed   Q1.22       covariance of the delay and Doppler blocks
rd                                     24 signed   Q1.22       delay rate, samples per dump
rf                                     24 signed   Q1.22       frequency rate, cycles per dump per dump
``KF_*`` registers, bits [23:0]        24 signed   Q1.22       process and measurement noise, initial covariance
delay measurement e                    24 signed   Q1.22       sext24(e_tau) << 7, samples
Doppler measurement e                  24 signed   Q1.22       sext24(wrap16(e_phi − phase_prev)) << 6, cycles per dump
phase_prev                             16 signed   2^-16       last valid e_phi, cycles
k1, k2                                 24 signed   Q1.22       gains
dd, df                                 24 signed   Q1.22       delay correction (samples), frequency correction (cycles per dump)
adj                                    32 signed   10.22       position step, clamped to ±2^21 (half a sample)
fadj                                   32 signed   2^-32       frequency step per slot, clamped to ±2^24
=====================================  ==========  ==========  ===================================================

The helpers are ``mul(a, b) = sat24((a * b) >>> 22)`` and, for s > 0, ``div(p, s) = min(2^23 - 1, floor((|p| << 22) / s))``, negated when p < 0. At the chain start rd = rf = 0, p11 = p22 = ``KF_P0[23:0]`` and p12 = 0 in both blocks, and phase_valid = 0.

One update runs these steps in this order. The delay block uses q1 = ``KF_Q_DELAY``, q2 = ``KF_Q_RATE`` and r = ``KF_R_DELAY``. The Doppler block uses ``KF_Q_FREQ``, ``KF_Q_FRATE`` and ``KF_R_FREQ`` with state rf.

1. Delay prediction, at each dump::

       p11 = sat24(p11 + 2*p12 + p22 + q1)
       p12 = sat24(p12 + p22)
       p22 = sat24(p22 + q2)

2. Delay measurement, only for a valid dump, with e = sext24(e_tau) << 7 and s = sat24(p11 + r). When s > 0::

       k1 = div(p11, s);  k2 = div(p12, s)
       dd = mul(k1, e)
       rd = sat24(rd + mul(k2, e))
       p22 = sat24(p22 - mul(k2, p12))
       p12' = sat24(p12 - mul(k1, p12))
       p11 = sat24(p11 - mul(k1, p11))
       p12 = p12'

   Otherwise dd = 0.

3. Doppler prediction, with the same equations as step 1.

4. Doppler measurement, only for a valid dump with phase_valid at 1, with e = sext24(wrap16(e_phi − phase_prev)) << 6, the same equations as step 2 and df in place of dd. Otherwise df = 0.

5. Phase memory. After a valid dump phase_prev = e_phi and phase_valid = 1. After an invalid dump phase_valid = 0.

6. Steering, written as one steering write::

       adj  = clamp(dd, -2^21, 2^21)
       step = clamp_step(STEP + (rd >>> k))
       fadj = clamp(df << (10 - k), -2^24, 2^24)     (df >>> (k - 10) when k > 10)
       rate = clamp_rate(RATE + (rf << (26 - 2k)))

   ``STEP`` (unsigned) and ``RATE`` (signed) are the host registers as they stand at this step, and both sums are computed wide before the clamp. For an invalid dump only the predictions run, and the write carries adj = 0 and fadj = 0.

The shifts convert per-dump units into per-slot units. A dump of 2^k slots turns rd in 2^-22 samples per dump into rd >>> k in 2^-22 samples per slot, df into 2^(10−k) units of 2^-32 cycle per slot, and rf into 2^(26−2k) units of 2^-48 cycle per slot squared. ``KF_RATE_DELAY`` and ``KF_RATE_FREQ`` show rd and rf.

While a chain's lanes are in reset or unaligned, every dump is invalid and its update is a prediction only. Each steering write through the outage carries step = clamp_step(``STEP`` + (rd >>> k)) and rate = clamp_rate(``RATE`` + (rf << (26 − 2k))) with adj and fadj at 0, so the timing accumulator and the NCO follow the last rate estimates while the covariances grow. The first valid dump after realignment has a delay measurement only, because phase_valid is 0, and the Doppler measurement resumes with the next valid dump. At a boundary the position moves beyond its step by at most the adj clamp of half a sample.

A job starts in the cycle in which the engine takes it. For an idle engine that is the cycle after the discriminator's request rises, or the last cycle of the start slot for a reset job. The cycles from the start of an update to its steering write depend on the blocks that measure:

============================================================  ======
Update                                                        Cycles
============================================================  ======
both blocks measure                                           169
delay block only, Doppler skipped because phase_valid is 0    101
delay block only, Doppler skipped because s ≤ 0               108
Doppler block only, delay skipped because s ≤ 0               108
neither block on a valid dump, phase_valid 0                  40
neither block on a valid dump, s ≤ 0 in both                  47
invalid dump                                                  33
============================================================  ======

Steering application
--------------------

Each chain has an active steering (step, F in facc, rate) and a pending steering write {adj, step, fadj, rate}. The Kalman engine writes the pending steering in closed loop (``track_en[c]`` = 1), and ``STEER_TIME`` records the TIME of that write. In open loop (``track_en[c]`` = 0) a host write of ``STEP``, ``FREQ`` or ``RATE`` to a running chain makes a host steering write pending, with adj = 0, step = clamp_step(``STEP``), F = clamp_freq(``FREQ``) replacing the active F with Ffrac = 0, and rate = clamp_rate(``RATE``). The write pulse follows the register write by one cycle, and the values are taken from the three registers when the write is applied. The pending steering is one register, and a new steering write replaces one still pending. In closed loop a host write changes only the register. ``STEP`` and ``RATE`` then enter the next Kalman steering, and ``FREQ`` has no effect until the next start.

A pending write is applied at the first dump boundary after it, before slot dN uses pos and phase::

    pos  = pos + sext32(adj)
    step = new step
    F    = clamp_freq(F + fadj)       (closed loop)
    F    = clamp_freq(FREQ), Ffrac = 0 (host)
    rate = new rate

A host steering write pulse in cycle t applies at the first boundary whose first cycle is later than t. A Kalman steering write is registered on arrival in ``farrow``, so its pulse in cycle t applies at the first boundary whose first cycle is later than t+1. The Kalman write for dump d comes at most 394 cycles after the end of dump d (see Dump and latency budgets), well before the end of dump d+1 because a dump lasts at least 768 cycles. It therefore applies at boundary (d+2)N, and the extra cycle of the Kalman write is never seen in operation. A Kalman write for dump d that misses boundary (d+2)N by this rule sets ``STATUS.steer_late`` and applies at the next boundary.

The timing accumulator and the NCO take the steering at its significant widths, [22:0] of adj and step, [25:0] of fadj and [24:0] of rate. The Kalman clamps keep every value within them. ``POS``, ``ACT_STEP`` and ``ACT_RATE`` are taken after the boundary's steering is applied, so dump 0 reports the start values. ``ACT_FREQ`` shows F as it stands and changes in every running slot.

Lag engine
----------

The lag engine of chain c runs while ``CTRL.lag_en[c]`` and ``chain_en[c]`` are 1 and the chain runs. When ``lag_en[c]`` rises on a running chain, the engine begins pass 0 of a new group at the next dump boundary. The first sample of a dump reaches the engine in cycle s + 15 of its slot (s the slot's first cycle), and the engine takes it only if its clock gate is open in s + 15 and s + 16 (see Clock gating). The gate opens in the cycle after ``lag_en`` rises, so a rise of ``lag_en`` in s + 15 or later misses it, and the group then begins at the boundary after. A ``LAG_DATA`` read that holds the gate open in those cycles lets a rise up to s + 16 catch the boundary. Clearing ``lag_en[c]`` or ``chain_en[c]`` during a pass discards the pass, and the engine restarts at pass 0 of a new group. A sweep of 256 lags takes ceil(256 / L) passes, one dump each (43 at L = 6). Pass p covers lags pL to pL+L−1, and lags from 256 up are computed and dropped.

For a dump with first slot n0, base = int(pos(n0)) + lag_base + pL (mod 1024), with lag_base = ``DUMP_CFG[25:16]`` as a 10-bit signed number (reset −128). The engine takes pos(n0) and lag_base at the dump's first sample. In slot n0+j (j = 0 to N−1) the engine reads the reference word w[base + L − 1 + j] on port A and shifts its sign pair into an L-entry shift register, so that SR[t] = w[base + L − 1 + j − t]. The first L−1 slots fill the register. From j = L−1 on, lag i (0 to L−1) accumulates the derotated received pair against SR[L−1−i] = w[base + i + j]::

    sgn(v) = +1 if v >= 0 else -1, per component of the reference word
    re += rd_i*si + rd_q*sq
    im += rd_q*si - rd_i*sq

Lag pL+i therefore sums, over j = L−1 to N−1, rx_d[n0+j] times the conjugate sign of w[base + i + j], and its offset from the tracked position int(pos(n0)) + j is lag_base + pL + i samples. The accumulators are 21-bit signed. With L of 6 or more a sum has at most 4,091 terms of magnitude at most 256, so it stays below 2^20, and the result is the same as with wider accumulators.

A pass closes when the first sample of the next dump arrives. The engine decides the close in cycle s + 16 of the boundary slot, and the closing pass is written only if ``lag_en`` and ``chain_en`` are still 1 then. A pass that has closed is written even when either is cleared during its read-modify-write. Each lag's power is (re*re + im*im) >> 14, and a read-modify-write puts it into that lag's word of the lag SRAM. In each sweep that begins a group the word is written with the power, and in the other sweeps of the group it is written with sat_u32(old + power). A word not written since reset is therefore not added to. The last SRAM write of a pass falls 2L + 5 to 2L + 8 cycles after the close (17 to 20 at L = 6). An invalid dump discards its pass. Nothing is written, and the same pass repeats at the next dump.

The scaling fits a group of 16 sweeps into 32 bits. Each accumulator stays below 2^20 and a lag's power within (2 × 2^40) >> 14 = 2^27, so sixteen sweeps of 4,096-slot dumps sum to at most 2^31. At 256-slot dumps an accumulator stays below 2^16, a power below 2^19 and a group of 16 sweeps below 2^23. The add saturates, but no setting within the register ranges reaches the limit.

``DUMP_CFG[31:28]`` sets the sweeps per group (0 means 16), and the engine reads it when pass 0 of a sweep closes. During the last sweep of a group the engine tracks the largest final word, and only a strictly greater word replaces the candidate. The lowest lag thus wins a tie. At the end of each group it writes the lag number to ``PEAK[7:0]`` and the word to ``PEAK_POWER``, increments the group count in ``PEAK[31:16]`` and sets ``STATUS.group_done[c]``, 3 cycles after the group's last SRAM write. The next sweep begins a new group. ``PEAK_POWER`` is therefore the final word of the peak lag, which is the sum of that lag's powers over the sweeps of that group only.

A reference read is registered, issued to port A one or two cycles later in a cycle without a write to its bank, and answered two cycles after the issue. The reads are not held back by the written count. The newest word of a pass lies lag_base + pL + L − 1 samples ahead of the tracked position int(pos(n0)) + j, which in the last pass of a sweep is R = lag_base + L·ceil(256 / L) − 1 samples. At L = 6 that is lag_base + 257, or 129 samples with lag_base at −128. At the lowest step the position falls behind the reads by up to ceil((N − 1) / 256) samples over a dump, 16 at N = 4,096. A full sweep therefore needs a window delay of at least R + 17 = 146 samples with 4,096-slot dumps and R + 2 = 131 samples with 256-slot dumps, at the reset lag_base. The oldest word read lies lag_base + L − 1 samples from int(pos(n0)) + j, 123 samples behind it at L = 6 and the reset lag_base, and the window delay must stay below about 870 samples so that this word is not yet overwritten. The operating range of 256 to 768 samples meets both ends. In the first 1,024 samples after a core reset, int(pos) + lag_base must also not fall below 0, which at the reset lag_base of −128 needs a position of at least 128 samples. The ``START_POS`` clamp does not cover this. With ``START_POS`` = 0 and ``lag_en`` set, the chain starts at one sample with 4 samples written, and at the reset lag_base pass 0 reads window address 902 + j in slot j (base 897 at L = 6), for j = 0 to 121, while only 4 + j samples have been written. Lag power outside these conditions is undefined.

A ring read of ``LAG_DATA`` returns the word at ``LAG_ADDR`` and then increments ``LAG_ADDR`` mod 256. It does not start while a pass is closing, from the close to the last SRAM write, and is never served inside a read-modify-write. It answers 4 cycles after its request when no pass is closing, and at most 2L + 14 cycles (26 at L = 6) after it. A word not written since reset reads as the SRAM holds it, which is undefined.

Canceller stream
----------------

``cancel_out`` sends each beat of its chain as ``cancelN_valid`` high for one cycle with ``cancelN_data`` = {rx I, rx Q, replica I, replica Q}. The beat of the slot whose first cycle is s leaves with ``cancelN_valid`` high in cycle s+15, so in steady state the beats of a chain are three cycles apart. Valid is 0 during the core reset, before the chain starts, and while the chain's lanes are unaligned or in reset. After ``chain_en`` is cleared only a beat that reaches ``cancel_out`` in the first cycle with ``chain_en`` at 0 still leaves (see Chain start and dumps), and a beat still in the datapath when the chain loses alignment is dropped by the hold-off below. The data holds its last value between beats and is 0 after reset. The stream has no ready, and the canceller must take every beat.

Hold-off after alignment loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let L be the first cycle in which the chain's aligned flag (``STATUS.aligned``) is 0 after the aligner leaves ALIGNED, whether by a slip, a lane reset or a cleared ``lane_en``. ``cancel_out`` drops every beat that reaches it in cycles L to L + D − 1, with D = 15, so that no beat of a slot from before the loss leaves, even when the chain aligns again within the depth of the datapath. Each ``cancel_out`` holds a copy of the aligned flag one cycle late and a 4-bit down-counter, both cleared by the core reset. The counter is loaded with D − 1 = 14 at the end of cycle L, in which the flag is 0 and its copy 1, and it counts down to 0. A beat is sent only in a cycle in which the flag is 1 and the counter is 0. A loss during a count reloads the counter. It is loaded only at the loss and not again while the chain stays unaligned, because a count running from the realignment would drop the first new beat.

D follows from the datapath as built. A beat reaches ``cancel_out`` 14 cycles after the first cycle s of its slot:

==================================================================  ============================================
Step                                                                Cycle
==================================================================  ============================================
aligner pops the pair                                               s − 1, the last cycle of the slot before
``rx_valid``, slot tag into stage 0 of the rotator's slot pipeline  s, loaded at its end
slot pipeline stages 1 to 4, one step at each slot's first cycle    loaded at the ends of s+3, s+6, s+9 and s+12
beat pulse from stage 4, loaded in the slot's second cycle          s + 14, at ``cancel_out``
``cancelN_valid``                                                   s + 15
==================================================================  ============================================

The aligner decides a loss in cycle L − 1 and loads UNALIGNED at its end, and it delivers no pair in that cycle. The last pair from before the loss is therefore popped in cycle L − 2 at the latest, its slot begins in cycle L − 1, and its beat reaches ``cancel_out`` by cycle L + 13. The loss flushes both FIFOs, so the first word of each lane is pushed in cycle L at the soonest, and the aligner reaches WAIT_FILL in cycle L + 2. The second word of a lane follows three cycles after the first, or two after a late synchroniser sample in the lane receiver. The earliest pop of a new pair is therefore in cycle L + 3, its slot begins in cycle L + 4, and its beat reaches ``cancel_out`` in cycle L + 18 (L + 19 when the words are three cycles apart). Any D from 14 to 18 drops every stale beat and no new one. D = 15 is the depth from a slot's first cycle to its beat on the port. It leaves one cycle of margin against the last stale beat and three against the first new one, and its counter load of 14 fits in 4 bits.

Register ring
-------------

The register ring carries 7-byte frames on ``ring_clk``. The node forwards each byte with one cycle of delay, decrements the hop byte and answers frames whose hop is 0. A read starts after byte 2 and a write after byte 6. The node passes each access to the core over a four-phase level handshake, whose request and acknowledge cross through two-flop synchronisers. The access address, data and write flag are held in ring-domain flops without reset, and the core copies them into core-domain flops without reset when it starts the access. The core performs each access once and holds the read data while its acknowledge is high. A second pair of levels tells the node whether the core takes accesses at all (see Resets).

A read answers with the data of the previous completed read. The node takes a read's data into its read register only after bytes 3 to 6 of the frame carrying that read have left, so the data in a frame always belongs to the read before it. A frame that arrives while the node is busy is refused. Ordinary registers complete within the 16-cycle frame spacing, and a ``LAG_DATA`` read can outlast it. The frame format and the handshake timing are given in the Aude-PCT interface, Register ring.

Resets
------

Each domain has an active-low asynchronous reset pin, synchronised in that domain by ``reset_sync`` (asserted asynchronously, released on the second clock edge). The reset of one domain never clears flops of another domain asynchronously. Where a reset must clear logic in another domain, the two sides exchange ready levels through ``sync_bits`` and clear synchronously, as described below. No port accepts a transfer while the logic behind it is in reset. In ``shift`` and in scan capture, ``test_mode`` holds the synchronised resets inactive.

==============  ==============================================================================================================
Reset alone     Effect
==============  ==============================================================================================================
core_rst_n      Every core register takes its reset value, including the configuration, TIME, the window write pointers and written counts, the chain and Kalman state, the status and the lane overflow counts. ``ref_tready``, ``cancel0_valid`` and ``cancel1_valid`` are 0. The lane FIFO read sides are cleared at once, and each write side is cleared when its lane sees the read side not ready. An access in flight on the ring is dropped, except that a read whose acknowledge has already reached the node's synchronisers can still complete with the data the core read before the reset (Aude-PCT interface, Resets at the ports). The node refuses frames until the core reports ready again. SRAM contents are kept but count as unwritten. The node keeps the data of its last completed read.
ring_rst_n      The ring node and its side of the handshake are cleared, and ``ring_out_data`` and ``ring_out_frame`` are 0. Registers keep their values and the core runs on. An access whose request the core has seen completes once, and otherwise it is not performed. The held read data is lost.
laneN_rst_n     The lane's write side is cleared at once, and the core clears its read side when it sees the write side not ready. The FIFO is empty, and the lane's overflow count is kept. The chain is held UNALIGNED and its canceller stream stops, including beats still in the datapath. The chain stays running, its timing accumulator and NCO advance, its dumps are timed and invalid, and its Kalman updates are predictions only. The window keeps draining, and the other chain is not affected. The chain resumes at the next frame marker on both its lanes after the release.
==============  ==============================================================================================================

The lane FIFO is cleared as a whole when either its lane or the core is in reset. The core's read side sends a ready level to the lane, and the lane's write side sends one back, each through a two-flop synchroniser. A core reset clears the read side and its ready level. The lane clears its write side when it sees that level low and reports the cleared write side back, and the core makes its read side ready only after that report. A lane reset clears the write side and its ready level, and the core clears its read side when it sees that level low. Both pointers therefore leave reset together, and a core reset reaches every lane however short it is. ``STATUS.lane_in_reset`` is 1 while the core holds a read side cleared, which covers both resets and the handshake cycles after them. After a lane reset alone the bit rises only once the core has seen the cleared write side through its synchroniser, a few cycles after the assertion (Aude-PCT interface, Resets at the ports).

The ring node works the same way. After a core reset the core takes no access until the node has answered with its own ready level low and no request is raised, so an access accepted before the reset is dropped and never performed. The core then raises its ready level, and the node accepts frames once it sees it. A ring reset withdraws the node's request. An access the core has already started completes once, and the core lowers its ready level until it has, so the node refuses frames until that access is finished. A started register access therefore always finishes, and the address and data it uses are never cleared under it. The cycle-level outcome of an access at each reset boundary is given in the Aude-PCT interface, Resets at the ports.

The outcomes at the ports assume that each reset stays asserted for at least 320 ns (eight ``ring_clk`` periods) while the clocks of the domains that watch it run. The handshakes make a shorter reset take effect in every domain as well, but a frame that reaches the node during a shorter core reset can be reported accepted and then dropped. A lane whose clock stops must be held in its lane reset, and a lane clock must run through a core reset unless that lane is in reset, because the core waits for the lane's answer.

Test and scan
-------------

Every flop is scanned. There are 8 chains, balanced within 10% and stitched by placement, on ``scan_in[7:0]`` and ``scan_out[7:0]``. A lockup latch (sg13g2_dllrq_1) is inserted wherever a chain changes clock domain. The stages of a synchroniser are stitched one after another, and a chain changes domain only after a last stage. Chains begin and end on core-domain flops. In the RTL ``scan_out`` is 0 and ``scan_in`` is unread, and scan replacement and stitching are done in the flow.

``test_mode`` selects the shift clock at each root mux and holds all synchronised resets inactive. ``reset_sync`` also masks its reset pin with ``test_mode``, so that its two flops can be scanned. ``scan_en`` drives the test enable of all clock gates. In shift, ``ring_clk`` enters through the core test mux and runs down the core trunk, and the ring and lane muxes take it from a tap of that trunk. Every register then sees the shift clock near the core's insertion delay, and the port registers stay near the mean arrival.

Scan capture (``test_mode`` 1, ``scan_en`` 0) clocks all domains from ``ring_clk``. The crossings then become single-clock paths, which neither ``func`` (false path for hold on crossings) nor ``shift`` (scan paths only) checks for hold. The project therefore times a capture mode of its own, with ``test_mode`` 1, ``scan_en`` 0 and every domain on ``ring_clk`` at 40 ns. Setup and hold are checked at the slow and fast corners on every path, and hold once more on the paths between functional domains, with propagated clocks on the routed database. Any negative slack fails the check. Hold repair on the crossings must keep them within the 6.0 ns maximum delay and the Gray buses within their 1.5 ns spread (see Crossings).

Clock gating
------------

Coarse gates (``clock_gate``, one sg13g2_slgcp_1 with ``SCE`` on ``scan_en``) sit at the trunk taps. Each gate's enable is driven from registers.

========================  =========================================  ====================================================
Gate                      Clocks                                     Enable
========================  =========================================  ====================================================
u_cg_track0, 1            farrow, nco_rotator, track_correlator,     ``chain_en[c]`` or running, so the gate stays open
                          discriminator of the chain                 until the datapath has seen the chain disabled
u_cg_lag0, 1              lag_engine of the chain                    the engine's own registered enable: ``lag_en[c]``
                                                                     and ``chain_en[c]``, a ``LAG_DATA`` request, or work
                                                                     in progress
u_cg_kalman               kalman sequencer and datapath              update or reset job running, request or reset job
                                                                     pending, or a request or chain start arriving
u_lane0.u_cg_lane .. 3    FIFO entries of the lane                   synchronised lane enable, registered
========================  =========================================  ====================================================

Registers that must work while a gate is off sit on the ungated clock. These are the request flags, status, synchronisers and reset logic, the running flag and the slot-phase decode of ``farrow`` and ``nco_rotator``, which must be right in the first cycle after the track gate opens, and the lag engine's and the Kalman engine's request capture. Pulses from the gated flops of ``farrow`` and ``nco_rotator`` are qualified by running, so that none stays high while the gate is closed. No gated register keeps a pulse through a closed gate, because it would act as new when the gate opens again. The lag engine takes a sample only when its enable holds the gate open for the next edge. The edge that stops the track clock (``chain_en[c]`` 0, running still 1) clears the correlator's term steps, the Farrow status stage and the discriminator's job. In ``lane_rx`` the gate clocks only the eight FIFO entries. The pointers, the lane-side synchronisers and the reset logic run on the ungated lane clock, and the entries' clock insertion sets the pin timing.

Crossings
---------

======================  ============================================  ==============================================
From, to                Signals                                       Scheme
======================  ============================================  ==============================================
laneN to core           FIFO write pointer, 4-bit Gray                two-flop synchroniser
core to laneN           FIFO read pointer, 4-bit Gray                 two-flop synchroniser
laneN to core           FIFO words                                    qualified by the synchronised write pointer
laneN to core           write side ready                              two-flop synchroniser, reset value 1
core to laneN           read side ready                               two-flop synchroniser
laneN to core           overflow toggle                               two-flop synchroniser
core to laneN           lane enable                                   two-flop synchroniser
ring to core            request level                                 two-flop synchroniser
core to ring            acknowledge level                             two-flop synchroniser
ring to core            node ready                                    two-flop synchroniser, reset value 1
core to ring            core ready                                    two-flop synchroniser
ring to core            access address, data, write flag              held during the handshake, qualified by it
core to ring            read data                                     held during the handshake, qualified by it
any pin to its domain   resets                                        ``reset_sync``
======================  ============================================  ==============================================

The reset value 1 on the core side of the two ready levels makes the core wait, after each core reset, until the lane or the node has answered with its level low. Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most 6.0 ns with ``set_false_path -hold``, and no clock groups are declared. The eight Gray buses (four write and four read pointers) must reach the first synchroniser stage within 6 ns of launch with a bit-to-bit spread under 1.5 ns, measured on the routed database. Both ends of each Gray bus sit in the lane region, which keeps the buses short.

Memories
--------

=====================================  ===============================  =================================================
Instance                               Macro                            Use
=====================================  ===============================  =================================================
u_window0.u_even.u_mem, u_odd.u_mem    RM_IHPSG13_2P_512x32_c2_bm_bist  chain 0 window, even and odd samples
u_window1.u_even.u_mem, u_odd.u_mem    RM_IHPSG13_2P_512x32_c2_bm_bist  chain 1 window, even and odd samples
u_lag0.u_ram.u_mem                     RM_IHPSG13_1P_256x32_c2_bm_bist  chain 0 lag power, one word per lag
u_lag1.u_ram.u_mem                     RM_IHPSG13_1P_256x32_c2_bm_bist  chain 1 lag power, one word per lag
=====================================  ===============================  =================================================

The BIST pins are tied off, ``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks to all ones in the wrappers. An SRAM read takes two cycles. Each data output bit goes straight into a capture register beside the macro, with no logic in front of it.

The read budget sets this structure. The window macro needs 6.56 ns from clock to data at the slow corner (Liberty of the macro) and 6.93 ns with 5% OCV. With 0.32 ns of capture-flop setup and 0.25 ns of uncertainty, the 8.333 ns period leaves 0.83 ns for the wire from the macro pin and for clock skew. A register across the SRAM block would miss. The SRAM clock pins are therefore scheduled about 1 ns early, which gives the output path about 1.83 ns. The macro's input window is shifted late (address setup −0.74 ns and hold 0.85 ns at the slow corner, Liberty of the macro), so the early clock also turns the input hold requirement into about −0.15 ns against the register clock, and the inputs keep about 7.8 ns for setup.

Floorplan
---------

The die is a 3:2 rectangle with the core inside it by a margin of 15 um, rounded up to whole sites (0.48 um) at the sides and to whole rows (3.78 um) at the top and bottom. Starting utilisation is standard-cell plus macro area over the core area, measured on the floorplan database after scan replacement, as the flow's CORE_UTILIZATION and sign-off's utilisation_pct count it. It is 54%.

The outline is derived by the flow from the measured area. After synthesis the floorplan stage sums the area of the netlist's standard cells with every flop counted at its scan equivalent (A_cells) and the area of the six SRAMs (A_sram), and sizes the core for 54% with the die at 3:2::

    A_core = (A_cells + A_sram) / u
    (1.5 (h + 2 m_y) - 2 m_x) h = A_core
    h = (2 m_x - 3 m_y + sqrt((3 m_y - 2 m_x)^2 + 6 A_core)) / 3, rounded to whole rows
    w = A_core / h, rounded to whole sites
    die = (w + 2 m_x) x (h + 2 m_y)

Here u = 0.54, m_x = 15.36 um and m_y = 15.12 um, and h and w are the core height and width. The stage then replaces every flop by its scan flop and stops if the cell area differs from A_cells. The frozen RTL at L = 6 gives these figures, and the outline is fixed to them at RTL freeze:

===========================================  =================================  ========================================================
Quantity                                     Value                              Source
===========================================  =================================  ========================================================
window SRAM                                  685.49 x 219.77 um, 0.1507 mm2     LEF size of RM_IHPSG13_2P_512x32_c2_bm_bist
lag SRAM                                     416.64 x 118.78 um, 0.0495 mm2     LEF size of RM_IHPSG13_1P_256x32_c2_bm_bist
A_sram, four window and two lag macros       701,578 um2                        sum
A_cells, with scan equivalents               1,592,579 um2                      floorplan database of run r09, after scan replacement
A_core                                       4,248,439 um2                      (A_cells + A_sram) / 0.54
core                                         2,531.52 x 1,678.32 um             444 rows and 5,274 sites
die                                          2,562.24 x 1,708.56 um, 4.378 mm2  core and margins, 1.4996:1
utilisation over the core                    54.0%                              (A_cells + A_sram) / core area
keep-out                                     569.52 um square                   one third of the die height, southwest corner of the die
utilisation over the core less the keep-out  58.2%                              beside the starting figure
===========================================  =================================  ========================================================

The first placed run, at L = 12, gave a die of 2,517.60 x 1,678.32 um by the same derivation. The sign-off limits hold the die area of the frozen outline between 4.356 and 4.378 mm2. The floorplan check measures both utilisation figures on the database.

Chain 0 occupies the north half and chain 1 the south half, and data flows from west to east. The four window SRAMs form one block at the horizontal centre, at least 2 x 685.49 + 250 = 1,620.98 um wide and 2 x 219.77 + 40 = 479.54 um high. The 250 um column gap between the even and odd columns is centred on the core and carries the core clock trunk and the signals between the bands. Signals cross the block only in the gap, round its ends or on Metal5. With a 100 um gap the global route filled the gap and sent about 360 nets round the block (run r10g), and the 250 um gap halves those detours (run r12). The 40 um between the rows is a routing channel. The rows sit back to back, ``u_window0`` above with its pins facing north and ``u_window1`` below with its pins facing south. The macros obstruct Metal1 to Metal4, and signals cross an SRAM only on Metal5. The macro scripts find the SRAMs by their instance names and place them by these rules:

=========================  ==============================================================  =============  =========
Macro                      Position                                                        Orientation    Pins face
=========================  ==============================================================  =============  =========
u_window1.u_even.u_mem     lower row, 40 um or more above the keep-out, west of the gap    R0             south
u_window1.u_odd.u_mem      lower row, east of the gap                                      R0             south
u_window0.u_even.u_mem     upper row, 40 um above the lower row, west of the gap           MX             north
u_window0.u_odd.u_mem      upper row, east of the gap                                      MX             north
u_lag0.u_ram.u_mem         centred over the odd column, flush with the north core edge     R0             south
u_lag1.u_ram.u_mem         centred over the odd column, flush with the south core edge     MX             north
=========================  ==============================================================  =============  =========

The lower row starts on the first row boundary that is at least 40 um above the keep-out. The columns are rounded to whole sites away from the centre, so the gap is never narrower than 250 um. Each SRAM keeps a 20 um halo and at least 40 um of channel to its neighbours. The lag SRAMs sit east of the centre, leaving the centre of the north band free for ``kalman``, ``reg_bank`` and ``ring_node`` under the north pins.

The north band above the window block holds chain 0's logic and the shared units, and the south band east of the keep-out holds chain 1. ``farrow``, ``nco_rotator``, ``track_correlator``, the window logic and the capture rows follow the window pin edges, and each ``lag_engine`` surrounds its SRAM. ``ref_ingress`` and ``cancel_out`` sit at the east edge. The lane region lies on the west edge above the keep-out, west of the window block, with lanes 0 and 1 above lanes 2 and 3. Each ``lane_rx`` keeps its FIFO entries, pointers, both synchronisers and deskew together. Floorplan, macro and pin placement are scripts that find the SRAMs and ports by query.

The keep-out of the SoC's clock synthesizer is the square at the southwest corner of the die, one third of the die height on a side (569.52 um on the frozen outline). The floorplan script derives the side from the die height and covers the square with a placement blockage and with routing blockages on Metal1 to Metal5, and the rows stop at its edge. No lane pin may lie in it. The floorplan check prints the side it derives from the die height, fails unless that side is 569.52 um and both blockages cover the square, and fails on any pin, instance, row, grid shape or signal wire on Metal1 to Metal5 inside the square.

Interface budgets
-----------------

Reference, canceller and ring budgets count from the mean clock arrival at the port registers. The lane inputs are timed against their clock pin, and they load the eight FIFO entries of their lane directly. The lane clock insertion to the entries then adds to the setup budget and takes from the hold margin. Every input is driven by sg13g2_buf_4, and every output loads 20 fF unless stated.

============================  =========================================  ==========  ============  =====================================================
Interface                     External timing                            Period      Uncertainty   Left for the block
============================  =========================================  ==========  ============  =====================================================
lane data and frame, setup    valid 12.5 ns before the lane clock edge   25 ns       0.75 ns       11.75 ns plus lane clock insertion, pin to FIFO entry including setup
lane data and frame, hold     valid until 8 ns after the edge            25 ns       0.05 ns       7.95 ns less lane clock insertion (at least 5.25 ns)
reference inputs              3.75 ns input delay                        8.333 ns    0.25 ns       4.33 ns, pin to first register including setup
``ref_tready``                3.75 ns output delay, from a flop          8.333 ns    0.25 ns       4.33 ns, clock to pin
canceller outputs             3.3 ns output delay, 10 fF                 8.333 ns    0.25 ns       4.78 ns, clock to pin
ring inputs and outputs       16 ns input and output delay               40 ns       1.0 ns        23 ns
test ports in ``shift``       16 ns to ``ring_clk``                      40 ns       1.0 ns        23 ns
scan ports in ``func``        test only                                  none        none          6.0 ns maximum delay, hold false path
============================  =========================================  ==========  ============  =====================================================

In ``func`` the scan ports are bounded by ``set_max_delay -ignore_clock_latency 6.0`` with ``set_false_path -hold``, because a full false path would leave an asynchronous input unbounded.

Dump and latency budgets
------------------------

A dump reaches the steering registers within 600 core cycles. The cycles below are counted from the dump pulse.

======================================================================  ==========
Step                                                                    Cycles
======================================================================  ==========
discriminator, dump pulse to request                                    22
request taken by the Kalman engine                                      1
update of the other chain queued ahead, and the start of the next job   170
reset job of a start of the other chain, and the start of the next job  13
update of this chain, to its steering write                             169
worst case                                                              375
======================================================================  ==========

With the engine idle a dump reaches its steering write in 192 cycles, and the second of two dumps that meet reaches it in 361 to 362 cycles. The worst case adds the 12-cycle reset job of a chain start of the other chain, which runs before queued updates. The dump pulse comes 19 cycles after the first cycle of the boundary slot, and the shortest dump is 256 slots (768 cycles), so the Kalman steering write for dump d comes at most 394 cycles after the end of dump d, before the end of dump d+1 (see Steering application).

Clock targets
-------------

``core_clk`` enters at the north centre and passes its test mux beside the pin and a sg13g2_buf_16 root buffer beside the mux. The root net runs on Metal4 and Metal5 with a double-width, double-spacing rule down the window block's column gap, and ends at one sg13g2_buf_16 in each band, so it crosses the window block once. Every clock tree is built by the project's own script (``flow/clock_trees.tcl``), which finds the sinks and the clock gates of each root net by query. The Liberty limits every net to a fanout of 8, so each level branches up to 8 ways.

The core registers form seven subtrees: one behind each of the five clock gates and the ungated registers of each band. Each clock gate (sg13g2_slgcp_1, 0.3 pF maximum load) takes its band's buffer and drives exactly one sg13g2_buf_16 beside it, the stage buffer of its subtree. The ungated subtrees pass a matching stage, a sg13g2_buf_1 and a sg13g2_buf_16, because sg13g2_buf_1 into a buf_16 input comes within 0.03 ns of the gate's delay. Each stage stands at the median of its subtree's registers. Each subtree has the same number of driver levels below its stage buffer, so every path from the pin passes the same stages: for ``core_clk`` the test mux, the root buffer, the band buffer, the gate or matching cell, the stage buffer, three driver levels and the register. The band buffer is one level more than the four driver levels planned below the root buffer: without it the root net reached the stages of both bands, came to 4.7 mm around the window block at global route, and the south band arrived 0.6 ns late. The sinks of a subtree are split by recursive bisection into groups of at most 8^l sinks for a driver at level l. Each cut goes into the widest gap between sinks that both halves can take, each driver is placed in the middle of its group (a leaf at the centroid of its registers), and a register more than 150 um from its leaf moves to a nearer leaf of the same subtree that has room. About 10,300 core registers give 7 stage buffers, 22 second-level drivers, about 170 third-level drivers and about 1,300 leaves. Each lane clock has one stage per subtree below its test mux and two driver levels, and ``ring_clk`` has two levels below its mux and no gate.

Balance comes from sizing, never from extra stages. Each driver of the two levels below the stages is tried at sg13g2_buf_16, _8, _4 and _2, and the delay from its input to its registers is tabled at each size. The driver then takes the size whose delay, added to its present input arrival, comes nearest the latest group of its clock at full size, with a late result weighted twice, since one late group raises the insertion delay of the whole clock. A leaf drives about 30 fF, where a small buffer is about as fast as sg13g2_buf_16, so the leaves stay at sg13g2_buf_16.

A repeater pays where a wire is longer than L = sqrt(2 t_b / (r c)), the delay-optimal spacing for a buffer of intrinsic delay t_b on a wire of resistance r and capacitance c per unit length. With t_b = 0.09 ns for sg13g2_buf_16 and the layer RC of the global-route estimate (resistance from the platform, capacitance fitted to run r09's extraction by ``scripts/layer_cap_fit.py``), L is about 1.24 mm on Metal4 (0.631 ohm/um, 0.185 fF/um), 1.19 mm on Metal5 (0.684 ohm/um, 0.188 fF/um), 0.80 mm on Metal3 (1.543 ohm/um, 0.183 fF/um) and 0.65 mm on Metal2 (2.535 ohm/um, 0.169 fF/um). The nets above the leaves are routed on Metal4 and Metal5 only, and the double-width rule lowers their resistance on nets longer than 800 um. The tree places no repeaters. Whether any driver-to-sink run of the routed tree exceeds its layer's reach has not been measured yet.

The two window SRAM rows each take their band's net through one sg13g2_buf_16 beside their clock pins, so they run ahead of the registers by the matching stage, the stage and the driver levels below it. The lag SRAMs sit on the stage net of their gate and run ahead by the driver levels below the stage. Routed (run r12, slow corner) the window rows run 1.050 and 0.928 ns ahead of the register mean and the lag SRAMs 0.767 and 0.727 ns, which the macros' late input window (address setup -0.74 ns, hold 0.85 ns at the slow corner) allows. In ``shift``, the ring and lane test muxes take the clock through chains of sg13g2_buf_16 repeaters from a buffer of their own on the root net. The number of repeaters in each chain is chosen from the arrival so that the domain's registers see the shift clock near the core registers' mean.

The tree is judged before routing with the nets above the leaves estimated at Metal4's resistance and capacitance (the flow's default clock wire, about 2.5 ohm/um, is four times Metal4's), or after global routing. The budget there is about 2.2 ns of insertion delay and 0.4 ns of skew at the slow corner, which leaves about 0.5 ns and 0.2 ns for what detailed routing, sign-off's maximum RC corner and the 5% net derate add against the targets below.

=========================================  ==================================================
Target, in ``func``                        Limit
=========================================  ==================================================
skew, ``core_clk``                         0.6 ns
skew, ``lane0_clk`` .. ``lane3_clk``       0.5 ns
skew, ``ring_clk``                         0.8 ns
insertion delay, every clock               2.7 ns from the block pin, SRAM clock pins included
Gray bus, launch to first stage            6.0 ns
Gray bus, bit-to-bit spread                1.5 ns
=========================================  ==================================================

Skew is taken over the clock's flip-flops and latches. The SRAMs' early offset is reported beside it. The targets are measured by a project script on the routed database at the slow and fast corners. On the released database (release 1.0, run r14) the script reads, at the slow corner, a ``core_clk`` skew of 0.259 ns over 10,299 registers with 2.155 ns of insertion delay, lane clock skews of 0.050 to 0.072 ns with at most 1.094 ns of insertion, and a ``ring_clk`` skew of 0.023 ns with 0.972 ns; at the fast corner 0.210 ns and 1.074 ns for ``core_clk``. The window SRAMs run ahead of the registers' mean arrival by 1.049 and 0.927 ns, the lag SRAMs by 0.766 and 0.726 ns. The Gray buses read at most 3.248 ns from launch to first stage and at most 0.118 ns of spread.

The testbench prints these figures, which the sign-off limits hold:

===========================  ===================================================================  ==============================
Figure                       Meaning                                                              Limit
===========================  ===================================================================  ==============================
``cycles_per_output``        largest spacing of beats on either canceller stream in steady state  at most 3 core cycles
``lane_to_core_max_ps``      largest lane-to-core latency less the deskew, over all lane samples  at most 124,995 ps (15 cycles)
``lane_to_core_min_ps``      smallest lane-to-core latency less the deskew                        largest max less smallest min over the runs at most 8,333 ps
``elastic_slips``            FIFO overflows, underflows, dropped or repeated samples              0
``dump_to_steering_cycles``  largest time from a dump to its steering write, core cycles          at most 600
===========================  ===================================================================  ==============================

Each figure is printed as a line ``FIGURE name N``. The testbench runs the lane clocks at exactly three core periods with a random initial phase per lane. It adds a bounded phase wander in the wander runs, and in the control run it swings each lane up to 16.1 ns ahead of its phase at alignment and back, less than one sample. One wander run lasts 40,000 core cycles.

Power grid and routing
----------------------

Signals route on Metal1 to Metal5. The grid as built has Metal1 follow-pin rails and TopMetal1 vertical straps over the core, 2.2 um wide at a 75.6 um pitch, and the rails connect directly to the straps. The TopMetal1 straps are the block's VDD and VSS pins, and TopMetal2 is left to the chip. Metal5 horizontal straps, 2.0 um wide at a 20 um pitch, run over the SRAMs only. They cross every macro, join its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins (``VDD!`` and ``VDDARRAY!`` both to VDD) and connect up to TopMetal1. The plan had Metal5 straps over the whole core, but the grid generator could not repair the SRAM channels with them, so Metal2 to Metal5 carry no supply over the standard cells. No shape on Metal1 to Metal5 enters the keep-out, and the rows end at its edge.

Static IR drop is at most 3% per rail from the chip's supply to the cell and SRAM supply pins. The block's share is 1% (12 mV), from the TopVia2 points where the chip's TopMetal2 straps cross the block's TopMetal1 straps, and the chip keeps 2% for its own grid up to those points. The Aude-PCT integration notes give the TopMetal2 grid that sets the points. With no Metal5 straps over the cells, the rails reach the TopMetal1 straps only through the via stacks at their crossings.

The full sign-off run of release 1.0 (run r14) analysed both rails on its finished database, and both pass; run r12c had read the same figures. Each rail was fed as an ideal supply at its 34 TopMetal1 straps, and the cell powers came from the sign-off power analysis of the workload testbench run at the typical corner, without glitch power. The worst drops, read from the analysis's voltage files, are:

====  ==========  ========  ==========  ===========  ========================================================
Rail  Worst drop  Of 1.2 V  Limit       Average      Worst point
====  ==========  ========  ==========  ===========  ========================================================
VDD   1.23 mV     0.10%     3% (36 mV)  0.25 mV      (1176.5, 903.4) um, a fill cell in the window block's column gap
VSS   1.27 mV     0.11%     3% (36 mV)  0.25 mV      (1375.7, 824.0) um, a fill cell in the window block's column gap
====  ==========  ========  ==========  ===========  ========================================================

Both worst points lie in the window block's column gap near the centre of the die; the cause of their place was not analysed. These figures leave out the TopMetal1 straps. Fed at the TopVia2 points instead, the same database reads 1.30 mV (0.11%) on VDD and 1.37 mV (0.11%) on VSS (``ir`` check on release 1.0's database rebuilt for release 1.1, byte for byte run r14's). Run r09, with the binary clock tree of that run, had read 4.45 mV (0.37%) on VDD and 3.61 mV (0.30%) on VSS, under core clock buffers in the same gap.

Status bits
-----------

``STATUS`` holds live bits, which follow the state, and sticky bits, which stay set until the host writes 1 to them. An event in the same cycle as the clearing write leaves the bit set.

====================  ==========  ==================================================================================
Bit                   Kind        Meaning
====================  ==========  ==================================================================================
aligned               live        the chain's aligner is in ALIGNED
running               live        the chain has started, and the bit clears one edge after ``chain_en``
slip                  sticky      the aligner slipped while ALIGNED (empty pop, full push or frame mismatch)
overrun               sticky      the window delay exceeded 1,020 samples in a running slot
underrun              sticky      the window delay fell below 4 samples in a running slot
steer_late            sticky      a Kalman steering write missed the boundary at the end of the dump that follows its own
group_done            sticky      a lag group ended and ``PEAK`` and ``PEAK_POWER`` were updated
lane in reset         live        the core holds the lane's FIFO read side cleared (lane or core reset, or the handshake after it)
lane overflow seen    sticky      the lane FIFO dropped a word because it was full, counted while the read side runs
====================  ==========  ==================================================================================
