r10: the clock tree rebuilt, global route with the fitted layer capacitance
===========================================================================

Run r10 starts from the placed database of run r09 (same frozen RTL 904e68c and the same flow up to placement) and
takes it again from the clock-tree stage, with the flow of commits 4ed0e2f, 2f717a9 and cf861c1 (merged in db512a2) and the antenna-repair change of this
record's commit.

Changes
-------

- ``flow/cts_pre.tcl``: a ``sg13g2_buf_16`` (``u_core_clk_root_buffer``) stands beside the core clock mux and drives
  the root net. In r09 the mux (``sg13g2_mux2_2``) drove 0.31 pF at 0.97 ns of slew, and pin to first tree buffer
  output took 1.48 ns at the slow corner (sign-off's report).
- ``flow/cts_pre.tcl``: the A1 inputs of the ring and lane test muxes leave the tree before it is built. In r09 the
  tree builder took them as macro sinks and balanced them with chains of 30 and 31 delay buffers
  (``delaybuf_0`` to ``delaybuf_29`` and ``delaybuf_35`` to ``delaybuf_65``), and ``cts_post.tcl``, which searched
  only below the net that each pin was on, hung the test clocks at the ends of those chains: in shift the lane port
  registers saw the clock at 7.03 ns against a mean of 4.10 ns (sign-off's port skew, 2.93 ns).
- ``flow/cts_post.tcl``: the test clock taps are chosen from the whole tree below its root; the SRAM early offset
  asked for is 1.0 ns (1.5 ns gave 1.46 to 1.62 ns in r09); a register more than 150 um from the buffer that drives
  its clock net, on a net that also drives tree buffers, moves to the nearest leaf net of the same tree with fewer
  than 8 loads, if that leaf's buffer is nearer (r09: ``u_kalman.pending[1]`` 730 um below its level-7 buffer, 463 ps
  of clock slew at the typical corner).
- ``flow/cts_pre.tcl``: each ``scan_in`` port gets a ``sg13g2_buf_4`` beside its pin (sign-off's port_buffers check).
- ``flow/grt_pre.tcl``: Metal4 and Metal5 capacitance of the global route's estimate from a least-squares fit of r09's
  extracted wire capacitance to its routed lengths by layer (``scripts/layer_cap_fit.py``):

  .. code-block:: text

     nets fitted: 21950
     Metal2: 0.1535 fF/um extracted, 0.1691 fF/um in the platform's estimate
     Metal3: 0.1756 fF/um extracted, 0.1828 fF/um in the platform's estimate
     Metal4: 0.1854 fF/um extracted, 0.1665 fF/um in the platform's estimate
     Metal5: 0.1875 fF/um extracted, 0.0857 fF/um in the platform's estimate

- ``flow/grt_pre.tcl``: the antenna repair at global route lets a residual overflow through, as the global routes of
  the stage do; should the global route still be missing when the flow estimates from it, the design is routed again.
- ``scripts/clock_tree.tcl``, ``gray_bus.tcl``, ``capture_timing.tcl``: the clocks are propagated ahead of estimated
  parasitics (see below).

The clock script read the tree short before routing
---------------------------------------------------

The placement and global-route estimates give a clock net its wires only while its clock is propagated. The
project's clock script estimated first and propagated after, so before routing the tree's nets carried their pin
capacitance alone: on r10's tree database it read 2.106 ns of mean register arrival, against 2.997 ns in the flow's
own session and 3.195 ns once the clocks were propagated first. The figures that earlier records give for the tree
before routing (r06 to r09, for example r09's 0.559 ns of skew and 2.197 ns of insertion) are therefore too low;
figures read on extracted parasitics (``SPEF``), as after routing, were not affected.

Clock trees
-----------

.. code-block:: text

   cts_pre: 10 SRAM clock pins taken off the tree
   cts_pre: 5 test clock mux inputs taken off the tree
   cts_pre: u_core_clk_root_buffer drives core_clk_root beside the mux
   cts_pre: 8 scan inputs buffered
   [INFO CTS-0011]  Clock net "core_clk_root" for macros has 5 sinks.
   cts_post: u_ring_clk_mux.u_mux/A1 on sram_clock_tap_2_4_clock through 3 repeaters, target 2.346 ns
   cts_post: u_lane0_clk_mux.u_mux/A1 on delaynet_3_core_clk through 5 repeaters, target 1.864 ns
   cts_post: u_lane1_clk_mux.u_mux/A1 on test_clock_tap_7_5_clock through 2 repeaters, target 1.836 ns
   cts_post: u_lane2_clk_mux.u_mux/A1 on delaynet_2_core_clk through 5 repeaters, target 1.773 ns
   cts_post: u_lane3_clk_mux.u_mux/A1 on test_clock_tap_9_4_clock through 3 repeaters, target 1.784 ns
   cts_post: 21 stray sinks moved to leaf nets
   cts_post: u_window0.u_even.u_mem/A_CLK arrival 2.068 ns, 0.930 ns ahead of the mean register arrival 2.997 ns
   cts_post: u_lag0.u_ram.u_mem/A_CLK arrival 2.614 ns, 0.384 ns ahead of the mean register arrival 2.997 ns
   [INFO RSZ-0032] Inserted 527 hold buffers.
   worst slack max 0.05
   worst slack min 0.05

The tree builder now sees 5 macro sinks (the clock gates) on the root net instead of 10, and the delay buffer chains
of the test inputs are gone. The capture-mode hold repair found 61 endpoints (worst -0.17 ns) and ended at 0.05 ns
with 63 buffers (r09: 58 endpoints, worst -2.54 ns, 325 buffers). The project's clock script on the tree database
(placement parasitics, slow corner, clocks propagated first):

.. code-block:: text

   FAIL skew core_clk  0.854 ns (limit 0.6) over 10299 registers, arrival 2.882 to 3.736, mean 3.195
   FAIL insertion core_clk  3.736 ns (limit 2.7), SRAM clock pins included
   PASS skew lane0_clk 0.111 ns (limit 0.5) over 129 registers, arrival 1.197 to 1.309, mean 1.285
   PASS skew lane3_clk 0.045 ns (limit 0.5) over 129 registers, arrival 1.366 to 1.411, mean 1.400
   PASS skew ring_clk  0.053 ns (limit 0.8) over 103 registers, arrival 0.959 to 1.012, mean 0.989
     SRAM u_lag0.u_ram.u_mem/A_CLK                 arrival 2.747 ns, early offset 0.448 ns (about 1 intended)
     SRAM u_lag1.u_ram.u_mem/A_CLK                 arrival 2.641 ns, early offset 0.554 ns (about 1 intended)
     SRAM u_window0.u_even.u_mem/A_CLK             arrival 2.174 ns, early offset 1.022 ns (about 1 intended)
     SRAM u_window1.u_odd.u_mem/A_CLK              arrival 2.117 ns, early offset 1.078 ns (about 1 intended)

The root buffer and the removed chains take about 0.45 ns off the core tree, but it is still a binary tree of 10 to
12 levels of ``sg13g2_buf_16`` below its clock gates (about 0.13 ns a level), so insertion delay stays over the
2.7 ns limit; the tree's depth, not its wires, is what remains to be cut.

Global routing and its repair
-----------------------------

The first global route had no overflow (8.44 m). With the fitted capacitance the repair found 141 slew and 150
capacitance violations (268 buffers in 275 nets, 78 cells resized), then 656 setup endpoints (434 buffers, 484
cells resized, ending at -0.070 ns with 2 endpoints) and 523 hold endpoints (159 buffers); it took 1,134 s. The
incremental routes after it left congestion (``GRT-0115``); the stage's last congestion report lists one vertical
edge over its capacity by one track, at (1274.4, 1180.8) to (1281.6, 1188.0) um, near the die's centre line.
The antenna repair then ended with none left (167, 62, 6, 0; 130 jumpers and 88 diodes).

The first attempt of the stage stopped after 41 minutes: once the antenna repair had rerouted its nets with the
edge overflowing, the global route was gone, and the flow's estimate stopped on ``EST-0005``. The antenna repair now
lets the overflow through as the stage's global routes do, and the second attempt ended.

The flow's report at the end of the stage, on its estimate after the antenna repair:

.. code-block:: text

   wns max -4.85
   tns max -127.76
   max slew violation count 115
   max cap violation count 27
   setup violation count 100

This is 4.8 ns worse than the repair's own end, and the worst path crosses a ``sg13g2_nand4_1`` that the estimate
gives 0.40 pF. A fresh full global route of the same database (a separate session with the same layers and
capacitance) reads -1.59 ns with 35 slew misses, and that net 0.088 pF; from placement the database reads
+0.04 ns with 15 slew misses. The global route's estimate of this block therefore moves by several nanoseconds with
the route's detours, which a repair at global route cannot rely on.

Detailed routing
----------------

Detailed routing started on that global route, since the repair itself had ended at -0.07 ns with one overflowing
edge left. The router (6 threads, beside other runs) reached no violation in its fifth pass (33,486, 10,708, 9,842,
104, 0), its antenna check found one net, and one reroute cleared it (874, 99, 54, 0); no antenna violation was left.
The routed block has 6.40 m of wire and 857,712 vias (r09: 6.35 m, 863,368). The stage took about 1 hour 55
minutes. The finish stage then ran on the router's database without the ECO (``make final ECO=0``).

The flow's final report (its own extraction):

.. code-block:: text

   wns max -3.76
   tns max -99.72
   max slew violation count 97
   max fanout violation count 9
   max cap violation count 37
   setup violation count 71
   hold violation count 0

Checks on the routed block
--------------------------

``signoff run signoff/aude_pct.toml --only slack,clocks,electrical`` on r10's finished database (a partial run,
not a full sign-off), fail lines shortened to their figures:

.. code-block:: text

   OPEN  electrical   7 of 19 items passed
           slew/func/slow 126 pins over, worst _337480_/D 7.141 ns; capacitance/func/slow 54 pins over, worst
           place35091/X 910.8 fF
   OPEN  slack        32 of 36 items passed
           setup/func/slow -4.7445 ns, u_regs.step[12] to u_farrow0.step[11]; 147 of 33052 endpoints miss
           hold/shift/slow -0.34362 ns, scan_in[3] to u_lag0.g_lag[4].chain_next[4]/SCD; 5 endpoints
           hold/shift/typ -0.23686 ns (19 endpoints), hold/shift/fast -0.2307 ns (101 endpoints), from scan_in
   FAIL  clocks       25 of 26 items passed, 869 s
           fail pending/*: nothing fails under the pending row aude_pct:clocks: remove the row

Functional hold and output hold pass now, and the shift hold misses of r09 at the lane and ring port registers
(-2.77 ns, 545 endpoints) are gone; what is left in shift starts at the ``scan_in`` ports, whose new buffers are
not held back enough for the shift budget. The port_buffers item passes. Every clocks item passes: in shift the ring_clk port registers stay within the
1.2 ns port skew (r09: 2.93 ns), and no register clock pin is over the clock slew limit (r09: 463 ps); the check
failed only on the pending row of r09's misses, which is removed now, as is the Gray-bus row. Setup is worse than r09's: the worst path
is the one that the global route's final estimate had shown (``_337478_``, a ``sg13g2_nand4_1``, into
``_337480_/D`` at 7.1 ns of slew): the router followed the guides written after the antenna repair.

The project's clock script (extracted parasitics, slow corner):

.. code-block:: text

   FAIL skew core_clk  1.235 ns (limit 0.6) over 10299 registers, arrival 2.728 to 3.963, mean 3.161
   FAIL insertion core_clk  3.963 ns (limit 2.7), SRAM clock pins included
   PASS skew lane0_clk 0.122 ns (limit 0.5) over 129 registers, arrival 1.186 to 1.309, mean 1.282
   PASS skew lane1_clk 0.025 ns (limit 0.5) over 129 registers, arrival 1.310 to 1.335, mean 1.325
   PASS skew lane2_clk 0.021 ns (limit 0.5) over 129 registers, arrival 1.364 to 1.385, mean 1.379
   PASS skew lane3_clk 0.032 ns (limit 0.5) over 129 registers, arrival 1.361 to 1.393, mean 1.384
   PASS skew ring_clk  0.023 ns (limit 0.8) over 103 registers, arrival 0.966 to 0.988, mean 0.978
     SRAM u_lag0.u_ram.u_mem/A_CLK                 arrival 2.812 ns, early offset 0.349 ns (about 1 intended)
     SRAM u_lag1.u_ram.u_mem/A_CLK                 arrival 2.668 ns, early offset 0.493 ns (about 1 intended)
     SRAM u_window0.u_even.u_mem/A_CLK             arrival 2.224 ns, early offset 0.937 ns (about 1 intended)
     SRAM u_window1.u_odd.u_mem/A_CLK              arrival 2.154 ns, early offset 1.006 ns (about 1 intended)

Against r09 routed: core skew 1.350 to 1.235 ns, insertion 4.570 to 3.963 ns, mean 3.652 to 3.161 ns; lane skew
0.524 to 0.538 ns to at most 0.122 ns; window SRAMs 0.94 to 1.01 ns early (r09: 1.46 to 1.62). The Gray-bus script
(extracted parasitics) passes all eight buses: launch to first stage at most 4.412 ns (lane1 read; r09: 8.19 ns),
spread at most 0.641 ns. The fast-corner clock run, the capture-mode hold check, the floorplan check, the
four-state and scan shift simulations and the full sign-off run were not run on r10.
