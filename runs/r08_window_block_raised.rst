r08: the window block raised
============================

Run r08 takes the frozen RTL (commit 904e68c) through the flow of commit 817dbb4 from the floorplan to detailed
routing. It answers the detours of run r07; the ECO on r07's routed database was tried beside it.

Why r07 missed by 22 ns
-----------------------

The worst path of r07 (``u_kalman.product_low[29]`` to ``u_kalman.term[13]``) ran through four small gates whose
nets carried 0.44 to 0.57 pF. Their pins lie within 170 um of each other, at the corner between the keep-out and
the lower window row, yet the first of them (``_102890_``) had 2,688 um of routed wire: its guide climbs the west
edge of the window block, crosses above the upper row and comes back down the column gap. ``scripts/route_detours.py``
on r07's routed database:

.. code-block:: text

   routed 7.098 m, half perimeter 6.141 m, ratio 1.156
   nets over 300 um of excess: 634, excess 1.063 m
        4215      4581      367 net36591 (1263, 612)
        4161      4728      567 net29466 (322, 578)

The congestion reports of r07's global route put the overflow of its early rounds over the SRAMs and in the strip
between the keep-out and the lower window row: that strip was 42 um tall (one channel above the keep-out), the lower
row's pins face it, and it was the only way from the lane region west of the block to the south band. 163 nets joined
those two regions through it; the global router cleared its overflow by sending them, and the nets pushed aside,
round the whole window block.

Changes
-------

- ``flow/macros.tcl``: the window block stands 140 um above the keep-out (``south_strip``), the lower row at
  y = 710.6 um instead of 612.4 um (a strip of 141.1 um). The band north of the block keeps 503 um, the band south
  of it 696 um.
- ``flow/config.mk``: tree repeaters every 200 um instead of 100 um (``CTS_BUF_DISTANCE``). In r07 the core tree
  had 22 sg13g2_buf_16 stages of about 0.12 ns each, most driving under 60 fF.
- ``flow/cts_post.tcl``: a tree net with more than eight loads is split behind buffers of eight loads each; the
  four lane roots (fanout 16 in r07) are split.
- ``flow/grt_pre.tcl``: the 9 trunk nets keep the double-width, double-spacing rule; the tree builder's own rule is
  taken off its 77 nets.

Results
-------

Placement ended at +0.429 ns of setup slack after the flow's repair on the legal placement (29 endpoints failing
before it). The clock script on the tree database (placement parasitics, slow corner):

.. code-block:: text

   PASS skew core_clk  0.427 ns (limit 0.6) over 10299 registers, arrival 1.644 to 2.070, mean 1.931
   PASS insertion core_clk  2.070 ns (limit 2.7), SRAM clock pins included
   PASS skew lane0_clk 0.489 ns (limit 0.5) over 129 registers, arrival 0.636 to 1.125, mean 1.031

against 0.458 ns and 2.671 ns in r06. The window SRAMs came 1.01 to 1.12 ns ahead of the register mean; the lag
SRAMs, behind their clock gates, 0.15 and 0.25 ns.

The global route had no overflow with the trunk rule on (the r07 attempts with the rule had stopped): 8.61 m of
wire, Metal2 53.3%, Metal3 56.4%, Metal4 12.3%, Metal5 17.1%. Without the repair at global route, the flow's report
on it read -2.33 ns of setup over 350 endpoints (TNS -159.16 ns), 116 slew and 81 capacitance misses. Run r09 took
the same placement with the repair at global route. Detailed routing of r08 was started on that unrepaired route
and reached no violation (32,713 after the first iteration, 11,739 after the second, 2 before the last); the run was cut
off in its antenna rounds, so r08 has no routed database and no figures after routing.

The core clock's test mux sat at (839.5, 684.2) um, 1.4 mm from the ``core_clk`` pin at the north centre: the placer
put it near the middle of the core clock's sinks, and the pin's net carried 0.37 pF into it. The architecture puts
the mux beside the pin; run r09 fixes it there.

The ECO on r07's routed database
--------------------------------

``flow/eco.tcl`` was first tried on a copy of r07's final database: extraction, ``repair_design``, setup and hold
repair, legalisation of the new and resized cells only, the changed nets' wires taken off, incremental global
route, detailed route.

.. code-block:: text

   eco: routed, slew 992, capacitance 281             worst slack max -19.40, min -1.27
   eco: after hold repair, slew 257, capacitance 88   worst slack max -9.08, min 0.05
   eco: 2887 new or resized instances to legalise, 128972 locked

Repair could not undo the detours (``RSZ-0075 makeBufferedNet failed`` on the worst path's drivers). The detailed
router then stopped on wires of untouched nets that end on an extended point (``DRT-1010 Unsupported
non-orthogonal wire``, 1,951 such nets in r07); with those nets' wires taken off too, its first pass counted 811,306
violations at 80% and the try was stopped. The ECO now takes every signal wire off after the repair and routes the
block afresh from the guides (commit 771e89a).
