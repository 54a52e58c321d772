r18: release 1.1, no pulse kept through a closed clock gate
===========================================================

Run r18 is the fourth run of release 1.1's ECO and the first with the changed RTL patch. The patch now also keeps no
pulse through a closed clock gate. Release 1.0's final database was rebuilt in the same session on a fresh machine
(``make release-check``), the patched RTL went through the ECO's synthesis and cone comparison beside it, and the ECO
was built in steps with ``make eco-layout``. Its sign-off is a ``signoff run --record`` of every check but ``drc``
and one run at the release bars, on that build; it is not ``make signoff`` from a clean checkout.

The defects
-----------

Two defects of release 1.1 as run r17 built it.

The lag engine's input flags ``sample_valid_q`` and ``sample_first_q`` sit on its gated clock. When the last edge
that the gate let through was the one that took a boundary sample, both stayed at 1 while the gate was closed, and
in the first cycle with ``lag_en`` set again pass 0 started in mid-dump with the old boundary's position and
``lag_base``. A ``LAG_DATA`` read performed in cycle s + 9 of a boundary slot with ``lag_en`` at 0 gets there, and
so does ``lag_en`` cleared 6 cycles (2L − 6) before a boundary. The same class was searched for in every gated unit:

- ``track_correlator``: the term steps and the late tag of a hand-over in flight at the stop were kept, and a restart
  whose start slot fell in the first cycles with ``chain_en`` at 1 handed over a stale dump (``DUMP_COUNT`` one too
  many, a Kalman update with the old run's sums after the start);
- ``discriminator``: a dump taken by the stop edge, or one in progress, stayed in it and was finished when
  ``chain_en`` was set again (design review row 23, which described this as accepted);
- ``farrow``: the status stage ``run_2`` kept a slot flag, so an immediate restart could raise ``STATUS.underrun``
  or ``overrun`` from the stopped chain's window delay;
- ``nco_rotator`` and ``kalman``: nothing found (the rotator's pulses are qualified by running, which is 0 in the
  first cycle after the gate opens; the Kalman engine's captures are on the ungated clock and its jobs end only
  after their last write). The lag engine's reply flag is not kept either, since its queue entry holds the gate open.

The hand-off SDC files of the views added the corner's mean clock arrival L to every budget that counts from the
registers' mean arrival. An output budget X is X − L at the pin, an input budget X + L; the files gave outputs X + L
(``cancel*`` at ``-max 5.218`` instead of 1.382 in release 1.0's func view at the slow corner).

The changes
-----------

- RTL patch (commit 3e27d28): the lag engine takes ``sample_valid`` only when its enable holds the gate open for the
  next edge (the D input of its registered ``clock_enable``); ``farrow``'s ``run_2``, the correlator's three term
  steps and its term tag are cleared by the edge that stops the track clock (``chain_en`` 0, running still 1), and
  the discriminator drops its job there. Every bench run that passed before passes unchanged.
- Bench patch (commits 3e27d28 and aa37dc9): both lag cases in the ``groups`` run, each aimed at its exact cycle
  and followed by a full group checked against the case's own group (pass-0 words, ``PEAK``, 256 ``LAG_DATA``
  words); four stop and restart tests in the ``control`` run (a re-enable with the frame markers held back, stops
  15, 16 and 17 cycles into a boundary slot with a restart in the first cycle of ``chain_en``, a stop in the cycle
  of a hand-over, a stop at a window delay of 3 with an immediate restart).
- ``scripts/eco_cones.py`` (commit 22d8ba6) takes a register found in one netlist alone under the other's name when
  a register found there alone has the same function on every input: the patched synthesis kept
  ``u_corr1.first_next`` where release 1.0's keeps the equal ``u_corr1.last_now``.
- The ECO's bounds follow the new cones (commit dc48515).
- ``flow/views.tcl`` (commit 0a0ecf6) subtracts the mean arrival from output budgets, and the views' checks compare the written SDC
  with the repository's on the routed database.

Tests on both RTLs
------------------

``signoff run signoff/aude_pct_eco.toml --only lock,design,bench`` with the bench patch of commit aa37dc9:

.. code-block:: text

   new RTL patch       PASS  bench        20 of 20 items passed
   previous RTL patch  FAIL  bench        18 of 20 items passed
           fail run/test=groups,seed=10: BENCH FAIL groups: chain 1 LAG_DATA[0] 00000012 in the group after lag_en
                cleared just before a boundary, expected 00000054
           fail run/test=control,seed=12: BENCH FAIL control: chain 1 DISC 0000067b fffff2ad KF_RATE fff81d31 00025b36
                STEER_TIME 13615 with chain_en set again, expected dump 1's ffffef99 ffffe85f fff6a710 0000e597 and 8013

The values that the previous RTL shows in the control run are dump 2's from the model: the discriminator finished
the dropped dump and the Kalman engine ran its update. The groups run stops at case B on the previous RTL; case A
fails on its own in a copy of the bench with case B left out (``LAG_DATA[0] 0000000c ... expected 00000032``), and
each later control test fails on its own in a copy whose earlier checks only print (a stop 15 cycles into a boundary
slot and a restart at once: ``DUMP_COUNT 1``, expected 0; a stop in a hand-over cycle: the dropped dump's errors
appear; a stop at a window delay of 3 and a restart at once: ``STATUS 00001303``, underrun set). With each mend taken
out of the new RTL on its own, its test fails, except the clear of the correlator's first term step
(``step_early``): a stop 14 cycles into the slot showed no difference even on the previous RTL, because the start
clears the correlator's valid flag first. The stress bench passes its six runs on both RTLs. The lag cases add no
simulated time to the groups run (530,949 to 530,945 core cycles), and the control run grows from 147 to 290 us.

Each lag case aims a ring access at an exact core cycle: the bench stretches one ring-clock phase by up to 40 ns
while the ring is idle and measures the request-to-access latency with a ``TIME`` read 40 ring cycles earlier, and it
fails with "bench timing" unless the aim holds. On the previous RTL only a read in s + 9 triggers case A (s + 6 to
s + 12 tried), and clears of ``lag_en`` from s − 7 to s − 5 trigger case B (s − 8 and s − 4 do not). Case B needs
chain 1's reference paused for the 40 cycles before that boundary, which lowers its window delay by about 13
samples and changes no result.

Mutants
-------

``--only lock,design,bench,coverage,mutants`` on the new RTL and bench: coverage 98.5% of lines and 97.8% of
branches by the main bench alone; mutants 25 of 30 (83.3%, bar 85%) and 15 of 20 in control logic (75%, bar 70%).

=========  ===========================================================  ==========================================
Mutant     Change                                                       Status
=========  ===========================================================  ==========================================
8          ``u_lane2.lane_in_reset`` never reset                        release 1.0's, not observable (run m01)
16         ``u_cg_track1.enable`` stuck at 1                            changes no output, see below
21         ``u_kalman.divide_armed`` never reset                        release 1.0's, not observable (run m01)
25         bit 25 of ``u_regs.access_rdata`` stuck at 1 in EXECUTE      release 1.0's, not observable (run m01)
26         ``u_align1.full`` also true at a count of 5                  release 1.0's, unreachable count (run m01)
91         ``u_lag1.readout_active`` stuck at 1 in the count's enable   release 1.0's, no test
92         ``~job_reset`` inverted in ``u_kalman.serving``              release 1.0's, no test
108        ``steer_write[0]`` inverted as ``u_farrow0.arrived_step``'s  no test; the Kalman step word is stable for
           load enable                                                  cycles before and after the write pulse, so
                                                                        the value taken at the pulse is the same
112        ``word.op == OP_END`` stuck at 1 in ``u_kalman.finishing``   no test; it clears the served chain's
                                                                        pending flag at the job's start instead of
                                                                        its end, and a chain's next request comes a
                                                                        dump later
=========  ===========================================================  ==========================================

Mutant 16 was caught in run r17 only by the control run's stop inside the discriminator's window, where the gate
held open let the discriminator finish the dump during the stop. With the mends a closed track gate and an open one
give the same outputs: every pulse that the gate could keep is cleared at the stop edge, and every level that the
gated units hold is reloaded at the start or read only under a pulse. Sign-off replaces a mutant that its proof shows
changes no output, and on this design that proof stays undecided, so the check fails at 25 of 30.
``signoff/pending`` holds the item as a fault of the check, and ``make mutant-outputs`` stands in: it builds the main
bench with sign-off's Verilator flags on the patched RTL and on the mutant, binds a monitor that hashes every output
of the block at every ``core_clk`` and ``ring_clk`` edge, and compares the hashes of each of the twelve runs.

.. code-block:: text

   equal test=control,seed=12: 34 hash lines to 290373.613 ns (core edge 33267, ring edge 7253)
   PASS mutant outputs: 12 runs, every output equal at every core and ring edge

It fails on mutant 1 of the draw (bit 0 of ``u_kalman.fadj_word`` stuck at 1: 9 of 12 runs differ, the first at
core edge 12,000 of the workload run) and on mutant 16 with the previous RTL patch (the control run differs). It
covers the bench's stimulus only, not every input, and chain 1's gate closes in the bench only after reset, in the
control run and in the core-reset run.

Release 1.0 rebuilt
-------------------

On a machine with an empty build folder, ``make release-check`` rebuilt release 1.0 from its flow in 2 h 41 min
32 s (``/usr/bin/time``, 10 GB peak) and ended with ``release-check: 6_final.odb equals run r14's
(ba623f39...)``. Its flow files are unchanged since 1b5ff2a; this change touches ``flow/views.tcl`` alone among the
flow scripts, which builds no stage of the database.

The cone comparison
-------------------

``make eco-cones`` (patched synthesis on 12 threads, the same netlist as on 4):

.. code-block:: text

   eco_cones: u_corr1.first_next of .../eco/flow/.../1_2_yosys.v taken as u_corr1.last_now, an equal register
              under the name that .../flow/.../1_2_yosys.v keeps
   eco_cones: 270 endpoints with a changed cone, on 270 registers, macros or ports
   eco_cones: 10 new registers, 0 removed
   eco_cones: 12 changed endpoints outside u_farrow*,u_cancel*
   eco_cones: 1771 cells in the new cones (buffers aside), 1625 in the old cones of the changed endpoints
   changed endpoints by instance: u_cancel0 57, u_cancel1 57, u_corr0 4, u_corr1 4, u_disc0 1, u_disc1 1,
              u_farrow0 72, u_farrow1 72, u_lag0 1, u_lag1 1

Without the pairing of equal registers the comparison counted ``u_corr1.last_now`` as removed, ``first_next`` as a
new flop and two more endpoints of ``u_corr1`` as changed.

The layout steps
----------------

``make eco-layout`` at commit 486f812, 12 threads, 1 h 11 min 47 s in all:

================================  =============  ==========================================================
Step                              Wall time      Result (the round's own extraction, slow corner)
================================  =============  ==========================================================
patch and placement               50 s           1,948 cells added, 1,042 removed, 3,141 nets to route
reroute of the changed nets       573 s          3,164 nets, 0 router violations
ECO round 1                       1,480 s        reads -1.79 ns before repair, +0.12 ns estimated after;
                                                 1 slew, 1 capacitance pin and 3 nets over fanout repaired
ECO round 2                       932 s          reads -0.01 ns after round 1's reroute, +0.11 ns estimated
ECO round 3                       840 s          reads +0.14 ns after round 2's reroute, no pin over a limit
finish (fill, GDS, final report)  422 s
================================  =============  ==========================================================

Hold reads +0.05 ns in every round. From ``scripts/eco_figures.py`` (release 1.0's final database against the
ECO's): cells added 1,994, removed 1,035, resized 13, moved 14 (antenna diodes, as in run r17); nets new 1,961,
released nets rerouted 2,144. ``scripts/eco_frozen.py`` wrote the [frozen] exceptions from the final database (1,035
released cells removed).

The project's own checks
------------------------

Beside the sign-off runs: ``make eco-check`` compared the final netlist with the patched synthesis on all 23,515
endpoints (``eco_cones: PASS, 23515 endpoints compared, 0 differ in function, 0 new registers in the synthesis``; the
pairing of equal registers takes ``u_corr1.last_now`` as the synthesis's ``first_next``), and
``scripts/own_checks.sh build/eco/layout`` with release 1.0's floorplan database and the ECO's four-state arguments
passed all eight checks:

.. code-block:: text

   PASS floorplan check: 0 of 16 checks failed
   PASS four-state: registers at end: 3 of 1019 unknown, 0 not explained
   PASS scan shift: 2762 shift cycles of 40 ns, pattern of 1389 bits, all eight chains (1,363 to 1,373 flops)
   PASS Gray buses: at most 3.249 ns from launch to first stage (lane1 read), spread at most 0.118 ns
   PASS skew core_clk 0.272 ns, insertion 2.169 ns (slow); 0.202 ns, 1.075 ns (fast); lanes at most 0.072 ns,
        ring 0.022 ns (slow)
   PASS capture-mode hold 0.186 ns slow, 0.050 ns fast; between functional domains 0.186 and 0.069 ns

Sign-off of the ECO's database
------------------------------

``signoff run -j 12 --record --only`` every check but ``drc`` (05:41:22 to 05:58:00 UTC, 17 min), with the mutants
item in ``signoff/pending``:

.. code-block:: text

   PASS  lock, design, bench (20 of 20), structure, size, antenna, placement, crossings, equiv, coverage, grid,
         electrical (19 of 19), parasitics, macros (11), slack (36 of 36), corners (12), frozen (5 of 5), exceptions,
         clocks (25 of 25), gatesim (24 of 24), constrained (19), rtl, sdc (27), routing (6), power (8), lvs (11 of 11),
         ir (2), goals (11 of 11)
   OPEN  mutants      1 of 2 items passed, 656 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL aude_pct_eco (not signed off): 28 passed; open: mutants; not applicable: record; not run: drc,
         rebuilt, levels, faults

From the report's items:

- slack: setup +0.137 ns at the slow corner in ``func`` (``u_regs.request_address[2]`` to ``u_regs.global_word[1]``,
  the read-decode family of runs r16 and r17), hold +0.054 ns at the fast corner in ``func`` and ``shift``, +0.205 ns
  at the slow corner.
- gatesim: every main-bench run passes on the resynthesised netlist and on the ECO's final netlist, so both lag cases
  and the stop and restart tests are simulated on the ECO netlist.
- lvs: 499,490 instances, 128,017 nets and 252 ports compared; 0 opens, 0 shorts, 0 port faults.
- frozen: pins, pin order, outline and placement unchanged, only the 1,035 removed cone cells excepted.
- equiv: 10,920 registers and 124 outputs of the ECO's netlist proved equal to the resynthesised patched RTL; rtl:
  11,031 registers proved equal to the patched RTL.
- goals: cells added 1,961 (at most 2,700), removed 1,035 (at most 1,650), nets rerouted 5,179 (at most 5,400; the
  first patch's bound of 5,000 would have failed), IR drop 0.114% (at most 1%); the bench goals as in release 1.0.
- ir: VDD 1.30 mV (0.108%), VSS 1.37 mV (0.114%), fed at the 408 and 374 TopVia2 points.
- electrical: every limit met; the least slew margin is 17.3 ps at ``u_window1.u_even.u_mem/A_DIN[24]`` (0.5779
  against 0.5952 ns, slow corner).
- coverage 98.7% of lines and 98.2% of branches (98.5% and 97.8% by the main bench alone); power 88.70 mW.

The views, the crossing report and the picture
----------------------------------------------

``make eco-views`` (13 min) built the views and passed their checks: the timing models agree with the block (largest
difference 7.8 ps, clock to output at ``scan_out[7]``), the LEF check passes 5 of 5, and the new SDC check passes at
both corners of both modes:

.. code-block:: text

   PASS sdc func slow_1p08V_125C: 424 figures of 168 ports agree within 2 ps, largest difference +0.4 ps at ref_tvalid arrival_max_rise
   PASS sdc func fast_1p32V_m40C: 424 figures of 168 ports agree within 2 ps, largest difference +0.2 ps at ref_tready required_max
   PASS sdc shift slow_1p08V_125C: 732 figures of 249 ports agree within 2 ps, largest difference +0.3 ps at core_clk arrival_max_rise
   PASS sdc shift fast_1p32V_m40C: 732 figures of 249 ports agree within 2 ps, largest difference +0.5 ps at cancel0_data[0] required_max

The func view at the slow corner now gives the canceller outputs ``-max 1.377`` and ``-min -1.923`` against a mean
``core_clk`` arrival of 1.923 ns. On release 1.0's rebuilt database the check failed with the previous
``flow/views.tcl`` (248 of 424 func figures at the slow corner, every output's setup and hold, up to 3,836 ps at
``ref_tready``) and passed after the change. It allows for the reference register's offset from the mean, which it
prints (``ring_clk`` 4.9 ps at the fast corner, the others below 1.5 ps). The pin table differs from release 1.0's
in its label alone. ``make eco-crossings`` wrote ``runs/crossings_eco.rst`` (PASS, worst functional crossing 2.252 ns,
the ring access address, against 6.0 ns) and ``make eco-picture`` ``runs/routed_eco.png``.

The release bars
----------------

``signoff run -j 12 --release signoff/aude_pct_eco.toml`` on the same database after the run above (05:58:00 to
06:15:11 UTC, 17 min), comparing its figures with the ones that run had just written to ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1014 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  mutants      1 of 2 items passed, 500 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ... [open: tool: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL aude_pct_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Every other check passed as in the run above. At the release bars an open item fails, so the verdict is FAIL on the
mutants item alone; the kit's main DRC rules found no marker on the ECO's GDS.

What is open
------------

- Release 1.1 is not signed off. The mutants item stays in ``signoff/pending`` as a fault of the check (above): the
  release bars pass only in a run in which the check sets survivor 26 aside. No ``make signoff`` from a clean
  checkout has run with this ECO. From this run's step times it takes about 4 h 15 min on this machine: release 1.0's rebuild 2 h 42 min (the
  ECO's synthesis and cone comparison beside it), the ECO 1 h 12 min, then one run at the release bars (17 min
  here) with the own checks and views beside it.
- The kit's extra DRC rules, which the release bars leave out at this size, have not run on this layout (about 110
  minutes, two decks on one core each); they found no marker on run r17's layout. ``make signoff`` reports whether
  they have passed on its very GDS (``ECO_GDS_SHA256`` in the Makefile, none yet).
- Found while the RTL was read for this change, and not mended because it does not depend on a clock gate: a Kalman
  update of a chain that runs across a stop and a restart makes its steering write into the new run when its write
  pulse falls in one of the three cycles of the start slot, since the chain's reset job is pending only from the
  slot's third cycle on; the specification says that an update running at a chain start makes no steering write. Not
  simulated.
- The clear of the correlator's first term step (``step_early``) has no test that fails without it.
- The views' SDC files count from the mean clock arrival without derates. Sign-off, with the 5% derates of the
  constraints, counts a ``-max`` budget from the reference register's late arrival and a ``-min`` budget from its
  early one, about 96 ps either way on ``core_clk`` at the slow corner, and with the clock port's driving cell.
- The lag cases stretch the ring clock's phase three times in the groups run; sign-off still reads its period as
  40 ns. The groups run with ``+seed=13`` (not one of the runs that sign-off makes) fails early in its ring-reset
  trials on release 1.0's bench as well as on this one; it was not looked into.
- The control-logic survivors 91, 92, 108 and 112 have no test (table above).
- The plan's hold-off range (14 to 19 cycles) against the specification's derivation (14 to 18), as listed in the
  README.

``make signoff`` on the cached build
------------------------------------

The recipe of commit 75e1243 ran once as a whole on this build at commit 265886e (06:17:53 to 06:43:21 UTC, 25 min,
beside a CI run): every step up to the ECO was kept by the content of its inputs (the release check compared
``6_final.odb`` with run r14's again), and the rest ran. Its summary:

.. code-block:: text

   sign-off at the release bars: SIGNOFF PASS aude_pct_eco: 31 passed; not applicable: rebuilt, levels, faults
   ECO cone check: eco_cones: PASS, 23515 endpoints compared, 0 differ in function, 0 new registers in the synthesis
   own checks: PASS
   hand-off views: views: PASS, build/views from /work/main/build/eco/layout
   crossing report and layout picture: exit 0
   kit's extra DRC rules: not run on this 6_final.gds (last passed in run none)

This time the mutants check passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 792 s
           note: all: set aside by rule, without proof, and redrawn: 26. Each changes only a RAM's idle pins, unused
                 reads or order of words, or scan mode
           note: nothing fails under the pending row aude_pct_eco:mutants:all in signoff 1.6d: remove the row if its
                 fault is mended

The check set survivor 26 (``u_align1.full`` at a count of 5) aside by its own rule and redrew it, and the redrawn
mutant was caught: 26 of 30. In the three runs above on the same RTL, bench and database it kept 26 as a survivor.
Sign-off's help says that on a large design this analysis may not finish; the outcome therefore moves between runs,
and the pending row stays, with that said. The labels of the crossing report and the pin table that this run wrote
named the commit of the run, not the one that built the database, and were put back; their content was unchanged.
