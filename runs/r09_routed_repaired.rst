r09: the core clock mux at its pin, repair at global route
==========================================================

Run r09 takes the frozen RTL (commit 904e68c) through the flow of commit a1646ff from synthesis to detailed routing,
GDS and the full ``signoff run``, on a clean build folder. It keeps the floorplan of run r08 (window block 140 um
above the keep-out) and differs from r08 from the clock-tree stage on.

Changes
-------

- ``flow/cts_pre.tcl``: the core clock's test mux (``u_core_clk_mux.u_mux``) is placed in the top row under the
  ``core_clk`` pin and fixed there before the tree is built, as the architecture places it; in r08 the placer had
  put it 1.4 mm from the pin.
- ``flow/grt_pre.tcl``: the flow's repair at global route is on again (slew, capacitance, setup and hold against
  the global route's parasitics); every global route of the stage lets a residual overflow through to the detailed
  router, since the incremental routes after repair had stopped on a few edges in r07 (``GRT-0232``).

Clock trees
-----------

.. code-block:: text

   cts_pre: u_core_clk_mux.u_mux at (1278.24, 1689.66), core_clk pin at (1281.02, 1707.56)
   cts_post: clknet_0_u_lane0.lane_gated_clk split, 16 loads behind 2 buffers
   [INFO RSZ-0032] Inserted 708 hold buffers.
   worst slack max 0.08
   worst slack min 0.05

The capture-mode hold repair found 58 endpoints (worst -2.54 ns) and ended at 0.05 ns with 325 buffers. The
project's clock script on the tree database (placement parasitics, slow corner):

.. code-block:: text

   PASS skew core_clk  0.559 ns (limit 0.6) over 10299 registers, arrival 1.638 to 2.197, mean 1.979
   PASS insertion core_clk  2.197 ns (limit 2.7), SRAM clock pins included
   PASS skew lane0_clk 0.489 ns (limit 0.5) over 129 registers, arrival 0.634 to 1.123, mean 1.028
   PASS skew ring_clk  0.001 ns (limit 0.8) over 103 registers, arrival 0.833 to 0.834, mean 0.834
     SRAM u_lag0.u_ram.u_mem/A_CLK                 arrival 1.774 ns, early offset 0.205 ns (about 1 intended)
     SRAM u_lag1.u_ram.u_mem/A_CLK                 arrival 1.676 ns, early offset 0.303 ns (about 1 intended)
     SRAM u_window1.u_even.u_mem/A_CLK             arrival 0.811 ns, early offset 1.168 ns (about 1 intended)

The mux at the pin lengthens the core tree by 0.13 ns against r08 (2.070 ns) and takes core skew from 0.427 to
0.559 ns. The window SRAMs come 0.77 to 1.17 ns early, the lag SRAMs, behind their clock gates, 0.21 and 0.30 ns.

Global routing and its repair
-----------------------------

The global route had no overflow (8.54 m of wire), 10 trunk nets kept the trunk rule and the tree builder's rule
was taken off 78 nets. The repair found 65 slew and 64 capacitance violations (125 buffers in 122 nets, 13 cells
resized), then 345 setup endpoints (235 buffers, 269 cells resized) and 740 hold endpoints, of which it could not
repair all within its margin (``RSZ-0064``, 13 hold buffers). The repair took 1,478 s. The antenna repair
ended with none left (172, 68, 3, 2, 1, 1, 0). The flow's report after the repair:

.. code-block:: text

   wns max -0.21
   tns max -0.99
   max slew violation count 2
   max fanout violation count 4
   max cap violation count 2
   setup violation count 10
   hold violation count 9

Detailed routing
----------------

The router (6 threads) took 61 minutes to no violation (33,128, 11,337, 10,267, 151, 3, 0 after its iterations;
the first three are full passes of 16 to 19 minutes each). Its antenna check then found 32 violations and two
reroutes of about 11 minutes each followed (1,068, 158, 109, 0, then 200, 15, 7, 0), after which no antenna
violation was left. The routed block has 6.35 m of wire and 863,368 vias.

The finish stage was run on the router's own database without the ECO stage (what ``make final ECO=0`` runs),
because the ECO's full reroute could not end within the working session (see below). The flow's final report,
with its own extraction:

.. code-block:: text

   finish report_wns
   wns max -1.47
   finish report_tns
   tns max -37.79
   max slew violation count 137
   max fanout violation count 6
   max cap violation count 134
   setup violation count 167
   hold violation count 65

Against the global route's -0.21 ns, the routed wires cost 1.26 ns. The three worst setup paths (drawn in orange
in ``runs/routed.png``, with the clock trunk nets in green) are ``u_kalman.steer_write[0]`` to
``u_nco0.pending_rate[12]`` (-1.47 ns, through a fanout buffer tree and a slew repair buffer) and two paths from
``u_regs.request_address[0]`` to ``u_regs.chain_word`` (-1.34 and -0.82 ns): the register bank is spread over both
sides of the window block.

The core tree itself came out slower routed than estimated: the core clock's test mux (``sg13g2_mux2_2``) drives
the 0.31 pF root net with a 0.97 ns slew, and the first trunk buffer after the tap chain drives 0.31 pF too; the
finish report's worst asynchronous path reaches its register clock pin at 3.79 ns.

The ECO on the routed database
------------------------------

``make final`` (ECO on) was started beside the finish stage with 5 threads. On the routed parasitics its repair
ended setup and hold clean with 272 new or resized cells:

.. code-block:: text

   eco: routed, slew 137, capacitance 134           worst slack max -1.47, min -0.28, tns -37.79
   eco: after repair_design, slew 2, capacitance 62 worst slack max -0.74, min -0.28, tns -9.22
   eco: after setup repair, slew 2, capacitance 59  worst slack max 0.06
   eco: after hold repair, slew 2, capacitance 59   worst slack max 0.06, min 0.05
   eco: 272 new or resized instances to legalise, 129786 locked
   eco: wires taken off 129335 nets

These figures are the repair's own, with the new nets estimated and not routed (``EST-0027`` warned that nets
without estimated parasitics were taken at the wire-load model). Its reroute of the whole block from the guides
then behaved like the first detailed route: 33,613 violations after the first pass (33,128 in the route stage), 28
minutes a full pass at 5 threads. It was stopped in its second pass, since it could not end with its antenna
rounds within the working session; no routed database of the ECO exists yet, and the ECO's result after routing
is not known.


Sign-off
--------

The full ``signoff run signoff/aude_pct.toml -j 8 --record`` was started on the finished database (commit
a0d6188 of the checkout, the pending list of run r07). Its check lines, as printed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        19 of 19 items passed, 130 s
   PASS  placement    3 of 3 items passed, 140 s
   FAIL  structure    7 of 8 items passed, 141 s
           fail pending/*: nothing fails under the pending row aude_pct:structure: remove the row
   OPEN  size         1 of 2 items passed, 142 s
   PASS  antenna      1 of 1 items passed, 286 s
   PASS  coverage     5 of 5 items passed, 335 s
   FAIL  crossings    7 of 8 items passed, 381 s
           fail pending/*: nothing fails under the pending row aude_pct:crossings: remove the row
   PASS  equiv        6 of 6 items passed, 406 s
   PASS  grid         7 of 7 items passed, 508 s
   PASS  macros       11 of 11 items passed, 637 s
   FAIL  parasitics   3 of 4 items passed, 792 s
           fail pending/*: nothing fails under the pending row aude_pct:parasitics: remove the row
   OPEN  electrical   10 of 19 items passed, 792 s
           fail slew/func/slow_1p08V_125C: 358 pins over; worst _356053_/B1 3.827 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 157 pins over; worst u_regs.rate[14]$_DFFE_PN0P_/Q 531.2 fF (at most 300)
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
   OPEN  slack        28 of 36 items passed, 808 s
           fail setup/func/slow_1p08V_125C: -2.3384 ns (at least 0), u_kalman.steer_write[0]$_DFF_PN0_/Q to
                u_nco0.pending_rate[12]$_DFFE_PN0P_/D; 493 of 33055 endpoints miss, by 218.5 ns in all
           fail hold/func/slow_1p08V_125C: -0.30128 ns (at least 0); 54 of 22064 endpoints miss
           fail hold/shift/slow_1p08V_125C: -2.7663 ns (at least 0), lane2_data[10] to u_lane2.storage[4][10]$_DFFE_PP_/D;
                545 of 22134 endpoints miss
           fail output_hold/shift/fast_1p32V_m40C: -0.001394 ns (at least 0); 4 of 132 endpoints miss
   PASS  corners      12 of 12 items passed, 816 s
   PASS  power        8 of 8 items passed, 1369 s
   PASS  exceptions   3 of 3 items passed, 1447 s
   PASS  constrained  19 of 19 items passed, 1448 s
   OPEN  clocks       20 of 25 items passed, 1448 s
           fail slew/func/typ_1p20V_25C: 462.97 ps (at most 150), u_kalman.pending[1]$_DFF_PN0_/CLK; 1 of 10918 pins over
           fail port_skew/shift/slow_1p08V_125C/ring_clk: 2.9288 ns (at most 1.2); 511 of 677 port registers over
   PASS  sdc          27 of 27 items passed, 1449 s
   PASS  rtl          6 of 6 items passed, 1714 s
   PASS  routing      6 of 6 items passed, 1939 s
   PASS  gatesim      22 of 22 items passed, 2083 s
   PASS  ir           2 of 2 items passed, 2168 s
   PASS  lvs          11 of 11 items passed, 2260 s
   OPEN  mutants      1 of 2 items passed, 2391 s

(the fail lines are shortened to their figures; the timing lines name the worst path.) Structure, crossings and
parasitics fail only because their pending rows from r07 no longer have a miss under them; the rows are removed
now, with the scan shift row. The pending list is brought to the r09 figures.

At this commit the run was still in its DRC check (the kit's KLayout decks, two of them over 90 minutes in), so
the drc, levels, goals, faults and record checks and the verdict line had not been printed, and the run ended
unfinished with the working session. It ran in a second checkout of the repository outside the project's usual
folder, where it found no locked limits to compare (``N/A lock``); an ``--only lock,design`` run on commit 328e857
passed the lock comparison (2 of 2 items).

The project's own checks (``scripts/own_checks.sh`` on the same database):

.. code-block:: text

   PASS floorplan (build/own_checks/floorplan.log)
   PASS four_state (build/own_checks/four_state.log)
   PASS scan_shift (build/own_checks/scan_shift.log)
   FAIL gray_bus (build/own_checks/gray_bus.log)
   FAIL clock_tree_slow (build/own_checks/clock_tree_slow.log)
   FAIL clock_tree_fast (build/own_checks/clock_tree_fast.log)
   FAIL capture_timing (build/own_checks/capture_timing.log)

   PASS scan chains: 8 chains of 1356 to 1371 flops, 10 lockup latches, every domain change behind one
   PASS chain 1: 1371 flops, 2 lockup latches, 1387 bits checked in each of 2 runs
   FAIL skew core_clk  1.350 ns (limit 0.6) over 10299 registers, arrival 3.220 to 4.570, mean 3.652
   FAIL insertion core_clk  4.570 ns (limit 2.7), SRAM clock pins included
   FAIL skew lane3_clk 0.538 ns (limit 0.5) over 129 registers, arrival 0.897 to 1.436, mean 1.328
   PASS skew ring_clk  0.029 ns (limit 0.8) over 103 registers, arrival 0.967 to 0.996, mean 0.985
     SRAM u_lag0.u_ram.u_mem/A_CLK                 arrival 3.558 ns, early offset 0.095 ns (about 1 intended)
     SRAM u_window1.u_even.u_mem/A_CLK             arrival 2.034 ns, early offset 1.618 ns (about 1 intended)
   FAIL skew core_clk  0.756 ns (limit 0.6) over 10299 registers, arrival 1.546 to 2.302, mean 1.756   (fast)
   FAIL bus lane2 read max 8.187 ns (limit 6.0)  spread 0.112 ns (limit 1.5)
   PASS bus lane2 write max 1.342 ns (limit 6.0)  spread 0.042 ns (limit 1.5)
   FAIL hold slow every path: worst slack -0.278 ns
   PASS setup slow every path: worst slack 14.937 ns

What r09 decides
----------------

- The floorplan of r08 and the repair at global route give a route with no overflow and timing within 0.21 ns at
  global route; the cost of routing is then 1.3 ns of setup and the slew and capacitance misses above, which the
  ECO stage is there to take back. The ECO stage's reroute takes as long as the route stage (about an hour and a
  half with its antenna rounds): it has to be run with more threads, or made to keep the unchanged nets' wires.
- The core tree's routed latency (4.57 ns against 2.20 ns estimated) is the largest miss: the tree stage's estimate
  does not see the routed trunk. The test mux at the pin drives the whole trunk through a ``sg13g2_mux2_2``; a
  strong buffer after the mux, and trunk buffers sized for the routed load, are the next changes to try, with the
  tree judged on a global route rather than on placement.
- The shift-mode hold misses at the port registers follow from the same latency: in shift every register is on
  ``ring_clk`` through the core trunk's tap, 2.9 ns later at the far registers than at the ring.
- The eight ``scan_in`` ports need a buffer between the pin and the first scan flop.


The full sign-off run, completed
--------------------------------

The whole ``signoff run signoff/aude_pct.toml -j 12 --record`` was run again on the same finished database, from the
project's own checkout at commit 9f870a8 (pending list of commit 328e857), and ran to its verdict in 3 hours 5
minutes, most of it the DRC check (11,047 s: the kit's main decks and its extra rules, the longest of them, the
front-end extra rules, run flat on one thread). Its check lines, as printed (fail lines shortened to their figures):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        19 of 19 items passed, 62 s
   PASS  structure    7 of 7 items passed, 137 s
   OPEN  size         1 of 2 items passed, 137 s
           fail cells: 1.1112e+05 cells (at most 93000), buffers and ties aside; 62000 planned
   PASS  placement    3 of 3 items passed, 185 s
   PASS  coverage     5 of 5 items passed, 201 s
   PASS  antenna      1 of 1 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  crossings    7 of 7 items passed, 348 s
   PASS  grid         7 of 7 items passed, 429 s
   PASS  macros       11 of 11 items passed, 490 s
   OPEN  mutants      1 of 2 items passed, 636 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  parasitics   3 of 3 items passed, 696 s
   OPEN  electrical   10 of 19 items passed, 697 s
           slew 358 pins (worst 3.827 ns), capacitance 157 pins (worst 531.2 fF), port_buffers: 8 scan_in ports
   OPEN  slack        28 of 36 items passed, 704 s
           setup/func/slow -2.3384 ns (493 endpoints); hold/func -0.30128 ns slow, -0.17376 ns typ,
           -0.13143 ns fast; hold/shift -2.7663 ns slow (545 endpoints); output_hold/shift/fast -0.001394 ns
   PASS  corners      12 of 12 items passed, 708 s
   PASS  gatesim      22 of 22 items passed, 932 s
   PASS  rtl          6 of 6 items passed, 1126 s
   PASS  power        8 of 8 items passed, 1160 s
   PASS  exceptions   3 of 3 items passed, 1293 s
   OPEN  clocks       20 of 25 items passed, 1293 s
           slew/func and shift/typ 462.97 ps at u_kalman.pending[1]$_DFF_PN0_/CLK (at most 150);
           port_skew/shift/ring_clk 2.9288 ns slow, 1.8555 ns typ, 1.2995 ns fast (at most 1.2)
   PASS  constrained  19 of 19 items passed, 1293 s
   PASS  sdc          27 of 27 items passed, 1294 s
   PASS  routing      6 of 6 items passed, 1512 s
   PASS  ir           2 of 2 items passed, 1514 s
   PASS  lvs          11 of 11 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 11047 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aude_pct (not signed off): 24 passed; open: mutants, size, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every failing check is on the pending list, so the verdict is OPEN: not signed off. By class: logic, size and
mutants; timing, slack, clocks and electrical; layout (drc, lvs, antenna, routing, grid, macros, placement), none.
The goals over every bench run: 3 cycles per output, largest lane-to-core latency 33,266 ps, spread 8,216 ps
(limit 8,333), no elastic slip, 359 cycles from dump to steering write. The figures are in ``runs/signoff.csv``,
which ``--record`` writes.
