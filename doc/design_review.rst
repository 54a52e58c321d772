Aude-PCT design review
======================

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. Findings 1 to 10 come from that review and findings 11 to 16 from a second review of the plan. Findings 17, 23 and 24 are weaknesses of the design as built, and release 1.1 closes them. Finding 30 is a defect of release 1.1's first RTL patch, found by reading it and confirmed in simulation, and release 1.1 closes it too. Finding 31 comes from a reading of the GDS files with a stricter copy of the kit's antenna deck, and release 1.1 closes it. Findings 25 to 29 come from the review of release 1.1 given below the table. Findings 18 to 22 come from the review of the clock tree change and the corrected size, held after RTL freeze once the routed runs had shown the depth of the core tree. Each fix is part of the Aude-PCT specification. A finding is closed when the test or run that covers it exists and passes, and open otherwise. Testbench runs are named by their ``+test=`` value.

.. list-table::
   :header-rows: 1
   :widths: 3 36 7 28 20 6

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Window port A took one write per bank every six cycles, exactly the mean rate of 40 MS/s per chain. A legal reference pattern of four chain 0 beats and then four chain 1 beats every 12 cycles was taken at 0.25 beat per chain per cycle against 0.333 offered, and the window reached its 4-sample floor within 6,000 to 12,000 cycles.
     - serious
     - Port A takes a write in any cycle and ``ref_ingress`` one beat per cycle. The lag read uses a free cycle of its slot, which exists because consecutive beats alternate banks (at most two writes per bank per slot).
     - testbench run ``+test=bursty`` (TDEST blocks of 1, 4 and 16 beats with random gaps, exact replicas, overrun and underrun checked clear)
     - closed
   * - 2
     - With ``lane2_rst_n`` held in mid-traffic, chain 1 stopped reading. Its window filled in about 1,500 cycles, ``ref_tready`` fell with a TDEST 1 beat at the head of the stream, and chain 0 starved and reached its floor about 25 us later.
     - serious
     - ``ref_tready`` is low only in core reset. A chain whose lanes are in reset keeps its timing accumulator and NCO running on its steering, and its window drains. Sticky overrun and underrun bits report a window delay out of range.
     - testbench run ``+test=lane_reset``, which resets one lane of each chain in turn while the other chain's canceller stream is checked exact and uninterrupted
     - closed
   * - 3
     - The ring-to-core handshake toggled its request and acknowledge. After an odd number of accesses both were 1. A ring reset alone returned the request to 0, and the core took this for a new request and wrote the cleared holding registers (register 0 received 0). A core reset alone returned the acknowledge to 0, and the core replayed the last write into the freshly reset registers.
     - serious
     - Four-phase level handshake. The core and the node also exchange ready levels, and the core takes no access after a core reset until the node has answered it. The ring node starts no access while either side is in reset. A started access completes once, and an access the core has not seen is not performed.
     - testbench runs ``+test=ring_reset`` and ``+test=core_reset``, each in mid-traffic with a frame in the first ring cycle after the reset ends
     - closed
   * - 4
     - After a core reset the write pointer was 0 and the tracked delay at its reset value (512, for example). For 512 slots the Farrow read words never written (X in the SRAM model), the first dump fed X into the Kalman filter, and the steering and status outputs became X.
     - serious
     - Each chain counts the samples written since reset and starts only when int(``START_POS``) + 3 have been written. The first sweep of each lag group writes the power instead of adding it.
     - the four-state simulation (``scripts/four_state_sim.py``), in which no control output is unknown after any reset, passes on the RTL (run r09). In run r09's full sign-off run, the gate-level simulation passes all 11 testbench runs on the synthesised and on the final netlist, each from three random starts of the SRAMs and registers and from all ones.
     - closed
   * - 5
     - The window macro needs 6.56 ns from clock to data at the slow corner and 6.93 ns with 5% OCV. With 0.32 ns of setup and 0.25 ns of uncertainty, 0.83 ns remained at the macro pin. A Farrow register 850 um away, or three correlator registers 1.2 mm away, missed by up to 0.06 ns with ideal clocks.
     - serious
     - Each data output bit goes into a capture register beside the macro with no logic in front, and SRAM reads take two cycles. The SRAM clock pins are scheduled about 1 ns early, which the macros' late input window (setup −0.74 ns, hold 0.85 ns) allows.
     - routed timing at the slow corner in run r09's full sign-off run. The worst SRAM output path to its capture register has +1.935 ns of setup slack (``u_window1.u_even.u_mem/B_DOUT[31]``), the worst path into an SRAM input +0.537 ns (``u_farrow1.running`` to ``B_MEN`` of ``u_window1.u_even``), and SRAM input hold is at least +0.070 ns at the fast corner. The block's setup still fails elsewhere (−2.338 ns, ``u_kalman`` to ``u_nco0``), which this finding does not cover. Run r12c's full sign-off run passes setup and hold in both modes at every corner (setup +0.137 ns in ``func`` at the slow corner, hold +0.052 ns at the fast corner), SRAM paths included; the SRAM path figures above are r09's and were not broken out again. Release 1.0's full sign-off run (run r14) passes them too: setup +0.112 ns in ``func`` at the slow corner, hold +0.052 ns at the fast corner.
     - closed
   * - 6
     - In ``shift`` each domain took the ``ring_clk`` pin through its own mux. Ring sinks saw the clock after about 0.4 ns and core sinks after about 1.7 ns, and the port registers on ring and scan paths lay farther from the mean arrival than the port-register rule allows.
     - serious
     - In ``shift``, ``ring_clk`` passes the core test mux and the core trunk, and the ring and lane test muxes take it from a trunk tap. Scan chains begin and end on core flops.
     - ``shift`` timing in the full sign-off run, and the scan shift simulation (``scripts/scan_shift_sim.py``) on the stitched netlist. The scan shift simulation passes every chain of run r09's final netlist. Run r09's full sign-off run fails in ``shift``: the ``ring_clk`` port registers spread 2.929 ns from the mean arrival (limit 1.2 ns) and hold misses by 2.766 ns at 545 endpoints, because the test clock inputs hung at the ends of delay buffer chains. Run r10 takes them from the whole core tree, and its partial sign-off run passes every clocks item, the port skew in ``shift`` included, but ``shift`` hold still misses by 0.344 ns at the slow corner and 0.231 ns at the fast corner on paths from the ``scan_in`` ports. Run r12c (the project's own core tree, the test clock taken from it, the ECO's hold repair in ``shift``) passes sign-off's clocks check, port skew in ``shift`` included, and its slack check in ``shift`` at every corner (hold +0.052 ns at the fast corner, +0.199 ns at the slow one); the scan shift simulation passes every bit of its eight chains. Release 1.0 (run r14) passes the same checks, hold in ``shift`` +0.052 ns at the fast corner and +0.199 ns at the slow one, and the scan shift simulation on its final netlist.
     - closed
   * - 7
     - With the window SRAMs along the south edge, the keep-out (406 um), a 20 um halo, two macros of 685.49 um and a 40 um channel needed 1,832 um against a core 1,796 um wide at 0.45 mm2 of cells, and left only 27 um at 0.60 mm2.
     - serious
     - The four window SRAMs form one back-to-back block at the horizontal centre above the keep-out, and the lag SRAMs sit on the north and south core edges.
     - floorplan check ``scripts/check_floorplan.py`` in CI, and the first placed run
     - closed
   * - 8
     - One floorplan database gave 53.8% over the core less the keep-out and 49.8% over the whole core, and the die had been taken for the core.
     - minor
     - Starting utilisation is cells plus macros over the whole core, as the flow and sign-off count it. The figure over the core less the keep-out is recorded beside it, and the die adds the core margins.
     - ``scripts/check_floorplan.py``, which reports both figures, and the first placed run
     - closed
   * - 9
     - A full false path on the scan ports in ``func`` left ``scan_in`` an unbounded asynchronous input, because the scan-data checks of the scan flops have no condition on the scan enable. The constrained check failed.
     - minor
     - In ``func`` the scan ports get ``set_max_delay -ignore_clock_latency 6.0`` and ``set_false_path -hold``.
     - ``signoff run --early`` in CI
     - closed
   * - 10
     - Stitching by placement could follow a synchroniser's first stage with a lockup latch into another domain. The first stage then fed more than its second stage, and the crossings check failed.
     - minor
     - Synchroniser stages are stitched one after another, and a chain changes domain only after a last stage.
     - crossings check in the full sign-off run, and ``scripts/check_floorplan.py``, which traces the chains stitched by placement and checks a lockup latch at each change of domain. In run r09 the crossings check passes (7 of 7 items), and the floorplan check finds 8 chains of 1,356 to 1,371 flops with 10 lockup latches, every change of domain behind one.
     - closed
   * - 11
     - A ring or lane reset clears core-side flops asynchronously while running core logic uses them, for example the request synchroniser, the held address of a write in progress or a lane FIFO read pointer.
     - serious
     - The ring and lane reset levels are synchronised into the core, and the core-side flops are cleared synchronously from them. A register access that the core has started completes, with its address and data held in flops without reset.
     - ``+test=groups`` sweeps a ring reset over every phase of a ``START_POS`` write (160 trials) and of a ``LAG_DATA`` read (96 trials). The register holds exactly the old or the new value, a reset before the request edge loses the write and one more than three core cycles after it completes the write, and ``LAG_ADDR`` steps once or not at all. ``+test=lane_reset`` makes 16 short lane resets at random slots and phases while the other chain's stream is checked exact.
     - closed
   * - 12
     - Lag power is added sweep after sweep for as long as the engine runs. A word then saturates, and an echo that moves to another lag never overtakes the old peak.
     - serious
     - Power restarts at each group of sweeps (``DUMP_CFG`` sweeps per group). The first sweep of a group writes each word and the others add to it, so ``PEAK_POWER`` is the sum over that group only. A group of 16 sweeps stays within 2^31.
     - ``+test=groups``. Chain 1 moves its echo from lag 150 to lag 60 as its third group of two sweeps begins. Groups 1 and 2 report lag 150 (27,735 in group 2), and group 3 reports lag 60 with one group's power (11,297). Chain 0's group of 16 sweeps gives 927,271, equal to the model's sum of its 16 sweep powers.
     - closed
   * - 13
     - At the largest Doppler (1/16 cycle per sample) the received sample turns 16 times over a 256-slot dump against the sign of the reference, and the lag peak cancels.
     - serious
     - The received samples are derotated by the conjugate NCO phase, in a second rotator of ``nco_rotator``, before the lag engine.
     - ``+test=doppler`` holds chain 0 at the lowest frequency word (-1/16 cycle per sample, 128 turns over a 2,048-slot dump) and chain 1 at +0.055 cycle per sample with 4,096-slot dumps. 382 lag words read over the ring equal the model's, and the reported peak is the echo's lag (101) with ``PEAK_POWER`` 579,702. The model's echo word is 17.2 times its largest word more than one lag away, and 0.01 times it with the NCO phase held at 0, so a design without derotation fails the run. The chain 0 filter in this case does not pull onto the echo, so the lag engine is tested at a fixed frequency word, not while the loop moves it.
     - closed
   * - 14
     - A chain's lanes are in reset or unaligned for several dumps. Stopping the dumps would freeze the filter's covariance through the outage and leave the dump grid undefined at recovery.
     - serious
     - Dumps go on being timed, and each invalid dump gets a prediction-only update. Its steering write carries the last rate estimates with no position or frequency correction. The Doppler measurement resumes one valid dump after the delay measurement.
     - ``+test=lane_reset``. Chain 1 loses a lane for 4,088 slots (17 invalid dumps) at a delay rate of −2e-5 sample per sample and a Doppler rate of 2e-8 cycle per sample squared, and the checked boundaries' ``POS``, ``STEP``, ``RATE`` and ``FREQ`` match the model during and after the outage. The model's tracking error in that case is −0.081 sample before the outage, −0.147 at realignment and −0.006 six dumps later.
     - closed
   * - 15
     - The modulator moves its coarse delay. A jump of the read position would break the replica, and an unbounded step drives the window delay past 4 or 1,020 samples.
     - serious
     - The coarse delay changes only by pausing or bursting one contiguous sample sequence, and the read position continues undisturbed. One pause or burst moves the window delay by at most 256 samples, and the delay stays within 256 to 768.
     - ``+test=ref_shift`` pauses and bursts chain 0 by −256, +256, +240 and −200 samples and chain 1 by +250, −256 and −250 while both chains track. Beats and lag words match the model, and no overrun, underrun, slip or late steering is flagged.
     - closed
   * - 16
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) clocks every domain from ``ring_clk``. The former crossings become single-clock paths whose hold neither ``func`` nor ``shift`` checks.
     - serious
     - A capture-mode timing check of the project's own: ``constraints/capture.sdc`` (``test_mode`` 1, ``scan_en`` 0, every domain on ``ring_clk``) and ``scripts/capture_timing.tcl``, which checks setup and hold at both corners on every path and hold separately on the paths between domains, and fails on any negative slack. Hold repair keeps the 6.0 ns crossing bound and the 1.5 ns Gray spread.
     - The check found -3.29 ns of hold on the ring and lane crossings of run r06, whose ring and lane test muxes took ``ring_clk`` at the root of the core tree. The tree stage now feeds those muxes from taps of the core tree timed to the core mean, and the flow repairs hold for a capture pulse at both corners (run r07: 61 endpoints from -3.43 ns to +0.05 ns with 383 buffers). On the routed database of run r07 the check still failed by 1.198 ns, mostly on scan-data pins inside a domain and on one lane synchroniser, and on that of run r09 it fails by 0.278 ns of hold at the slow corner. It was not run on run r10. On run r12c, whose ECO repairs hold with the capture constraints at both corners, the check passes: hold +0.185 ns at the slow corner and +0.051 ns at the fast one on every path, +0.185 and +0.068 ns on the 187 crossing pins. Release 1.0 (run r14) reads the same figures.
     - closed
   * - 17
     - With ``START_POS`` below one sample (integer part 0), the first Farrow read of the sample behind the position takes window address 1,023, which has not been written. The start condition checks only the position and the Farrow span ahead of it.
     - minor
     - Release 1.1 clamps ``START_POS`` to one sample (0x00400000) wherever the chain reads it: the start condition, the start slot's Farrow addresses and the value that ``POS`` takes at the start. A start below one sample then waits for 4 written samples. The register reads back what was written. Release 1.0's RTL keeps the host rule.
     - ``+test=core_reset`` restarts chain 1 at ``START_POS`` 0x00200000. On release 1.1's RTL it starts on lane sample 64 with 4 samples written, ``POS`` reads 0x00400000 and 1,439 replicas match the bench's own computation. On release 1.0's RTL the run fails, because the chain starts on lane sample 0 with 3 samples written. The four-state simulation with a start of 0x00200000 or 0 passes on release 1.1's RTL with no Farrow read of an unwritten word, and fails on release 1.0's (1,456 of 2,647 ``cancel0_data`` beats unknown, 2,919 Farrow reads of unwritten words).
     - closed in release 1.1
   * - 18
     - With a binary tree over clusters of 8 and repeaters every 200 um, the core tree had 10 to 12 levels of sg13g2_buf_16 below its clock gates. Routed at the slow corner in run r10, the core clock's insertion delay was 3.963 ns and its skew 1.235 ns, against limits of 2.7 ns and 0.6 ns.
     - serious
     - The tree branches up to 8 ways at every level, since the kit's Liberty limits every net to a fanout of 8. About 10,300 core registers then need about 1,290 leaf drivers, 161 above them, 21 above those and 3 below the root buffer, so every path from the pin passes the test mux, the root buffer, four driver levels and the register. Repeaters are added only where a segment is longer than the useful reach of its layer.
     - the project's clock script (``scripts/clock_tree.tcl``) at the slow and fast corners on the routed database, and sign-off's clocks check in the full sign-off run. Run r10, still with the binary tree, fails the clock script at the slow corner by the figures above. Run r11 builds the tree of the fix with the project's own script, with one band buffer more on the root net: at the tree stage its core skew is 0.199 ns and insertion delay 2.315 ns at the slow corner (0.195 ns and 1.125 ns fast), but a global route of the same database reads 0.640 ns and 2.895 ns, and r11 was not routed. The finding stays open until a routed run with the new tree passes the clock script at both corners. Routed run r12c passes the clock script at both corners: core skew 0.259 ns and insertion delay 2.155 ns at the slow corner, 0.210 ns and 1.074 ns at the fast one; lanes at most 0.072 ns of skew, the ring 0.023 ns; sign-off's clocks check passes (25 of 25). Release 1.0 (run r14) reads the same figures at both corners, and its clocks check passes (25 of 25).
     - closed
   * - 19
     - sg13g2_slgcp_1 (0.3 pF maximum load) takes 0.74 ns with 0.80 ns of slew into eight buf_16 inputs, and 1.40 ns into a 0.28 pF level net, where a buf_16 takes 0.20 ns and 0.25 ns. As a fanout-8 level of the tree, a gate delays its registers by 0.7 to 1.5 ns against the ungated ones. Skew and the port-register windows then fail, fast-corner hold between gated and ungated registers fails, and a lag SRAM on a gate output sees more than its 0.595 ns ``A_CLK`` slew limit. Cloning does not help, because each copy carries the same load.
     - serious
     - Each gate, and each clone of it, drives one sg13g2_buf_16 placed beside it, and every ungated branch at that level passes a matching sg13g2_buf_16 stage, so gated and ungated registers see the same stages. A lag SRAM clock pin takes the gated clock through that buffer, never from the gate output.
     - as 18, with the arrivals of gated and ungated registers reported apart, and fast-corner hold in the full sign-off run. The clock script now reports the registers behind each gate and the ungated ones apart: in run r11 at the tree stage their means lie within 0.08 ns of each other (slow corner), and no routed run with the new tree exists yet. The finding stays open until a routed run with the new tree passes the clock script at both corners. On routed run r12c at the slow corner the five gates' register groups have means of 1.956 to 2.052 ns and the ungated registers 2.023 ns (core skew 0.259 ns), the lag SRAMs are clocked 0.766 and 0.726 ns ahead of the register mean through their gates' buffers, and fast-corner hold passes in sign-off's full run (+0.052 ns). Release 1.0 (run r14) reads the same arrivals and passes fast-corner hold (+0.052 ns).
     - closed
   * - 20
     - Before routing, the flow estimates clock nets at about 2.49 ohm/um and 0.145 fF/um, four times the resistance of Metal4. An 854 um trunk segment with 0.29 pF below it then reads 0.76 ns with 1.7 ns of slew instead of 0.22 ns, and a 1.9 ns budget reads about 2.8 ns. The delay-optimal spacing of buf_16 repeaters is about 1.29 mm on Metal4 but 0.64 mm on Metal2 and 0.79 mm on Metal3, so one repeater rule does not fit every level.
     - medium
     - The estimate before routing uses the resistance and capacitance of the layers that the tree's nets route on, or the tree is judged after global routing. Repeaters are spaced by the layer of each level. The budget before routing is about 2.2 ns of insertion delay and 0.4 ns of skew, which leaves room for what routing, sign-off's maximum RC corner and the 5% net derate add.
     - the clock-tree stage record, with the estimate and the routed figures side by side. Run r10's record gives them for the binary tree (3.736 ns and 0.854 ns on the tree database, 3.963 ns and 1.235 ns routed, slow corner). From run r11 on, the tree stage estimates the nets above the leaves at Metal4's resistance and fitted capacitance, and the global route keeps those nets on Metal4 and Metal5; r11's record gives the tree-stage and global-route figures side by side (0.199 and 0.640 ns of skew), and no routed figure yet. The finding stays open until a routed run with the new tree passes the clock script at both corners. Routed run r12c reads 0.259 ns of skew and 2.155 ns of insertion delay at the slow corner with the project's clock script, within the limits with room for sign-off's maximum RC corner, whose clocks check passes. Release 1.0 (run r14) reads the same figures.
     - closed
   * - 21
     - The plan gave the keep-out as about 430 um, a third of the first estimate's die height of 1,290 um. On the frozen outline the side is 1,708.56 / 3 = 569.52 um. A 430 um blockage would let cells, Metal1 to Metal5 wires and lane pins into a 139.5 um band of the SoC's keep-out.
     - serious (plan text)
     - The plan and the Aude-PCT specification (Floorplan) state 569.52 um, and the floorplan script derives the side from the die height.
     - the floorplan check ``scripts/check_floorplan.py`` in CI (``make check-floorplan``). It prints the side that it derives from the die height and fails unless that side is 569.52 um, unless the placement blockage and the Metal1 to Metal5 routing blockages cover the square, and on any pin, instance, row, grid shape or signal wire on Metal1 to Metal5 inside it. It passes on run r09's placed database (11 s) and on its finished database. It fails on three copies of the placed database: with the placement blockage and the five routing blockages cut to 430 um, with ``lane3_frame`` moved down the west edge to y = 300 um (the keep-out and lane pin items fail), and with one cell, one Metal2 signal wire and one Metal5 VDD shape placed inside the square (all three counted).
     - closed
   * - 22
     - Sign-off's size check allows 1.5 times ``cells``. With ``cells`` at 222,000, twice the corrected estimate of 111,000 logic cells, the check fails only above 333,000 cells, three times the measured size, so synthesis can grow far before the check fails.
     - medium
     - None. ``cells`` stays at twice the design's own estimate, because synthesis settings alone move the count by about half. The corrected estimate stands in the specification (Units and size), and growth beyond it needs a reason in the run records. An arithmetic slip in the plan (224,000 for twice 111,000) was corrected to 222,000 before the limits took it.
     - sign-off's size check. On run r09's synthesised netlist it passes with 111,120 logic cells, buffers and ties aside (at most 333,000), 10,908 registers and 231,829 cells with ABC's buffers.
     - closed
   * - 23
     - ``chain_en`` is cleared between a dump pulse and the discriminator's request 22 cycles later. The track clock gate stops the discriminator with that dump in it, and nothing clears it. When the chain is enabled again, the dump's errors appear in ``DISC_DELAY`` and ``DISC_PHASE`` before the start, and with ``track_en`` at 1 its Kalman update can run and change ``KF_RATE_DELAY``, ``KF_RATE_FREQ`` and ``STEER_TIME``.
     - minor
     - Release 1.1's RTL patch clears the discriminator's job at the edge that stops the track clock, so the dump is dropped and never finished when ``chain_en`` is set again (Aude-PCT specification, Chain start and dumps, and Clock gating).
     - ``+test=stop`` of the stress testbench stops chain 1 inside that window, with chain 0 mirrored as the reference. ``DUMP_COUNT``, ``PROMPT_I`` and ``PROMPT_Q`` show the dump, ``DISC_DELAY`` and ``DISC_PHASE`` keep the errors of the dump before it while the chain is stopped, and after the restart they hold one or the other. ``+test=control`` of the main testbench stops chain 1 at slot 3,072, the end of its third dump, with the request of the ``CTRL`` write 18 to 27 cycles into the boundary slot. ``DUMP_COUNT``, ``PROMPT_I`` and ``PROMPT_Q`` show the third dump and ``DISC_DELAY``, ``DISC_PHASE``, ``KF_RATE_DELAY`` and ``KF_RATE_FREQ`` the second, as the model gives them, and they and ``STEER_TIME`` stay unchanged for 1,200 cycles. The same run then sets ``chain_en`` again with the chain's frame markers held back, and those registers must keep the second dump's values for 600 cycles before the chain starts, and it stops chain 1 in the cycle of a hand-over, whose errors must never appear (release 1.1's bench patch).
     - closed in release 1.1
   * - 24
     - A slip drops the beats still in the datapath only while the aligner is unaligned when they reach ``cancel_out``. If a frame-marked pair follows the slip at once, the chain is aligned again within the 15 cycles that a beat spends in the datapath, and the last beats from before the slip leave, although the Aude-PCT interface (Canceller stream) says that they do not. With both chain 1 lanes running 181 ps a period fast, the aligner slipped every few hundred slots, and after one slip the beats of lane samples 1,462 to 1,465 were dropped but that of 1,466 left.
     - minor
     - Release 1.1 adds a hold-off to ``cancel_out``: whenever the aligner leaves ALIGNED (a slip, a lane reset or a cleared ``lane_en``), every beat that reaches ``cancel_out`` in the next 15 cycles is dropped. The Aude-PCT specification (Hold-off after alignment loss) derives the length: stale beats arrive until L + 13 and the first realigned beat at L + 18 at the soonest, so 14 to 18 cycles serve.
     - stress run ``+test=slip`` of release 1.1's sign-off configuration: 24 slips, each 2 or 3 samples before a frame marker at six lane phases, one lane reset and one cleared ``lane_en``, with chain 1 as a mirrored reference. It passes on release 1.1's RTL and fails on release 1.0's, where the beat of lane sample 1,228 leaves after the slip at sample 1,229. The main bench allows no slip, so a hold-off that is shortened but not removed is caught only by this run, and on the ECO's netlist the fix rests on the equivalence check.
     - closed in release 1.1

   * - 25
     - The main bench already has the twelve runs that sign-off allows, and every main-bench run fails on a slip, so the directed tests of release 1.1 did not fit. The stress bench does not count at a release, gate-level simulation runs only the main bench, and release 1.0's main bench caught exactly the 26 of 30 mutants that a release needs, so a surviving mutant in the new logic would fail release 1.1.
     - medium
     - The start below one sample joins the restart of ``+test=core_reset``, and the slip test is the stress run ``+test=slip`` of release 1.1's configuration. The fix of row 17 is simulated on the ECO's netlist by the gate-level runs, and the fix of row 24 rests there on the equivalence check.
     - the mutants check on release 1.1's RTL. With the mend of row 23 the main bench alone catches 25 of 30 and 15 of 20 in control logic: mutant 16, the track clock gate of chain 1 held open, changes no output once no gated register keeps a pulse through a closed gate, and sign-off's proof stays undecided on it, so ``signoff/pending`` holds the mutants item as a fault of the check (its verdict moves between runs, since the check sets survivor 26 aside by its own rule in some runs only), with ``make mutant-outputs`` standing in (every output of the twelve main-bench runs equal at every core and ring edge with and without the mutant, run r18). Release 1.1's ``make signoff`` from a clean checkout (run r19) ends SIGNOFF FAIL on that item alone; run record r19 traces every register on the track clock and finds none whose changed value is read. With the mend of row 30 the check catches 25 of 30 again, in four runs of run r20, a run of the check alone (run r21) and the sign-off runs of runs r22, r23 and r24 (two)
     - open

   * - 26
     - With ``START_POS`` 0 clamped to one sample and ``lag_en`` set, the chain starts at a written count of 4, and the first lag pass reads window addresses 902 + j (1 − 128 mod 1,024) for j = 0 to 121 while only 4 + j samples are written. Any start below 128 samples does the same at the reset lag_base, so the clamp does not keep every read inside written words.
     - minor
     - The clamp is stated for the Farrow reads only. The lag engine keeps its host rule, given beside the clamp in the Aude-PCT interface (``START_POS``): in the first 1,024 samples after a core reset, int(pos) + lag_base does not fall below 0.
     - the interface manual's ``START_POS`` row; the four-state simulation with a start below one sample, which fails on any Farrow read of an unwritten word and reports the lag engine's reads of unwritten words without failing on them
     - closed
   * - 27
     - Release 1.0's ``ir`` check fed each rail along the whole length of its 34 TopMetal1 straps. A strap is about 16 ohm (0.021 ohm per square over 1,678 um at 2.2 um) and carries about 2.16 mA, so feeding it at its ends alone adds 4.3 mV, 3.5 times the reported 1.23 mV, and 17 mV from one end. The integration notes also gave the whole 3% to the block, while the chip's drop to the block's pins adds to it.
     - medium
     - Release 1.1's configuration feeds each rail at the TopVia2 points where the chip's TopMetal2 straps cross the block's TopMetal1 straps, at the pitch stated in the integration notes, and the notes split the 3% between the block and the chip.
     - the ``ir`` check of release 1.1's configuration on the ECO's database (run r16, a sign-off run with ``--only``): fed at the 408 VDD and 374 VSS TopVia2 points, the worst drop is 1.30 mV on VDD and 1.37 mV on VSS (0.11% each), within the block's 1% share; release 1.0's database fed at the same points reads the same
     - closed
   * - 28
     - The core acknowledges a read and the node's first stage samples it at ring edge Ra. If ``core_rst_n`` falls between Ra and Ra + 1, both second stages still load 1, the read completes and the node sets read_data_valid, and the next accepted read returns the data with rdata_valid 1. The interface said that an access in flight at a core reset is dropped, and ``+test=core_reset`` reset 3 to 5 ns after the request, never in this window.
     - minor
     - The Aude-PCT interface (Requests that meet) gives both outcomes as correct when the core reset falls within two ring periods before the node's completion edge, three after a late synchroniser sample.
     - ``+test=core_reset`` sweeps 32 core resets from 0.5 to 6 ring periods after a read's request edge, over plain frames and ``START_POS1`` and ``LAG_DATA1`` reads. Every outcome is one of the two, a reset before the window drops the read and one after it completes it, and no access is replayed. On both RTLs: before the window 6 dropped and 0 completed, in it 5 and 16, after it 0 and 5.
     - closed
   * - 29
     - A lane reset clears write_ready at once, the core sees it through a two-flop synchroniser whose reset value is 1, and ``STATUS.lane_in_reset`` rises at the third core edge, or the fourth after a late sample. A ``STATUS`` read in the first two or three cycles after ``laneN_rst_n`` falls returned 0, where the interface said 1 from the assertion.
     - minor
     - The Aude-PCT interface (Requests that meet) gives the rise at the third rising ``core_clk`` edge after ``laneN_rst_n`` falls, or the fourth after a late synchroniser sample.
     - ``+test=core_reset`` times 20 ``STATUS`` reads against lane resets of each lane, sampling 1 to 5 core edges after the fall. The bit reads 0 after edges 1 and 2 and 1 after edges 3 to 5 (4 of 4 lanes each), on both RTLs. The simulation has no wire delay and never samples late, so the fourth-edge case is accepted but not seen.
     - closed
   * - 30
     - A Kalman update that runs across a stop and a restart of its chain made its steering write into the new run when the write pulse fell in one of the start slot's three cycles, s to s + 2. The chain's reset job is pending only from s + 2, which suppresses writes from s + 3 on, and ``farrow`` clears a pending write only while the chain is not running, which ends with s. With ``DUMP_CFG`` 0x13800008, a stop 43 cycles into the boundary slot after dump 0 and a start in s = b + 141, the 101-cycle update wrote in s + 2, the new run applied the old run's adj and step at its first boundary and ``STEER_TIME`` changed.
     - serious
     - Release 1.1's RTL patch drops such a write. ``farrow`` and ``STEER_TIME`` ignore a Kalman write pulse in s or s + 1, and the engine, which sees the chain start in s + 1, makes no write pulse in s + 2 (Aude-PCT specification, Kalman update).
     - ``+test=control`` of the main testbench stops chain 1 43 cycles into a boundary slot, so that the update runs on, and starts it again in the slot that puts the update's write in s, s + 1, s + 2, s + 3 and s − 1, with updates of 101, 108 and 169 cycles. After each restart ``STEER_TIME`` must keep its value (for s − 1 it may show the discarded write), ``KF_RATE_DELAY`` and ``DUMP_COUNT`` read 0, every replica up to boundary 2N is the start values' one, and from 2N the replica follows the new run's first update. The run fails on the previous RTL patch (``STEER_TIME`` 34103, the TIME of cycle s + 2, expected 8013) and passes on release 1.1's.
     - closed in release 1.1
   * - 31
     - Sign-off's antenna check reads each SRAM as its LEF abstract, and the kit's antenna deck counts a net as protected when a diode or driver joins it through any metal, also a layer above the one judged. Read with the metal and gates inside the SRAMs and a diode or driver counted only from the metal that joins it, release 1.0's GDS breaks the technology LEF's cumulative ratio of 200 on 7 nets into the SRAMs, the worst 248.3 on Metal4 in ``u_window0.u_even.u_mem``, and the GDS of run r22 on ``u_window0.u_even.u_mem/A_ADDR[6]`` (250 on Metal4). A route that the ECO changes can move such a fault to another net.
     - medium
     - Release 1.1's ECO puts an ``sg13g2_antennanp`` beside every SRAM input and every gate that an SRAM output drives before its reroute (1,752 diodes). The ECO rounds that follow put some of those nets behind new buffers, so after them ``flow/eco_diodes.tcl`` puts every diode that no longer lies within 80 um of such a pin of its net beside such a pin that lacks one, and routes their nets again with the router's antenna repair. ``scripts/antenna_gds.py`` reads a GDS as above, failing above a ratio of 220 or on a marker of another rule.
     - ``make eco-antenna`` on run r24's GDS: no gate above 200, no marker of another rule. The check fails on release 1.0's GDS and on its self-test (``make antenna-selftest``). In run r24 the diode step moved the 10 diodes that the rounds had stranded, and sign-off's ``electrical`` check passes 19 of 19 items (``u_lag0.u_ram.u_mem/A_DOUT[23]``: 17.4 fF against 64 fF at the slow corner; run r23, without the step: 75.46 fF). Release 1.0's GDS keeps its 7 nets above 200, since release 1.0 is frozen.
     - closed in release 1.1

Findings 25 to 29 come from a review of the plan for release 1.1 and of the two changes that release 1.0 made after the first review, the power grid without Metal5 straps over the cells and the ready handshakes at the resets. Power-up and release in any order, overlapping and short resets, stopped lane clocks, resets in scan and a frame in the first cycle after each reset were worked through the handshakes, and no other fault was found. No run checks electromigration on the Metal1 rails and the via stacks. The review's estimate from the technology LEF's current limits gives them a wide margin.
