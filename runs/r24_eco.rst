r24: release 1.1's ECO with the antenna diodes that the rounds strand put back beside their pins
================================================================================================

In run r23 the patch put an ``sg13g2_antennanp`` beside every SRAM input and every gate that an SRAM output drives,
and the three ECO rounds and ``eco-setup`` then buffered some of those nets behind new cells without moving the
diodes. The first round put the capture flop of ``u_lag0.u_ram.u_mem/A_DOUT[23]``, 314 um from the SRAM pin, behind
a new buffer beside the SRAM (``eco_limit_339137``) and left the flop's diode, ``eco_diode_78``, on the SRAM's net
317 um away, where it protected no gate. Sign-off's ``electrical`` check failed 4 of 19 items: that pin drove
75.46 fF at the slow corner and 68.08 fF at the typical one against its limit of 64 fF, in ``func`` and ``shift``.
SRAM inputs that a round put behind a buffer had also left their diodes on the driver's side.

Run r24 adds a step after the last round that puts every such diode back beside a pin that wants one, and signs off
the result. It ran at commit 18c0ac8 in the working build, which held run r23's steps: release 1.0's final database
rebuilt byte for byte (``6_final.odb`` ``ba623f39...``) and the ECO's steps up to the last round, built at commit
9d3a269. Their inputs are the same at 18c0ac8, so make kept them, and ran the new step and the finish, with 12
threads each.

The change
----------

``flow/eco_diodes.tcl`` (``make eco-diodes``) runs between the last round and the finish, on the last round's
database:

- the pins that want a diode are taken again from the netlist as it now is: every connected SRAM input and every
  gate input that an SRAM output drives (1,756 pins);
- a patch diode (``eco_diode_<n>``) is stranded when no such pin of its net lies within 80 um of it;
- every such pin without a diode of its net within 80 um takes the nearest stranded diode, or a new one, drawn
  beside it (an SRAM pin's just outside the macro's edge), and stranded diodes left over are removed;
- the moved and new diodes are legalised with every other cell locked, and the step fails if any such pin is then
  still without a diode of its net within 80 um;
- the nets that the diodes leave or join are routed again under the incremental global route of the ECO rounds,
  with the clock trunks, and the router's antenna repair runs after the detailed route, as in every round.

The reach is 80 um, not the 50 um of the trial step of run r23. On run r23's last round, the patch's legalisation
had put 26 diodes 50 to 65 um from the SRAM pins that they protect, since the rows stop about 21 um short of each
SRAM and fill up at its pins (pins 27 to 29 of ``u_window0.u_even.u_mem`` above all), while every diode that a round
had stranded lay 235 um or more from any such pin of its net. With a reach of 50 um the step moved those 26
diodes as well, legalisation left 24 of them beyond 50 um again, and the step failed its own check.

A first version routed the changed nets globally on their own, as ``flow/eco_route.tcl`` does, and then ran the
antenna repair: check_antennas found 2 nets, and ``repair_antennas`` stopped with signal 11 in the global router
(``GlobalRouter::addDirtyNet``). Under the incremental global route the same edits routed with no antenna
violation.

Result of the step
------------------

.. code-block:: text

   eco_diodes: 1756 pins that want a diode; 1752 patch diodes, 10 of them stranded more than 80 um from every such pin of their net
   eco_diodes: 10 pins without a diode of their net within 80 um; 10 stranded diodes moved beside them, 0 new, 0 stranded diodes removed, 18 nets to route
   eco_diodes: 18 nets to route, wires taken off 18 of them and off 23 clock trunk nets
   eco_diodes: 0 rounds of antenna repair, no violation left
   eco_diodes: 41 nets rerouted, 441 s

The router ended without a violation (711, 22, 3 and 0 after its passes), and check_antennas found none. The ten
diodes that moved, with the pin of their net that each now lies beside, read from the step's database:

==================  =======================================  ========  ======================================
Diode               Now beside                               Distance  Was on
==================  =======================================  ========  ======================================
``eco_diode_78``    ``eco_limit_339137/A``                   3.5 um    the same net, 286 um from that pin
``eco_diode_68``    ``eco_limit_439138/A``                   3.0 um    the same net, 235 um from that pin
``eco_diode_41``    ``u_lag0.u_ram.u_mem/A_DIN[11]``         23.4 um   ``net28202``, without such a pin
``eco_diode_518``   ``u_window0.u_even.u_mem/A_DIN[7]``      33.0 um   ``net35569``, 512 um from such a pin
``eco_diode_428``   ``u_window0.u_even.u_mem/A_DIN[12]``     36.5 um   ``net35681``, 519 um from such a pin
``eco_diode_464``   ``u_window0.u_even.u_mem/A_DIN[10]``     31.3 um   ``net35689``, 511 um from such a pin
``eco_diode_1703``  ``u_window1.u_odd.u_mem/B_ADDR[1]``      37.3 um   ``farrow_odd_address[10]``, without one
``eco_diode_935``   ``u_window0.u_odd.u_mem/A_DIN[3]``       43.6 um   ``net38183``, 523 um from such a pin
``eco_diode_917``   ``u_window0.u_odd.u_mem/A_DIN[4]``       36.8 um   ``net35583``, 516 um from such a pin
``eco_diode_899``   ``u_window0.u_odd.u_mem/A_DIN[5]``       42.7 um   ``net35579``, 522 um from such a pin
==================  =======================================  ========  ======================================

Two of the ten were on the SRAM outputs' own nets, at the far end of the wire; the other eight were on nets from
which a round had taken the SRAM pin behind a new buffer (``eco_limit_net_*``), and now sit on the SRAM pin's new net.
After the step, every one of the 1,752 patch diodes lies within 65 um of an SRAM pin or an SRAM-driven gate of its
net; 1,706 of them lie within 45 um, and the other 46 beside SRAM pins where the rows are full.

The net of ``u_lag0.u_ram.u_mem/A_DOUT[23]`` now holds the SRAM pin, ``eco_limit_339137/A`` and ``eco_diode_78``,
the buffer and the diode 3.5 um apart and 61 um from the SRAM pin. On sign-off's slow-corner parasitics (OpenSTA's
``report_net`` on the final database) the pin drives 17.4 fF, 12.7 fF of it wire, against its limit of 64 fF (run
r23: 75.46 fF); the same for ``A_DOUT[22]``, whose diode also moved, gives 22.2 fF.

Steps
-----

======================  ==========  ==========  ====================================================================
Step                    r23 (s)     r24 (s)     Result of r24
======================  ==========  ==========  ====================================================================
cone comparison         551         kept        run r23's patch
patch                   42          kept        3,249 cells added, 939 removed, 4,398 nets to route
reroute                 584         kept        4,417 nets rerouted
round 1, round 2        1,783       kept        -0.33 ns, then +0.02 ns
                        1,580
``eco-setup``           427         kept        one buffer beside ``_304361_``
round 3                 1,056       kept        +0.12 ns
diodes                  none        447         10 diodes moved, 41 nets rerouted, no antenna violation
finish                  443         431
======================  ==========  ==========  ====================================================================

``make eco-layout`` counts 3,339 cells added against release 1.0's final database, 1,787 of them antenna diodes,
932 removed, 26 resized, 14 moved, 1,552 new nets, 4,038 released nets routed differently and 932 removed. The
frozen table is unchanged (``scripts/eco_frozen.py``: the same 932 removed cells).

Sign-off
--------

``signoff run -j 10 --record`` of ``signoff/aude_pct_eco.toml``, every check, started at 01:59 UTC on the final
database beside the rest of a first ``make signoff`` at commit 18c0ac8 (whose own ``signoff run`` stopped at once,
since the tool writes no record in a run at the release bars), ended at 04:05 UTC:

.. code-block:: text

   PASS  lock, design, bench (20 of 20), size, structure, antenna, crossings, grid, placement, equiv, macros,
         coverage, parasitics, corners, frozen, exceptions, constrained, clocks, sdc, routing, rtl, gatesim (24 of 24),
         power, lvs (11 of 11), ir
   PASS  electrical   19 of 19 items passed, 428 s
   PASS  slack        36 of 36 items passed, 434 s
   PASS  drc          3 of 3 items passed, 6786 s   (862 KLayout rules, the kit's main and extra ones)
   OPEN  mutants      1 of 2 items passed, 1059 s   (25 of 30 caught; the tool: row of signoff/pending)
   FAIL  goals        10 of 12 items passed          (nets_rerouted 6567, at most 5850, a listed miss; and the
                                                      pending row of cells_added, under which nothing failed)
   SIGNOFF FAIL aude_pct_eco (not signed off): 28 passed; failed: goals; open: mutants

- ``electrical``: the worst capacitance is ``u_lag0.u_ram.u_mem/A_DOUT[12]`` at 57.64 fF (slow), 51.99 fF (typical)
  and 46.4 fF (fast) against 64 fF; the worst slew ``u_window1.u_even.u_mem/A_DIN[26]`` at 0.5791 ns against
  0.5952 ns (slow); fanout at most 8.
- ``slack``: setup +0.114 ns (``func``, slow corner, ``u_regs.request_address[1]`` to ``u_regs.chain_word[44]``),
  hold +0.054 ns (``func`` and ``shift``, fast corner); run r22's sign-off: +0.102 ns and +0.054 ns.
- ``goals``: sign-off's ``cells_added`` is 1,552 against 2,950 and ``cells_removed`` 932 against 1,800, since it
  leaves antenna diodes out; the pending row of ``cells_added``, which run r23 had added from ``make eco-layout``'s
  count with the diodes, failed as a row under which nothing fails, and is gone. ``nets_rerouted`` is 6,567 against
  the ECO's own bound of 5,850 (run r22, before the diodes: 4,661), and stays listed as a miss.
- Recorded figures (``runs/signoff.csv``): cell area 1,777,658 um2, wire length 5,952,980 um, power 88.67 mW.

The antenna check of the GDS (``make eco-antenna``, 32 min on 4 threads, beside the sign-off run) passes:

.. code-block:: text

   antenna_gds: PASS, 0 nets (0 gates) above the limit of 200 on the metal layers, 0 of them above 220; 0 markers of other rules

The own checks pass (Gray buses at most 3.253 ns, spread at most 0.118 ns), the cone check of the final netlist finds
0 of 23,515 endpoints that differ, the views and their checks pass, and the worst functional crossing is 2.235 ns.

``make signoff`` at commit b7eef2a, which holds the recorded figures, ran from a clean checkout (``git status``
empty) on the same build folder, 04:05 to 04:38 UTC. Every step up to the finish kept its database, since no input
had changed; its run at the release bars took 22 minutes, and the antenna check of the GDS beside it 32:

.. code-block:: text

   sign-off at the release bars: SIGNOFF FAIL aude_pct_eco (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults
   ECO cone check: eco_cones: PASS, 23515 endpoints compared, 0 differ in function, 0 new registers in the synthesis
   own checks: PASS
   hand-off views: views: PASS, build/views from /work/main/build/eco/layout
   crossing report and layout picture: exit 0
   antenna ratios of the GDS: antenna_gds: PASS, 0 nets (0 gates) above the limit of 200 on the metal layers, 0 of them above 220; 0 markers of other rules
   kit's extra DRC rules: passed on this layout in run r24 (6_final.gds equal but for its dates)

At the release bars nothing may be open, so the two items of ``signoff/pending`` fail: ``mutants`` (25 of 30 again)
and ``goals`` (``nets_rerouted`` 6,567 against 5,850). ``record`` passed, 21 of 21 figures within 2% of the
recording run's, and every other check passed, DRC with the kit's main rules among them. The crossing report, pin
table and layout picture were generated from this database by this run.

Not run
-------

``make signoff`` ran on the working build, which held run r23's rebuild of release 1.0 and its ECO steps; a
``make signoff`` from an empty build folder, which rebuilds release 1.0 and the whole ECO (over six hours), has not
run on this flow. No second build of the ECO's steps compared its databases with these.
