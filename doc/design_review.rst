Aude-PCT design review
======================

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. Each finding below gave a fix in the plan, now part of the Aude-PCT specification, and names the test or run that covers it, or says that it does not exist yet. Testbench runs are named by their ``+test=`` value, and their results stand in the run records.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Window port A took one write per bank every six cycles, exactly the mean rate of 40 MS/s per chain. A legal reference pattern of four chain 0 beats and then four chain 1 beats every 12 cycles was taken at 0.25 beat per chain per cycle against 0.333 offered, and the window reached its 4-sample floor within 6,000 to 12,000 cycles.
     - serious
     - Port A takes a write in any cycle and ``ref_ingress`` one beat per cycle. The lag read uses a free cycle of its slot, which exists because consecutive beats alternate banks (at most two writes per bank per slot).
     - testbench run ``+test=bursty`` (TDEST blocks of 1, 4 and 16 beats with random gaps, exact replicas, overrun and underrun checked clear)
   * - 2
     - With ``lane2_rst_n`` held in mid-traffic, chain 1 stopped reading. Its window filled in about 1,500 cycles, ``ref_tready`` fell with a TDEST 1 beat at the head of the stream, and chain 0 starved and reached its floor about 25 us later.
     - serious
     - ``ref_tready`` is low only in core reset. A chain whose lanes are in reset keeps its timing accumulator and NCO running on its steering, and its window drains. Sticky overrun and underrun bits report a window delay out of range.
     - testbench run ``+test=lane_reset``, which resets one lane of each chain in turn while the other chain's canceller stream is checked exact and uninterrupted
   * - 3
     - The ring-to-core handshake toggled its request and acknowledge. After an odd number of accesses both were 1. A ring reset alone returned the request to 0, and the core took this for a new request and wrote the cleared holding registers (register 0 received 0). A core reset alone returned the acknowledge to 0, and the core replayed the last write into the freshly reset registers.
     - serious
     - Four-phase level handshake. The core and the node also exchange ready levels, and the core takes no access after a core reset until the node has answered it. The ring node starts no access while either side is in reset. A started access completes once, and an access the core has not seen is not performed.
     - testbench runs ``+test=ring_reset`` and ``+test=core_reset``, each in mid-traffic with a frame in the first ring cycle after the reset ends
   * - 4
     - After a core reset the write pointer was 0 and the tracked delay at its reset value (512, for example). For 512 slots the Farrow read words never written (X in the SRAM model), the first dump fed X into the Kalman filter, and the steering and status outputs became X.
     - serious
     - Each chain counts the samples written since reset and starts only when int(``START_POS``) + 3 have been written. The first sweep of each lag group writes the power instead of adding it.
     - the four-state simulation (no control output unknown after reset) and gate-level runs from random SRAM contents, neither of which exists yet
   * - 5
     - The window macro needs 6.56 ns from clock to data at the slow corner and 6.93 ns with 5% OCV. With 0.32 ns of setup and 0.25 ns of uncertainty, 0.83 ns remained at the macro pin. A Farrow register 850 um away, or three correlator registers 1.2 mm away, missed by up to 0.06 ns with ideal clocks.
     - serious
     - Each data output bit goes into a capture register beside the macro with no logic in front, and SRAM reads take two cycles. The SRAM clock pins are scheduled about 1 ns early, which the macros' late input window (setup −0.74 ns, hold 0.85 ns) allows.
     - routed timing at the slow corner with the worst SRAM-to-register path, in the full sign-off run, which has not been run yet
   * - 6
     - In ``shift`` each domain took the ``ring_clk`` pin through its own mux. Ring sinks saw the clock after about 0.4 ns and core sinks after about 1.7 ns, and the port registers on ring and scan paths lay farther from the mean arrival than the port-register rule allows.
     - serious
     - In ``shift``, ``ring_clk`` passes the core test mux and the core trunk, and the ring and lane test muxes take it from a trunk tap. Scan chains begin and end on core flops.
     - ``shift`` timing in the full sign-off run, which has not been run yet. The scan shift simulation does not exist yet.
   * - 7
     - With the window SRAMs along the south edge, the keep-out (406 um), a 20 um halo, two macros of 685.49 um and a 40 um channel needed 1,832 um against a core 1,796 um wide at 0.45 mm2 of cells, and left only 27 um at 0.60 mm2.
     - serious
     - The four window SRAMs form one back-to-back block at the horizontal centre above the keep-out, and the lag SRAMs sit on the north and south core edges.
     - floorplan check ``scripts/check_floorplan.py`` in CI, and the first placed run
   * - 8
     - One floorplan database gave 53.8% over the core less the keep-out and 49.8% over the whole core, and the die had been taken for the core.
     - minor
     - Starting utilisation is cells plus macros over the whole core, as the flow and sign-off count it. The figure over the core less the keep-out is recorded beside it, and the die adds the core margins.
     - ``scripts/check_floorplan.py``, which reports both figures, and the first placed run
   * - 9
     - A full false path on the scan ports in ``func`` left ``scan_in`` an unbounded asynchronous input, because the scan-data checks of the scan flops have no condition on the scan enable. The constrained check failed.
     - minor
     - In ``func`` the scan ports get ``set_max_delay -ignore_clock_latency 6.0`` and ``set_false_path -hold``.
     - ``signoff run --early`` in CI
   * - 10
     - Stitching by placement could follow a synchroniser's first stage with a lockup latch into another domain. The first stage then fed more than its second stage, and the crossings check failed.
     - minor
     - Synchroniser stages are stitched one after another, and a chain changes domain only after a last stage.
     - crossings check in the full sign-off run, which has not been run yet. The chains are not stitched yet, and ``scripts/check_floorplan.py`` reports the scan chains as open.

The testbench runs, the floorplan check and the early sign-off run exist, and the first placed run has been made. The four-state simulation, the gate-level runs, the scan shift simulation, scan stitching and the full sign-off run with its crossings and ``shift`` timing checks do not exist yet.

The power grid without Metal5 straps over the cells, the outline derived from the measured area and the ready handshakes at the resets came after this review and have had no review of their own yet.

Further cases
-------------

Six further cases were worked through the plan. The rules that settle them are part of the Aude-PCT specification.

.. list-table::
   :header-rows: 1
   :widths: 3 35 42 20

   * - #
     - Case
     - Rule
     - Covered by
   * - 1
     - A ring or lane reset clears core-side flops asynchronously while core logic uses them, for example the request synchroniser or the held address of a write in progress.
     - Other domains' resets reach the core as ready levels through synchronisers and clear synchronously. A started register access finishes, with its address and data held in flops without reset.
     - ``+test=ring_reset``, ``+test=core_reset`` and ``+test=lane_reset``
   * - 2
     - The first sweep after reset adds power to lag words never written, and sweep after sweep adds until a word overflows.
     - Each sweep that begins a group (``DUMP_CFG`` sweeps per group) writes instead of adding. The peak is reported at the end of each group. Power is scaled by >> 14, so a 16-sweep group fits 32 bits, and the add saturates.
     - ``+test=sweep`` (chain 0 adds two sweeps in one group, chain 1 runs two groups of one sweep)
   * - 3
     - At the largest Doppler (1/16 cycle per sample) the received sample turns 16 times over a 256-slot dump against the sign of the reference, and the lag peak cancels.
     - The lag engine correlates the received samples derotated by the conjugate NCO phase, from a second rotator in ``nco_rotator``, against the sign of the reference.
     - ``+test=workload`` runs chain 1 at 0.045 cycle per sample with the lag engine on, but it checks only ``group_done`` there. No run checks the lag peak at large Doppler yet.
   * - 4
     - A chain's lanes are in reset or unaligned for several dumps. Stopping the dumps would freeze the filter's covariance through the outage and leave the dump grid undefined at recovery.
     - Dumps go on being timed. The Kalman engine runs prediction-only updates for invalid dumps and skips only the measurement updates.
     - ``+test=lane_reset``, which checks the steering after the invalid dumps against the model
   * - 5
     - The modulator moves its coarse delay. A jump of the read position would break the replica, and an unbounded step drives the window delay past 4 or 1,020 samples.
     - The coarse delay changes only by pausing or bursting one contiguous sample sequence, and the read position continues undisturbed. The window delay is recomputed each slot and must stay within 4 to 1,020. From the operating delay of 512, one pause or burst is at most 256 samples, and the delay stays within 256 to 768.
     - ``+test=bursty`` moves the window delay by up to 32 samples. No run makes a pause or burst of 256 samples yet.
   * - 6
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) clocks all domains from ``ring_clk``. The former crossings become single-clock paths whose hold neither ``func`` nor ``shift`` checks.
     - A capture-mode timing run with hold at both corners is part of sign-off planning, as a project timing run of its own.
     - capture-mode timing run, which does not exist yet
