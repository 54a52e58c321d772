r15: release 1.1, the functional ECO on release 1.0's layout (first run)
========================================================================

Run r15 is the first run of release 1.1's ECO. It rebuilds release 1.0's layout from the release's flow, patches the
RTL and the bench (``eco/rtl.patch``, ``eco/tb.patch``), resynthesises the patched RTL with the release's synthesis,
copies the changed registers' fan-in cones into release 1.0's final database and repairs it with the release's ECO
rounds. It was built in steps (``make final``, then the ECO targets one by one) and not by one ``make signoff``, and
its sign-off is a partial run on the first ECO round's database. It is not a release run.

Release 1.0 rebuilt
-------------------

``make final`` in a checkout of b24fce2 with an empty build folder (the flow files are those of release 1.0, commit
164a7bd) ran from 17:13 to 20:11 UTC, 2 h 58 min, against run r14's 2 h 57 min. Its ``6_final.odb`` has run r14's
SHA-256, ba623f39fa4cebc990ba352c04783192323c5a1756d585a6323f490ca330b199, so release 1.0 still rebuilds byte for byte,
and the ECO starts from exactly the released database. ``make release-check`` compares the two.

=========================================  ===========
Stage                                      End (UTC)
=========================================  ===========
synthesis                                  17:15
floorplan                                  17:16
global placement                           17:24
detailed placement and repair              17:33
clock-tree stage                           17:44
global route with repair                   18:02
detailed route                             18:42
ECO rounds 1, 2 and 3                      19:08, 19:40, 20:00
finish                                     20:10
=========================================  ===========

The tests on both RTLs
----------------------

Each fix has a directed test that fails on release 1.0's RTL and passes on the patched RTL. ``make eco-src`` applies
both patches to a copy under ``build/eco/src``, and ``make eco-src ECO_RTL=0`` applies only the bench patch, on release
1.0's RTL. The main bench runs in ``signoff run signoff/aude_pct_eco.toml --only lock,design,bench``, the stress run
``+test=slip`` inside the coverage and mutants checks.

==========================================  ==========================================================  ==========================
Test                                        Release 1.0's RTL                                           Release 1.1's RTL
==========================================  ==========================================================  ==========================
``+test=core_reset``, start below one       BENCH FAIL: chain 1 with START_POS 00200000 started on      BENCH PASS: start on lane
sample (fix 1)                              lane sample 0 with 3 samples written, expected lane         sample 64, POS 00400000,
                                            sample 64                                                   1,439 replicas checked
``+test=slip`` (stress bench, fix 2)        BENCH FAIL: chain 0 sent the beat of lane sample 1228,      BENCH PASS: 24 slips, one
                                            from before its slip at sample 1229 (seeds 16 to 20)        lane reset, one cleared
                                                                                                        lane_en
``+test=core_reset``, core resets across    pass: before the window 6 dropped and 0 completed, in it    the same
a read (finding 19)                         5 and 16, after it 0 and 5
``+test=core_reset``, ``lane_in_reset``     pass: read as 1 after core edges 1 to 5 in 0, 0, 4, 4 and   the same
rise (finding 20)                           4 of 4 lane resets
four-state simulation, ``START_POS``        FAIL: 1,456 of 2,647 ``cancel0_data`` beats unknown, 2,919  PASS: no output unknown,
0x00200000 and 0                            Farrow reads of unwritten words                             no unwritten Farrow read
==========================================  ==========================================================  ==========================

On the patched RTL the main bench passes all twelve runs (20 of 20 items), and the ECO configuration's mutants check
passes: the main bench alone catches 26 of 30 mutants and 15 of 20 in control logic, all benches 26 of 30 and 16 of 20.
One mutant was drawn in the new logic (the hold-off count of ``cancel_out``), and ``+test=lane_reset`` catches it. Line
and branch coverage are 98.7% and 98.2% (main bench alone 98.5% and 97.8%). The main bench allows no slip, so a
hold-off that is shortened but not removed is caught only by ``+test=slip``. Fix 1 is simulated on the ECO's netlist by
the gate-level runs of the main bench, and fix 2 rests there on the equivalence check. The late synchroniser sample of
finding 20 never occurs in a simulation without wire delay.

The cones
---------

``scripts/eco_cones.py`` compares the release's synthesis netlist with that of the patched RTL register by register.
Synthesis restructures far more than the patch changes, so a structural difference alone does not mark an endpoint:
each is compared on 8,192 random vectors and, where they agree, proved equal by ABC's ``cec``.

.. code-block:: text

   eco_cones: 10923 registers in the release, 10933 in the patched synthesis
   eco_cones: 256 endpoints with a changed cone, on 256 registers, macros or ports
   eco_cones: 10 new registers, 0 removed
   eco_cones: 6023 endpoints differ in structure (4745 outside u_farrow*,u_cancel*), 166 of them in function on 8192 random vectors, 90 more on the counterexamples of the equivalence check
   eco_cones: 5767 restructured endpoints proved equal by ABC's cec and left as released (4745 outside u_farrow*,u_cancel*), 3 equivalence checks
   eco_cones: 1632 cells in the new cones (buffers aside), 1593 in the old cones of the changed endpoints
   changed endpoints by instance: u_cancel0 57, u_cancel1 57, u_farrow0 71, u_farrow1 71

The ECO's own bounds in ``signoff/aude_pct_eco.toml`` (cells added at most 2,500, removed at most 1,600, nets rerouted
at most 5,000) were set from these counts before the layout was changed.

The layout steps
----------------

All steps ran on 10 threads. The patch (``flow/eco_patch.tcl``) copies the new cones into a copy of the released
database, removes the gates left without loads, scan-replaces the ten new flops and splices them into the nearest core
chain, clocks them from leaf drivers with spare fanout or from one new leaf buffer at the leaf level, and places the
new cells with every released cell locked:

.. code-block:: text

   eco_patch: 1642 cells and 10 registers created, 256 released pins moved to new cones
   eco_patch: 1032 cells left without a load removed
   eco_patch: 7 antenna diodes renamed into the names of removed ones
   eco_patch: 164 buffers on the new loads of nets over the fanout of 8
   eco_patch: chain lengths 1372 1364 1371 1367 1364 1363 1364 1363
   eco_patch: figures: cells added 1809, removed 1032, resized 0, nets to route 2906, new leaf buffers 3, 58 s
   eco_route: 2929 nets to route, wires taken off 1120 of them
   eco_route: detailed_route took 787 s
   eco_route: 2929 nets rerouted, 809 s

The first attempt of the reroute ended with 22 Metal5 shorts between ``u_align1.aligned`` and the SRAM block's supply
straps, and the first ECO round of the second attempt stopped with signal 11 in ``repair_antennas``: the router names
new diodes from the first free ``ANTENNA_<n>`` upwards, and the patch had freed seven names below the highest one. The
patch now renames diodes into the freed names. The run recorded here is the third attempt.

================================  =============  ==================================================
Step                              Wall time      Result
================================  =============  ==================================================
patched synthesis                 2 min          1_2_yosys.v of the patched RTL
cone comparison                   3 min
patch and placement               1 min          1,809 cells added, 1,032 removed, chains 1,363 to 1,372
reroute of the changed nets       14 min         router 0 violations after 5 iterations
ECO round 1                       30 min         setup -0.54 ns at the slow corner after its reroute
ECO round 2                       32 min         setup +0.06 ns (second attempt, resizing alone)
================================  =============  ==================================================

Sign-off of the first round's database
--------------------------------------

A partial ``signoff run`` of the ECO's configuration on the first round's database (``--only`` equiv, rtl, structure,
frozen, crossings, slack, clocks, electrical, sdc, constrained, exceptions, placement, routing, antenna, goals; 5 jobs,
about 10 min) gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
           pass registers: 10920 of 10920 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed
           pass registers: 11031 of 11031 registers' next states proved equal to the RTL
   PASS  placement    3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       25 of 25 items passed
   PASS  sdc, constrained, exceptions
   FAIL  frozen       4 of 5 items passed
           fail placement: 2 changes: place35861 (was 1737.12 1508.22 MX, is 1736.64 1508.22 MX), place35891 (was 1387.68 464.94 MX, is 1387.68 472.5 MX)
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place31817/X 300.3 fF (at most 300)
   FAIL  slack        34 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.53796 ns, u_regs.request_address[2]$_DFFE_PP_/Q to u_regs.chain_word[5]$_DFFE_PN0P_/D; 7 of 33082 endpoints miss
           fail output_hold/shift/fast_1p32V_m40C: -0.017365 ns, u_lag0.g_lag[0].chain_next[1]$_DFF_PN0_/Q to scan_out[2]; 6 of 132 endpoints miss

The equivalence check proves the ECO's netlist against the resynthesised patched RTL, and the rtl check against the
patched RTL, so the copied cones, the removed gates, the new flops and their clocks and resets are right. The first
round repairs setup on its placement estimate (+0.12 ns) and reads -0.54 ns once routed and extracted, as in release
1.0's first round; the release's second and third rounds exist for this. The worst path reads the register bank's
read multiplexer, whose ``START_POS`` registers now also drive the clamp's cones. The one capacitance pin over its limit
is of the kind that release 1.0's second round repairs on the driver's side. The two moved cells are repair buffers of
release 1.0 that the round resized and legalised again, which the [frozen] placement item does not allow: the ECO's
rounds must keep every released cell in place, and resize a released cell only where it fits.

The second round
----------------

The second round first stopped with signal 11 in ``repair_timing`` (``rsz::UnbufferMove``, in the slack estimate
after a buffer removal), and was run again with setup repair by resizing alone (``ECO_SIZE_ONLY=1``), which removes no
buffer. It resized three drivers on their side for the limits, rerouted 77 nets and read +0.06 ns of setup and
+0.04 ns of hold on its corner extraction (32 min). A partial ``signoff run`` on its database (``--only`` frozen,
slack, electrical, antenna, routing, clocks) gave:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  frozen       4 of 5 items passed
           fail placement: 9 changes: _230110_ (was 1748.16 1508.22 MX, is 1747.2 1508.22 MX), _248312_ (was 1844.64 1523.34 MX, is 1843.68 1523.34 MX), _440444_ (was 1299.84 1028.16 R0, is 1302.72 1028.16 R0), fanout38195 (was 1403.52 438.48 R0, is 1401.6 442.26 MX), place29437 (was 1802.88 684.18 MX, is 1801.92 684.18 MX) and 4 more
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _398545_/Y 321.3 fF (at most 300)
   FAIL  slack        35 of 36 items passed
           pass setup/func/slow_1p08V_125C: 0.063571 ns, u_nco0.factor_phase[2]$_DFF_PN0_/Q to u_nco0.product_high_2[17]$_DFF_PN0_/D
           pass hold/func/fast_1p32V_m40C: 0.03756 ns
           fail output_hold/shift/fast_1p32V_m40C: -0.01109 ns, u_lag0.g_lag[0].chain_next[1]$_DFF_PN0_/Q to scan_out[2]; 4 of 132 endpoints miss

So setup is met after the second round, as in release 1.0. Three items remain. The rounds resize released cells and
legalise them again, and the [frozen] placement item counts each move, so the ECO's rounds must hold every released
cell in place and size one only where it fits. A capacitance pin over its limit moved to another driver. The scan-out
hold in ``shift`` at the fast corner misses by 11 ps on four ports, at the end of a chain that the ECO changed. The
rounds repair hold on register pins only, so this needs its own fix. Routing and clocks had not reported when this
record was written.

Before and after
----------------

=============================================  ==================  ==================  ==================
Figure (sign-off)                              release 1.0 (r14)   r15, first round    r15, second round
=============================================  ==================  ==================  ==================
setup, func, slow_1p08V_125C                   +0.112 ns           -0.538 ns           +0.064 ns
hold, func, fast_1p32V_m40C                    +0.052 ns           +0.047 ns           +0.038 ns
output hold, shift, fast_1p32V_m40C            passes              -0.017 ns           -0.011 ns
capacitance pins over the limit                0                   1 (300.3 fF)        1 (321.3 fF)
released cells moved                           (start)             2                   9
released cells removed                         (start)             1,025               1,025
cells added                                    (start)             1,906               1,917
=============================================  ==================  ==================  ==================

What was not run
----------------

The third ECO round and the finish were running when this record was written. ``drc``, ``lvs``, the gate-level
simulation, ``power``, ``ir`` on the ECO's database, the project's own checks on it, the hand-off views, the crossing
report and the pin table were not run, and no ``make signoff`` of release 1.1 has run.
