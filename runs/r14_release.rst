r14: release 1.0, one make signoff from a clean checkout
=========================================================

Run r14 is the release run of Aude-PCT 1.0. It builds the frozen RTL (904e68c) with the flow of commit 164a7bd,
whose defaults are run r13c's settings (the second ECO round reads the slew and capacitance limits at a 3% margin
and repairs them on the driver's side, and a third round repairs setup by resizing alone), and signs it off, all in
one command:

.. code-block:: text

   git clone <repository> && cd <clone> && git checkout 164a7bd
   ln -s <empty cache folder> build
   make signoff SIGNOFF_ARGS=--record

The checkout was clean, its build folder empty, and its pending list (``signoff/pending``) empty. Nothing was run
by hand between the clone and the verdict; the crossing report, the pin table and the layout picture were generated
afterwards from the same final database by ``make crossings``, ``make pin-table`` and ``scripts/layout_picture.py``,
and ``signoff run --release`` ran beside it on the same database (below).

The build
---------

The flow is deterministic on this machine. The router's iterations left 30,464, 10,444, 9,700, 90, 10, 10 and 0
violations, then 707, 59, 25 and 0 after the antenna round and 78 and 0 after the last, as in runs r12 and r13, with
5.807 m of wire. Each ECO round wrote the database of the run it repeats, byte for byte: ``5_5_eco.odb`` as r13's
first round, ``5_6_eco.odb`` as r13b's second round, and ``6_final.odb`` as r13c's (SHA-256
ba623f39fa4cebc990ba352c04783192323c5a1756d585a6323f490ca330b199). So r13c's database, which had been built in
pieces, now rebuilds from committed files in one piece, and r14's figures equal r13c's wherever both were measured.

The ECO rounds' own lines (``build/flow/eco*.log``):

.. code-block:: text

   round 2  eco: routed, slew 0, capacitance 3, fanout 0
            eco: limits read with the extracted capacitance 3.0% higher
            eco: u_farrow0.dump_log2_active[0]$_DFFE_PN0P_/Q, sg13g2_sdfrbpq_1 resized to sg13g2_sdfrbpq_2
            eco: 7 drivers repaired on their side, 7 of them resized
            eco: 53 changed nets, wires taken off 23 of them
   round 3  eco: routed, slew 0, capacitance 0, fanout 0
            eco: setup repair by resizing only
            eco: 40 changed nets, wires taken off 23 of them
            eco: detailed_route took 475 s
            eco: after routing, corner extraction, slew 0, capacitance 0, fanout 0

Wall time, from the stage results' times and ``build/signoff_times.log`` (15 cores; the flow's stages on 6 threads,
detailed routing on 10, the ECO rounds on 8):

=========================================  ===========  ==================================================
Stage                                      Wall time    Remark
=========================================  ===========  ==================================================
synthesis and floorplan                    4 min        04:14 to 04:18 UTC
global placement to detailed placement     18 min
clock-tree stage                           12 min       with the capture-mode hold repair
global route with repair                   16 min
detailed route                             43 min       the router 27.5 min (1,652 s), one antenna round
ECO round 1                                25 min
ECO round 2                                31 min
ECO round 3                                20 min
finish (fill, GDS merge, final report)     8 min        flow ended 07:11 UTC: 2 h 57 min
signoff run, own checks and views          1 h 35 min   12 jobs; drc 5,682 s, every other check within 20 min
=========================================  ===========  ==================================================

From the clone to the verdict: 4 h 31 min 40 s of wall time (04:14:21 to 08:46:02 UTC, ``/usr/bin/time``), within one
working session. The router ran 5 min longer than in run r13 (22 min there) with the same iterations.

The project's own checks and the views
--------------------------------------

``scripts/own_checks.sh`` ran beside ``signoff run`` and ended at 07:13:56 UTC (2 min 47 s), ``make views`` after it
at 07:24:35 UTC (10 min 39 s). Their lines (``build/own_checks/*.log``, ``build/views.log``):

.. code-block:: text

   PASS floorplan check: 0 of 16 checks failed
   PASS registers at settle: 97 of 1015 unknown, 0 not explained          (four-state simulation)
   PASS registers at end: 3 of 1015 unknown, 0 not explained
   PASS chain 0: 1364 flops, 8 lockup latches, 1380 bits checked in each of 2 runs   (and chains 1 to 7)
   PASS bus lane1 read max 3.248 ns (limit 6.0)  spread 0.118 ns (limit 1.5)        (worst of the eight buses)
   PASS skew core_clk  0.259 ns (limit 0.6) over 10299 registers, arrival 1.896 to 2.155, mean 2.002   (slow)
   PASS insertion core_clk  2.155 ns (limit 2.7), SRAM clock pins included
   PASS skew lane2_clk 0.072 ns (limit 0.5) over 129 registers, arrival 0.988 to 1.060, mean 1.039
   PASS skew ring_clk  0.023 ns (limit 0.8) over 103 registers, arrival 0.949 to 0.972, mean 0.958
   PASS skew core_clk  0.210 ns (limit 0.6) over 10299 registers, arrival 0.865 to 1.074, mean 0.944   (fast)
   PASS insertion core_clk  1.074 ns (limit 2.7), SRAM clock pins included
     SRAM u_window0.u_even.u_mem/A_CLK  arrival 0.952 ns, early offset 1.049 ns (about 1 intended)
     SRAM u_window1.u_even.u_mem/A_CLK  arrival 1.075 ns, early offset 0.927 ns (about 1 intended)
     SRAM u_lag0.u_ram.u_mem/A_CLK      arrival 1.236 ns, early offset 0.766 ns (about 1 intended)
     SRAM u_lag1.u_ram.u_mem/A_CLK      arrival 1.276 ns, early offset 0.726 ns (about 1 intended)
   PASS hold slow every path: worst slack 0.185 ns                         (capture mode)
   PASS hold fast every path: worst slack 0.051 ns
   PASS hold fast between functional domains: worst slack 0.068 ns over 187 crossing pins
   own checks: PASS

   largest clock_to_output difference -0.0078 ns at scan_out[7] rise against core_clk (model 1.1574, block 1.1652)
   PASS liberty func slow_1p08V_125C: 1050 figures agree
   PASS liberty func fast_1p32V_m40C: 1050 figures agree
   PASS liberty shift slow_1p08V_125C: 1070 figures agree
   PASS liberty shift fast_1p32V_m40C: 1070 figures agree
   PASS pin names: 252 pins in the LEF; against the database 0 differ [], against the GDS labels 0 differ []
   PASS keep-out: southwest square of 569.52 um (a third of the LEF height, expected 569.52); LEF shapes on
        Metal1-Metal5 inside it: none; GDS shapes on Metal1-Metal5 inside it: none
   PASS lef check: 0 of 5 checks failed
   views: PASS

In each model every setup and hold arc agrees with the block to 0.1 ps; the largest difference is the clock-to-output
of ``scan_out[7]`` at the fast corner, 7.8 ps (0.7%), whose 1,540 um of wire from its driver the model leaves out
(integration notes, Hand-off views). The views built are the GDS, the LEF, the four Liberty models, the netlists with
and without supply pins, SPEF at the three RC corners and the SDC of each mode and corner.

After the run, from the same final database: ``make crossings`` regenerated ``runs/crossings.rst`` (PASS; worst
functional crossing 2.256 ns against 6.0 ns, 17 exceptions each with its reason), ``make pin-table`` regenerated
``doc/pin_table.rst`` from the built LEF, and ``scripts/layout_picture.py`` drew ``runs/routed.png``. Their figures
differ from r12c's by at most 2 ps, which is r13c's second and third round.

The sign-off run
----------------

``signoff run -j 12 --record`` inside ``make signoff``, 07:11:09 to 08:46:02 UTC (``build/signoff_run.log``):

.. code-block:: text

   PASS  lock, design, structure, bench (20), size, antenna, crossings, placement, equiv, coverage, grid (7),
         parasitics, corners (12), gatesim (24), macros (11), rtl, power (8), clocks (25), constrained (19),
         exceptions, sdc (27), mutants, routing (6), ir (2), lvs (11), goals (7)
   PASS  electrical   19 of 19 items passed, 437 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  drc          3 of 3 items passed, 5682 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=2.3183e+05 die_area_um2=4.3777e+06 core_area_um2=4.2487e+06 cell_area_um2=1.7615e+06
            wire_length_um=5.8025e+06 power_mw=88.173 period_ns=8.333 setup_slack_ns=0.11214 hold_slack_ns=0.051687
            timed_endpoints=65004 exceptions=13 excepted_endpoints=23502 max_delays_ns=6 lane_to_core_spread_ps=8216
   SIGNOFF PASS aude_pct: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   sign-off: SIGNOFF PASS aude_pct: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: PASS
   hand-off views: views: PASS, build/views from /work/rel/build/flow/results/ihp-sg13g2/aude_pct/base

``make signoff`` exited 0. DRC ran the kit's main rules and its extra rules (the extra0 and extra4 decks were the
last to end, each on one core for about 85 minutes). Goals: ``cycles_per_output`` 3, largest lane-to-core latency
33,266 ps over every bench run, spread 8,216 ps (at most 8,333), no slips, dump to steering write 359 cycles at most,
die area 4.3777e+06 um2 (4,356,000 to 4,378,000). From the slack check's reports: setup +0.112 ns (``func``,
slow_1p08V_125C), hold +0.052 ns (``func`` and ``shift``, fast_1p32V_m40C) and +0.199 ns in ``shift`` at the slow
corner. The least slew margin is 19 ps at ``u_window0.u_even.u_mem/A_DIN[10]`` (0.576 ns against 0.595 ns, slow
corner). Static IR drop (ir check, each rail fed at its 34 TopMetal1 straps): VDD worst 1.23 mV (0.10%), average
0.25 mV; VSS worst 1.27 mV (0.11%), average 0.25 mV. ``runs/signoff.csv`` holds this run's figures.

The release bars
----------------

``signoff run -j 3 --release --out build/signoff_release`` ran on the same database beside the run above (07:11:16
to 07:58:43 UTC), with the pending list empty:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1793 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2836 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aude_pct: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in the run above. As the tool defines its release bars, a release of over 10,000 cells
runs the kit's main DRC rules and leaves out the extra ones; the ``make signoff`` run above ran both and passed. The
release run's mutants and coverage count the design's own bench alone (26 of 30 mutants, 15 of 20 in control logic;
98.5% of lines and 97.8% of branches). Its record check compared its figures with ``runs/signoff.csv`` while that
file still held run r13's figures; it passed, within the check's bounds.

What this leaves
----------------

Release 1.0 is signed off: SIGNOFF PASS from one ``make signoff`` in a clean checkout of commit 164a7bd, with the
project's own checks and the views passing, and SIGNOFF PASS at the release bars. Nothing is on the pending list.
Two findings of the design review stay open in the frozen RTL (rows 17 and 24), as the README lists.
