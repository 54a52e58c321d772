r20: release 1.1's ECO with the Kalman mend, built in steps
===========================================================

Run r20 builds release 1.1's ECO again with the RTL patch of commit 5f5a7e3, which drops the steering write of a
Kalman update that runs across a chain stop and restart (design review row 30). It ran in steps in the working
build, on the release 1.0 database that run r18 rebuilt byte for byte (``6_final.odb`` ``ba623f39...``), with 12
threads for every layout step. The flow gained a step, ``eco-setup``, after its last round missed setup. A second
build of the same steps in another folder checks that the ECO repeats byte for byte. The figures below come from
the final database of commit 15c9235. ``make signoff`` from a clean checkout has not run on this patch.

The mend and its test
---------------------

A write pulse of the running update in s, s + 1 or s + 2, with s the first cycle of the start slot, reached the new
run. The chain's reset job suppresses a write only from s + 3, and ``farrow`` drops a pending write only while the
chain is stopped. ``farrow`` now gives the start slot's first two cycles as ``starting``. It takes no Kalman write
pulse in them, ``STEER_TIME`` ignores one, and the engine makes no write whose pulse would fall in s + 2.

The control run of the main bench stops chain 1 43 cycles into a boundary slot and starts it again five times, so
that the update's write falls in s + 2, s + 1, s, s + 3 and s − 1 (commit 6b4befe). On the RTL patch before the
mend it fails at the first aim:

.. code-block:: text

   fail run/test=control,seed=12: BENCH FAIL control: chain 1 STEER_TIME 34103, the TIME of cycle s + 2, after a
   start in cycle s = 37088 while the update of dump 0 ran with its write due in s + 2, expected 8013 as before the stop

With the mend the main bench passes 20 of 20 items. Coverage rises to 98.7% of lines and 98.1% of branches. The
mutants check catches 25 of 30 and 15 of 20 in control logic, with the same survivors as before, in four runs (on
the previous bench, on the new one, and in the two sign-off runs below). ``make mutant-outputs`` passes for
mutant 16 on the new RTL (12 runs, every output equal at every core and ring edge).

The test has limits. The cut-short update leaves no trace on the mended RTL, so the aims s to s + 3 rest on their
checked stop and start cycles and on the update lengths that the run calibrates on its own updates (101 and 108
cycles on chain 1, 169 on chain 0); an RTL that dropped the update at the stop would pass them. The s − 1 aim accepts
a ``STEER_TIME`` that shows the discarded write, since the specification does not say whether such a write is
recorded. The 108-cycle update comes from a negative ``KF_R_FREQ`` that makes s ≤ 0 at dump 1 only. The control run
now reaches lane sample 13,400 of its case's 13,700.

The mend adds 68 changed endpoints to the cone comparison (338 from 270): ``STEER_TIME``'s 64 enables and two flops
each in ``farrow`` and ``kalman``. The ECO's bounds follow the new cones in the ratios of the first patch's bounds
(commit 1fa044d).

The last round missed setup
---------------------------

The first build ran the steps of commit 5f5a7e3. Its last round, which only resizes, ended at −0.08 ns:

.. code-block:: text

   Startpoint: u_regs.request_address[1]$_DFFE_PP_
   Endpoint: u_regs.chain_word[14]$_DFFE_PN0P_
        1    0.004    0.038    0.144    2.734 v rebuffer39098/X (sg13g2_buf_1)
        1    0.090    1.626    1.356    5.144 v _304344_/Y (sg13g2_nand4_1)
        1    0.040    0.929    1.211    6.355 ^ _304346_/Y (sg13g2_a221oi_1)
        1    0.116    2.089    2.091    8.445 v _304361_/Y (sg13g2_nand4_1)
                                        -0.077   slack (VIOLATED)

The path is release 1.0's register read path, which sign-off gave +0.112 ns in run r14 and the ECO of run r19
+0.110 ns. Two things took it under zero. The first round's setup repair, judging the nets it changed on placement
estimates, put a sg13g2_buf_1 (``rebuffer39098``) on the output of ``u_regs.request_address[1]`` to part its loads.
That added 0.14 ns on this branch once the nets were routed. The last round could not win it back. Every released
cell that it tried to grow (``_284765_``, ``_304342_``, the register itself) had no room and went back to its size,
and after each attempt it judged the path on estimated wires, +0.07 ns, where the routed path read −0.07 ns.

The new step ``eco-setup`` (``flow/eco_setup.tcl``, commit 15c9235) runs between the second and the last round on
the second round's extracted parasitics. On every path within 0.1 ns of missing, the ECO's own buffers on a path that
misses come out again, and a released driver whose output slews over 1 ns drives its net through a new sg13g2_buf_4
placed beside it. The changed nets are then routed by ``flow/eco_route.tcl``. Three builds of the last round:

=========================================  =========================  =========================
Start of the last round                    Slack at its start         Slack after its reroute
=========================================  =========================  =========================
as the second round left it                −0.07 ns                   −0.08 ns
``rebuffer39098`` taken out (a trial)      +0.01 ns                   −0.00 ns (−0.001 ns)
``eco-setup``: the buffer out, two added   +0.11 ns                   +0.11 ns
=========================================  =========================  =========================

The step took out ``rebuffer39098`` and buffered ``_304344_`` (0.090 pF, 1.63 ns slew) and ``_304361_`` (0.116 pF,
2.08 ns slew). It ran 382 s, most of it the detailed router's fixed time. Release 1.0's flow files are not changed.

Figures
-------

``signoff run --record`` of ``signoff/aude_pct_eco.toml`` with every check, 10 jobs, on the final database:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6118 s
   FAIL  goals        10 of 11 items passed, 0 s
           fail nets_rerouted: 5959 (at most 5850)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL aude_pct_eco (not signed off): 28 passed; failed: goals; open: mutants; not applicable: rebuilt, levels, faults, record

Every other check passed: DRC ran the kit's main and extra rules (862 rules) without a marker, in 6,118 s with
10 jobs. ``scripts/gds_hash.py`` gives its GDS ``15bcca93...``, which the Makefile now names as the layout on which
the extra rules passed (``ECO_GDS_LAYOUT``), so that ``make signoff`` can say whether its own GDS is that layout.

====================================  =================================  =================================
Figure                                Run r19 (``make signoff``)         Run r20 (built in steps)
====================================  =================================  =================================
setup slack                           +0.110 ns                          +0.107 ns (func, slow, ``u_regs.chain_enable[1]`` to ``u_regs.steer_time[34]``)
hold slack, fast and slow             +0.054 ns, +0.198 ns               +0.053 ns, +0.204 ns
cells added, removed, resized         1,964, 1,035, 14                   2,141, 1,190, 11
nets rerouted                         5,182 (at most 5,400)              5,959 (at most 5,850)
LVS                                   499,457 instances, 128,020 nets    499,370 instances, 128,042 nets
equivalence, RTL                      10,920 and 11,031 registers        10,920 and 11,031 registers
static IR drop VDD, VSS               1.30 mV, 1.37 mV (0.114%)          1.30 mV, 1.38 mV (0.115%)
power, workload                       88.70 mW                           88.77 mW
coverage, main bench alone            98.5%, 97.8%                       98.7%, 98.1%
mutants, all and control              25 of 30, 15 of 20                 25 of 30, 15 of 20 (main bench)
worst functional crossing             2.255 ns                           2.244 ns
Gray buses, largest launch, spread    3.250 ns, 0.118 ns                 3.252 ns, 0.118 ns
views: SDC against the constraints    within 0.5 ps                      within 0.4 ps
====================================  =================================  =================================

The worst setup path is now the new one, from ``chain_enable[1]`` through chain 1's start-slot logic in ``farrow``
to the enable of ``STEER_TIME``; the register read path comes next at +0.117 ns (``u_regs.request_address[2]`` to ``u_regs.chain_word[4]``). The own checks, the
cone check of the final netlist (0 of 23,515 endpoints differ), the views with their Liberty, LEF and SDC checks, the
crossing report and the picture pass on the final database (``make eco-check``, ``scripts/own_checks.sh``,
``make eco-views``, ``make eco-crossings``, ``make eco-picture``).

The ECO rerouted 5,959 nets against the bound of 5,850 that the ratios of the first patch's bounds give for the
1,913 cells of this patch's new cones. The patch step alone now routes 3,491 nets (3,141 in run r19), and the rounds
rerouted 2,575 released nets (2,142). The item stands open in ``signoff/pending``; no change of the ECO has yet been
tried to stay within it.

At the release bars
-------------------

``signoff run --release`` on the same database (4 jobs, about 46 min), which compares its figures with the
``runs/signoff.csv`` that the run above wrote and runs the kit's main DRC rules alone at this size:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1471 s
   FAIL  mutants      1 of 2 items passed, 2628 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
   FAIL  goals        10 of 11 items passed, 0 s
           fail nets_rerouted: 5959 (at most 5850) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL aude_pct_eco (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults

Repeatability
-------------

A second build of the same steps ran in another folder from the same release 1.0 database (``make eco-layout``
with ``RELEASE_RESULTS`` pointing at it, 12 threads, at a lower priority beside the sign-off run).

Its step outputs were compared with the first build's after each step:

================================  ==============================================================================
Step output                       Second build against the first
================================  ==============================================================================
patch, reroute                    ``eco_1_patched.odb`` and ``eco_2_routed.odb`` equal
rounds 1 and 2, ``eco-setup``     ``eco_3_round1.odb``, ``eco_4_round2.odb`` and ``eco_4_setup.odb`` equal
last round, finish                ``6_final.odb`` (``d41dcc3c...``), DEF, Verilog and SDC equal; the SPEF differs in
                                  its ``*DATE`` line alone
GDS                               the files differ in their library and cell dates; ``scripts/gds_hash.py`` gives
                                  both ``15bcca93...``
================================  ==============================================================================

So the ECO of commit 15c9235 repeats byte for byte from the same release 1.0 database, the rounds and the finish
included. ``make signoff`` builds that database afresh from a clean checkout, which run r19 showed to be byte for
byte run r14's.

Not run
-------

``make signoff`` from a clean checkout has not run on this patch, so release 1.0's rebuild, the ECO and sign-off at
the release bars have not run as one.
