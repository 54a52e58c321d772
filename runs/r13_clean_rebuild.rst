r13: the layout rebuilt from an empty build folder, its full sign-off run, and the limit pass on the driver's side
=================================================================================================================

Run r13 rebuilds the frozen RTL (904e68c) from an empty build folder on a new build machine, and ends the full
sign-off run that r12c could not finish. Two trials on the same routed database follow: r13b, a second ECO round
that reads the slew and capacitance limits with a 3% margin and repairs each net on its driver's side, and r13c, a
third round on r13b that repairs setup by resizing alone.

The build
---------

The build folder started empty. ``make route`` ran at commit 703a7f7 (22:05 to 23:29 UTC); the stages up to the
router's database have the same inputs at every later commit named here. The two ECO rounds and the finish stage
then ran twice from that routed database:

- r13: at commit f7ee4cf, ``make eco-again``, ``make final`` and then ``make signoff SIGNOFF_CORES=8
  SIGNOFF_ARGS=--record``, each with ``ECO_AGAIN_SETTINGS="ECO_DETOUR=1.6 ECO_REPAIR_DESIGN=0 ECO_LIMIT_MARGIN=0
  ECO_LIMIT_FIX=load"`` (run r12c's second round, and the default from commit 9bbe746 on), in a second build folder
  that held a copy of the first one after the first ECO round;
- r13b: the second round with ``ECO_LIMIT_MARGIN=0.03 ECO_LIMIT_FIX=driver`` (commit 4f92336) in the first folder.

The flow is deterministic here: the router's iterations left 30,464, 10,444, 9,700, 90, 10, 10 and 0 violations and
5.81 m of wire, as in r12, and the first ECO round (336 changed nets) wrote the same ``5_5_eco.odb``, byte for byte,
when it ran under the ECO of commit f7ee4cf and again under that of commit 25422f3, whose edit touched only the branch
of ``ECO_LIMIT_MARGIN`` above 0, which the first round does not take. Commit 4f92336 touched only that branch again,
and the first round's stamp in the first folder was written for it by hand rather than running the round a third
time. r13's final
database is byte for byte r12c's: its ``6_final.odb`` has the SHA-256 that ``runs/crossings.rst`` gives for r12c
(15bf2c77f7a4d76b...). So the figures of r12c, its crossing report, its pin table and its layout picture stand for
r13, and r12c's layout now rebuilds from committed files in one piece.

Wall time on this machine, from the stage results' times and the logs:

=========================================  ===========  ==================================================
Stage                                      Wall time    Remark
=========================================  ===========  ==================================================
synthesis and floorplan                    3 min
global placement to detailed placement     18 min
clock-tree stage                           12 min       with the capture-mode hold repair
global route with repair                   15 min
detailed route                             36 min       10 threads; the router 22 min, one antenna round
ECO round 1                                28 min       two detailed routes of 10 and 9 min
ECO round 2 (r13)                          15 min
finish (fill, GDS merge, final report)     13 min
signoff run, own checks and views          1 h 38 min   8 jobs; drc 5,866 s, every other check within 23 min
=========================================  ===========  ==================================================

From the empty folder to the sign-off verdict that is about 4 hours of wall time (22:05 to 02:05 UTC, less the 1 min
copy of the build folder), within one working session. The previous machine took about twice as long for each stage
(run r12c's record).

r13's full sign-off run
-----------------------

``make signoff`` at commit f7ee4cf (second round's settings on the command line, as above), 00:26:51 to 02:04:47 UTC.
Own checks 2 min, views 12 min, both beside ``signoff run -j 8``.

.. code-block:: text

   PASS  lock, design, size, structure, bench, antenna, crossings, equiv, placement, coverage, grid, parasitics,
         slack (36), corners (12), macros, power, exceptions, constrained (19), clocks (25), sdc (27), routing,
         ir, gatesim (24), lvs (11), rtl, mutants, goals (7)
   PASS  drc          3 of 3 items passed, 5866 s
   OPEN  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_farrow0.dump_log2_active[0]$_DFFE_PN0P_/Q
                300.8 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: the same pin
   figures: setup_slack_ns=0.1367 hold_slack_ns=0.051683 wire_length_um=5.8027e+06 power_mw=88.173
            cell_area_um2=1.7616e+06 synth_cells=2.3183e+05 die_area_um2=4.3777e+06
   SIGNOFF OPEN aude_pct (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels,
         faults, record

``runs/signoff.csv`` holds this run's figures (``--record``). The own checks all pass with r12c's figures (core skew
0.259 ns, insertion 2.155 ns slow; Gray buses at most 3.195 ns, spread at most 0.118 ns; capture hold 0.185 ns slow,
0.051 ns fast at the worst path; scan shift 8 chains, four-state, floorplan 16 of 16), and the views build and pass
both checks (largest model difference 7.8 ps, LEF check 0 of 5 failed).

r13b: the limit pass on the driver's side
-----------------------------------------

r12c's one capacitance pin reads just under the limit on the ECO's own corner-scaled extraction. The ECO's limit pass
now has two settings (``flow/eco.tcl``): ``ECO_LIMIT_MARGIN`` reads the limits with that much more wire capacitance,
and ``ECO_LIMIT_FIX=driver`` repairs a net on its driver's side, by the next drive size of the driver where the kit
has one, and otherwise by one buffer beside the driver for the far loads. r13b's second round read, with a 3%
margin, 1 slew pin (``u_window0.u_even.u_mem/A_DIN[8]``, 0.60 ns) and 6 capacitance pins (0.31 to 0.34 pF), and
resized their 7 drivers (the flop ``u_farrow0.dump_log2_active[0]`` and ``u_kalman.fadj_word[11]`` to
sg13g2_sdfrbpq_2, four buffers and an inverter one size up). Two faults were found on the way: the round stopped
with signal 11 in ``est::estimate_parasitic_net``, which crashes until the estimator has run once in a session
(reproduced on ``5_5_eco.odb``); an estimate of every net to set it up made ``repair_timing`` stop with EST-0104. The
pass now reads the extracted parasitics back before it edits anything and estimates no net in between.

Sign-off's partial run on r13b's finished database (``--only parasitics,corners,slack,electrical,clocks,routing,
antenna``, 8 min, 6 jobs):

.. code-block:: text

   PASS  antenna, parasitics, corners (12), routing (6), clocks (25)
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row aude_pct:electrical: remove the row
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.249 ns (at least 0), u_regs.request_address[2]$_DFFE_PP_/Q to
                u_regs.chain_word[49]$_DFFE_PN0P_/D; 2 of 33052 endpoints miss, by 0.4314 ns in all

Every slew and capacitance limit holds, but setup is lost on the register bank's path that r12b had also lost. The
round's setup repair started at -0.439 ns, stood at -0.146 ns for eight iterations and then read +0.119 ns after one
more pin swap, with 2 resizes in all; after the reroute its corner-scaled extraction read -0.25 ns, as sign-off did.
On r13 the same round had removed ``fanout38988`` (sg13g2_buf_1, 105 fF) from this path and resized
``place29839`` and ``place28739`` up; in r13b all three stand as the first round left them. The jump in the round's
own figure was not traced further.

r13c: a third round by resizing alone
-------------------------------------

``ECO_SIZE_ONLY=1`` keeps setup repair to resizing (``repair_timing -skip_buffering -skip_gate_cloning
-skip_buffer_removal -skip_pin_swap``), so that the round adds no net. A third round with it and the driver-side pass
(3% margin) was run on r13b's ``5_6_eco.odb`` by a scratch script that calls ``flow/extract.tcl`` and
``flow/eco.tcl`` as the Makefile's round does, then the flow's finish stage (commit 0490523):

.. code-block:: text

   eco: routed                                 worst slack max -0.25, tns -0.43; no slew or capacitance pin
   eco: 0 slew and 0 capacitance pins over their limits (3% margin)
   [INFO RSZ-0051] Resized 5 instances: 5 up
   eco: after setup repair                     worst slack max 0.11
   eco: 40 changed nets, wires taken off 23 of them; detailed_route took 400 s
   eco: after routing, corner extraction       worst slack max 0.11, min 0.05; slew 0, capacitance 0, fanout 0

The project's own checks on r13c's final database all pass, with r13's figures (core skew 0.259 ns and insertion
2.155 ns slow, 0.210 and 1.074 ns fast; Gray buses at most 3.248 ns, spread at most 0.118 ns; capture hold 0.185 ns
slow and 0.051 ns fast, 0.068 ns on the crossing pins; SRAM offsets 1.049, 0.927, 0.766 and 0.726 ns; scan shift,
four-state and floorplan pass).

A full ``signoff run -j 12`` on r13c's database started at 02:16 UTC, in a scratch checkout of commit 0490523 whose
pending list was emptied (r13c has no open item to list) and whose ``runs/signoff.csv`` was r13's. It ended at 03:55 UTC:

.. code-block:: text

   PASS  lock, design, bench (20), structure, size, placement, antenna, coverage, crossings, equiv, grid,
         parasitics, corners (12), macros, constrained (19), clocks (25), exceptions, sdc (27), rtl, power (8),
         gatesim (24), mutants, routing (6), ir (2), lvs (11), goals (7), record (21)
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 5966 s
   figures: setup_slack_ns=0.11214 hold_slack_ns=0.051687 cell_area_um2=1.7615e+06 wire_length_um=5.8025e+06
            power_mw=88.173
   SIGNOFF PASS aude_pct: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst slacks from the slack check's reports: setup +0.112 ns (``func``, slow_1p08V_125C), hold +0.052 ns (``func``
and ``shift``, fast_1p32V_m40C) and +0.199 ns at the slow corner. Static IR drop as in r13 (VDD 1.23 mV, VSS
1.27 mV).

What this leaves
----------------

r13's layout is the block's result: every check of its full sign-off run passes except one pin 0.8 fF over its
capacitance limit, which stays open in ``signoff/pending``. The flow's defaults (``ECO_SETTINGS``,
``ECO_AGAIN_SETTINGS``, ``ECO_LAST`` = 0) build r13. r13c's database passes the whole sign-off run (SIGNOFF PASS), and the project's checks and the views pass on it
(``make views``: both checks pass, largest model difference 6.0 ps; ``make crossings``: worst functional crossing
2.256 ns). It was built in pieces (r13b's second round in the first build folder, the third round and the finish
stage by the scratch script), so it is not the release: the next step is to make its settings the flow's defaults
(``ECO_AGAIN_SETTINGS`` of r13b, ``ECO_LAST`` = 1, no pending row) and run one ``make signoff`` from a clean
checkout.

With the flow at about 2 h 35 min and ``signoff run`` at about 1 h 40 min on this machine, one ``make signoff`` from a
clean checkout with the third round fits in one working session (about 4 h 20 min), which was not the case on the
previous machine (over 8 hours, run r12c's record).

Run r14 (``runs/r14_release.rst``) made these settings the flow's defaults (commit 164a7bd) and ran that ``make
signoff`` from a clean checkout; its final database is byte for byte r13c's.
