r09e: the ECO stage on r09's routed database, end to end
========================================================

Run r09e takes run r09's routed database (``5_4_routed.odb``, flow of commit a1646ff on the frozen RTL 904e68c) and
runs the ECO stage (``flow/eco.tcl`` as in commit 9f870a8) and the finish stage on it: ``make final ECO_THREADS=6``
in a copy of r09's build folder. It is the first time the ECO stage ran to its end.

The ECO stage
-------------

Its repair figures are the same as in r09 (the stage is repeatable), then the whole block was routed again from the
guides (every signal wire is taken off, see ``flow/eco.tcl``):

.. code-block:: text

   eco: routed, slew 137, capacitance 134           worst slack max -1.47, min -0.28, tns -37.79
   eco: after repair_design, slew 2, capacitance 62 worst slack max -0.74
   eco: after setup repair, slew 2, capacitance 59  worst slack max 0.06
   eco: after hold repair, slew 2, capacitance 59   worst slack max 0.06, min 0.05
   eco: 272 new or resized instances to legalise, 129786 locked
   eco: wires taken off 129335 nets
   [INFO DRT-0199]   Number of violations = 0.        (after the routing passes)
   [INFO ANT-0002] Found 33 net violations.           (then two antenna rounds, none left)
   eco: after routing
   worst slack max -0.30
   worst slack min -0.05
   tns max -1.03
   eco: after routing, slew 6, capacitance 56

The stage took 2 hours 19 minutes on 6 threads beside other runs, the finish stage 20 minutes more.

Sign-off on the result
----------------------

``signoff run signoff/aude_pct.toml --only slack,clocks,electrical`` and ``--only routing,antenna`` (separate output
folders) on r09e's finished database; these are partial runs, not a full sign-off:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
           slew/func/slow 44 pins over, worst 3.174 ns; capacitance/func/slow 72 pins over, worst 435.6 fF;
           port_buffers: the 8 scan_in ports (unchanged by the ECO)
   OPEN  slack        30 of 36 items passed
           setup/func/slow -1.0047 ns, u_kalman.steer_write[0] to u_nco0.pending_rate[14]; 170 of 33056 endpoints
           hold/func/slow -0.010217 ns (2 endpoints), hold/func/fast -0.036038 ns (3 endpoints)
           hold/shift -2.7828 ns slow, -1.8323 ns typ, -1.3524 ns fast (493 to 503 endpoints, port registers)
   OPEN  clocks       20 of 25 items passed
           slew/typ 389.73 ps at u_kalman.pending[1]$_DFF_PN0_/CLK; port_skew/shift/ring_clk 2.9417 ns slow
   PASS  antenna      1 of 1 items passed

Against r09 without the ECO (sign-off's figures): setup -2.34 to -1.00 ns and 493 to 170 endpoints, functional hold
-0.30 to -0.04 ns, slew misses 358 to 44, capacitance misses 157 to 72. The ECO's own estimate (+0.06 ns) was 1.06 ns
better than sign-off reads: it estimates the nets it changed from placement, and the reroute moves others. The shift
hold misses and the clock misses come from the tree, which the ECO does not touch (run r10 rebuilds it). The clock
slew at ``u_kalman.pending[1]`` fell from 463 to 390 ps only because the reroute changed its net.

The full sign-off run was not repeated on r09e, so r09 (without the ECO) remains the run of the sign-off verdict.

The ECO's layout breaks the minimum-area rules
----------------------------------------------

Sign-off's routing check on r09e's database fails where r09's passed (6 of 6 items):

.. code-block:: text

   FAIL  routing      5 of 9 items passed, 1779 s
           fail rules/Metal_Spacing/Metal2: 31
           fail rules/Min_Area/Metal2: 17352
           fail rules/Min_Area/Metal3: 1426
           fail rules/Min_Area/Metal4: 485

The ECO's reroute, in its own OpenROAD session, left out the small patches that the flow's router stage adds for
the minimum-area rules (r09's DEF has such ``RECT`` patches on its nets, r09e's has none, and its DEF is 1.09
million lines against 2.57 million). The cause inside the ECO session was not found in this run. Until it is, the
ECO stays out of the default build: ``make final`` finishes the router's own database, and ``make final ECO=1``
runs the ECO first.
