r19: release 1.1, make signoff from a clean checkout
====================================================

Run r19 is the first ``make signoff`` of release 1.1 from a clean checkout: commit 2031f08 cloned afresh beside the
project, with an empty build folder, and ``/usr/bin/time -v make signoff`` run once (07:09:11 to 11:46:21 UTC,
4 h 37 min 9 s). It rebuilt release 1.0's layout, built the ECO on it and ran sign-off at the release bars with the
own checks, the views, the crossing report and the picture beside it. It ends SIGNOFF FAIL on the mutants item of
``signoff/pending`` alone, so release 1.1 is not signed off.

Steps
-----

From ``build/signoff_times.log`` and ``build/eco/layout/times.log``:

==========================================  =====================  =================================================
Step                                        Ended (UTC)            Result
==========================================  =====================  =================================================
ECO synthesis and cone comparison           07:20:46               462 s for the cones
release 1.0's flow to ``6_final.odb``       09:53:27               equals run r14's (``ba623f39...``), 2 h 44 min
ECO patch, reroute, released cells          09:54:13 to 10:06:03   46 s, 706 s, 4 s
ECO rounds 1, 2 and 3                       10:29:48 to 11:07:50   1,425 s, 1,295 s, 987 s
ECO finish                                  11:18:09
cone check of the final netlist             11:21:11               0 of 23,515 endpoints differ
own checks                                  11:24:21               PASS
``signoff run --release``                   11:40:50               SIGNOFF FAIL, 30 passed, mutants failed
views with the pin table                    11:41:22               PASS
crossing report and layout picture          11:46:21               exit 0
==========================================  =====================  =================================================

The ECO steps ran slower than in run r18 (reroute 706 s against 573 s, round 2 1,295 s against 932 s) because a
DRC run of the kit's extra rules shared the machine until 10:31 (see below).

Sign-off
--------

.. code-block:: text

   sign-off at the release bars: SIGNOFF FAIL aude_pct_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   ECO cone check: eco_cones: PASS, 23515 endpoints compared, 0 differ in function, 0 new registers in the synthesis
   own checks: PASS
   hand-off views: views: PASS, build/views from /work/rel11/build/eco/layout
   crossing report and layout picture: exit 0
   kit's extra DRC rules: not run on this 6_final.gds (last passed in run none)

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 551 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1322 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 1343 s
   PASS  record       21 of 21 items passed, 0 s

Every other check passed. Figures from the report:

====================================  =================================  =================================
Figure                                Run r18 (built in steps)           Run r19 (``make signoff``)
====================================  =================================  =================================
setup slack                           +0.137 ns                          +0.110 ns (func, slow, ``u_regs.request_address[3]`` to ``u_regs.chain_word[17]``)
hold slack, fast and slow             +0.054 ns, +0.205 ns               +0.054 ns, +0.198 ns
cells added, removed, resized         1,961, 1,035, 13                   1,964, 1,035, 14
nets rerouted                         5,179                              5,182
LVS                                   499,490 instances, 128,017 nets    499,457 instances, 128,020 nets
equivalence, RTL                      10,920 and 11,031 registers        10,920 and 11,031 registers
static IR drop VDD, VSS               1.30 mV, 1.37 mV (0.114%)          1.30 mV, 1.37 mV (0.114%)
power, workload                       88.70 mW                           88.70 mW
coverage, lines and branches          98.7%, 98.2%                       98.5%, 97.8% (main bench alone)
mutants, all and control              25 of 30, 15 of 20                 25 of 30, 15 of 20 (main bench)
worst functional crossing             2.252 ns                           2.255 ns
views: SDC against the constraints    within 0.5 ps                      within 0.5 ps
====================================  =================================  =================================

The coverage figures of run r18 were those of a run with the stress bench; at the release bars only the main bench
counts. The record check compares the figures with ``runs/signoff.csv`` (run r18's record) and passes 21 of 21, so
that file was not written again.

The mutants item
----------------

The survivors are those of run r18: 8, 16, 21, 25 and 26 of the main draw, and 91, 92, 97, 108 and 112 in control
logic. The check's proof of survivor 16 (``u_cg_track1`` enable stuck at 1) ran into its 20 s CPU limit
(``prlimit --cpu=20``), and its analysis of survivor 26 into its 26 s limit, as in three of the four runs before.
Neither limit follows the configuration's ``patience``: a ``--only mutants`` run with ``patience = 10`` wrote the same
limits and the same verdict.

Survivor 16 was then traced by reading the RTL of every unit on ``track_clk[1]`` (``u_farrow1``, ``u_nco1``,
``u_corr1``, ``u_disc1``) and by a scratch simulation that bound a monitor inside the block. The designs clock
differently only while ``chain_enable[1]`` and ``running[1]`` are both 0. There, the mutant lets a Kalman or host
steering write reach ``pending_step`` and the NCO's ``pending_rate`` (3ffe07 against 3ffda9 and 096cd80 against
03965c0 at one restart of the scratch run), but ``steer_pending`` is cleared while ``running`` is 0 and set after a
restart only by a new write that reloads those registers, so the stale values are never used. Every other track
register is reloaded at the start slot or masked by ``running``. Every output hash was equal at every 1,000 core
edges over 15 stop and restart trials in the ``track`` and ``groups`` runs. The mutant changes clock activity only,
so no bench test can catch it, and the pending row stays.

Not repeated byte for byte
--------------------------

Run r19's ECO database differs from run r18's, though both start from the same release 1.0 database with the same
patch, scripts and thread counts: ``6_final.odb`` is ``52da598a...`` against ``a1717fee...``, its DEF has 33 cells
fewer (499,457 instances: 31 fill cells and 5 antenna diodes fewer, a few buffers and gates sized otherwise) and
other wires on about 1,000 nets. Four runs of ``flow/eco_patch.tcl`` on the same inputs (two with 12 threads, two with one) wrote four different
databases whose DEF files are equal, so the patch step orders its objects differently from run to run, and the
reroute then differs. The cause is the removal of cells left without a load: it queued the drivers of each removed
cell's input nets through ``lsort -unique`` of the nets' object handles, which sort by memory address, and the order
of the removals sets the order in which the database reuses object slots. The script now sorts those nets by name
(commit afd53a9). Two runs of the mended patch step with 12 threads then wrote equal bytes, with a DEF equal to that of
run r19's patch step, and two runs of the reroute step on those two databases (12 threads each, 786 s and 800 s)
wrote equal bytes as well. The three rounds and the finish were not run twice, and release 1.1's database from the
mended script has not been built to the end or signed off.

The kit's extra DRC rules
-------------------------

A ``signoff run --only drc`` with two jobs was started on run r18's GDS at 07:09. With two jobs the tool ran the extra
rules as one flat deck (``sg13g2_maximal.drc``) on one core. It had not ended after 3 h 18 min (10.8 GB), and was
stopped at 10:31 to leave the memory to this run's sign-off. Its main rules found no marker. The extra rules have
not run on run r19's layout, and that GDS is not run r18's.
