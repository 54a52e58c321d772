r17: release 1.1, the ECO's first round without repair_design
===============================================================

Run r17 is the third run of release 1.1's ECO. It starts from run r15's rebuilt release 1.0 database, r15's synthesis
and cone comparison and run r16's patch and reroute (their inputs are unchanged, so ``make eco-layout`` kept them),
and runs the three ECO rounds and the finish again with one changed setting of the first round. It was built in steps
(``make eco-layout`` at commit efd0ccf) and not by one ``make signoff``; its sign-off is one full ``signoff run`` of
the ECO's configuration and one run at the release bars, on the cached build.

The cause of run r16's setup miss
---------------------------------

Run r16 missed setup at the slow corner by 0.120 ns on two endpoints, ``u_regs.request_address[2]`` to
``u_regs.chain_word[5]`` and ``[11]``. Its record put the cause on the two released read-decode buffers
``place29437`` and ``place29837``, which could not grow in place. Sign-off's path report
(``timing/func/slow_1p08V_125C/setup.rpt``) and a listing of the nets around them in release 1.0's final database,
r16's patched database, its first round's and its final one show a different cause:

- in release 1.0, and in the patched database, the released buffer ``wire38989`` (``sg13g2_buf_8``) drives ten input
  pins: five loads (``place29837`` among them) and five antenna diodes;
- r16's first round runs repair_design (``ECO_REPAIR_DESIGN=1``, the release's first-round setting). repair_design
  counts antenna diodes as fanout, as ``flow/eco.tcl`` already notes from run r12b, and it split that released net
  behind a new buffer, ``fanout39094`` (``sg13g2_buf_2``, grown to ``sg13g2_buf_4`` later), which drove 418 fF;
- on both failing paths that buffer adds 0.39 to 0.49 ns, and its 0.50 to 0.62 ns of output slew slows
  ``place29837`` to 0.85 to 0.88 ns.

Release 1.0's own first round ran repair_design on the router's database, before its antenna repair had inserted
these diodes. The ECO starts from the final database, which carries them.

The change
----------

The ECO's first round now takes ``ECO_LAYOUT_SETTINGS`` (``Makefile``): ``ECO_REPAIR_DESIGN=0`` and the limit pass
of ``flow/eco.tcl`` on the driver's side (``ECO_LIMIT_FIX=driver``, margin 0), as the second and third rounds have
it. Nets over the fanout of 8 (diodes not counted) are still split by the round's own pass. Release 1.0's rounds keep
``ECO_SETTINGS``, and ``flow/eco.tcl`` is unchanged since commit 1b5ff2a, with which release 1.0's rounds and finish
rebuilt its final database byte for byte (run r16's record).

The layout steps
----------------

Wall times from ``build/eco/layout/times.log`` (12 threads):

================================  =============  ==========================================================
Step                              Wall time      Result (the round's own corner extraction, slow corner)
================================  =============  ==========================================================
patch and placement               50 s (r16)     1,809 cells added, 1,032 removed, chains of 1,363 to 1,372
reroute of the changed nets       712 s (r16)    2,929 nets, 0 router violations
ECO round 1                       1,290 s        setup +0.02 ns, hold +0.05 ns, no pin over a limit
ECO round 2                       841 s          setup +0.16 ns, hold +0.05 ns, no pin over a limit
ECO round 3                       889 s          setup +0.16 ns, hold +0.05 ns, no pin over a limit
finish (fill, GDS, final report)  440 s
================================  =============  ==========================================================

In run r16 the same rounds read -0.75, -0.36 and -0.12 ns. Before its repairs the first round found 4 slew and
2 capacitance pins over their limits and 3 nets over the fanout of 8 on the rerouted database; its own passes split
the three nets and repaired the six pins on their drivers' side (two released drivers resized where they fitted, one
buffer), and setup repair took the estimate from -1.90 ns to +0.14 ns. The patch, the reroute, the rounds and the
finish come to 4,222 s (1 h 10 min).

The ECO's figures
-----------------

From ``scripts/eco_figures.py`` (release 1.0's final database against the ECO's): cells added 1,844, removed 1,025,
resized 15, moved 14. The 14 moved names are antenna diodes, as in run r16: the patch renamed seven released diodes
(ANTENNA_178 to 184) into the names of removed ones (ANTENNA_65 to 71), and the rounds' antenna repair gave seven new
diodes the names set free; sign-off's [frozen] placement item leaves antenna diodes out. Nets new 1,824, released nets
rerouted 1,923.

Sign-off of the ECO's database
------------------------------

A full ``signoff run -j 12 --record signoff/aude_pct_eco.toml`` on the finished database (08:51:48 to 10:41:08
UTC, 1 h 49 min) ran every check. Its pending list still held run r16's two rows (setup and drc), and the verdict
fails only on those rows, under which nothing failed any more ("remove the row"):

.. code-block:: text

   PASS  lock, design, bench (20 of 20), structure, size (110,483 cells), antenna, placement, crossings, equiv,
         parasitics, electrical (19 of 19), corners (12), grid (7), coverage, frozen (5 of 5), macros (11),
         constrained (19), exceptions, clocks (25 of 25), sdc (27), mutants, gatesim (24), routing (6), power (8),
         rtl, ir (2), lvs (11 of 11), goals (11 of 11)
   FAIL  slack        36 of 37 items passed, 341 s
           fail pending/*: nothing fails under the pending row aude_pct_eco:slack: remove the row
   FAIL  drc          3 of 4 items passed, 6543 s
           fail pending/*: nothing fails under the pending row aude_pct_eco:drc: remove the row
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.7693e+06 wire_length_um=5.9e+06 power_mw=88.622 period_ns=8.333
            setup_slack_ns=0.16322 hold_slack_ns=0.054065 timed_endpoints=65064 lane_to_core_spread_ps=8216
   SIGNOFF FAIL aude_pct_eco (not signed off): 28 passed; failed: drc, slack; not applicable: rebuilt, levels, faults, record

From the report's items:

- slack: setup +0.163 ns at the slow corner in ``func`` (``u_regs.request_address[0]`` to
  ``u_regs.chain_word[14]``, the path family that failed in r16), hold +0.054 ns at the fast corner in ``shift`` and
  ``func``, +0.200 ns at the slow corner; every item of both modes at the three corners passes.
- drc: the kit's main and extra rules (862 KLayout rules), no marker; the GDS holds every wire and cell of the
  database. The two longest decks ran about 109 minutes (6,543 s; 5,682 s in run r14).
- lvs: 499,563 instances, 127,890 nets and 252 ports compared; 0 opens, 0 shorts, 0 port faults.
- frozen: pins, pin order, outline and placement unchanged, only the 1,025 removed cone cells excepted.
- equiv: 10,920 registers and 124 outputs of the ECO's netlist proved equal to the resynthesised patched RTL; rtl:
  11,031 registers proved equal to the patched RTL.
- goals: cells added 1,824 (at most 2,500), removed 1,025 (at most 1,600), nets rerouted 4,807 (at most 5,000),
  IR drop 0.114% (at most 1%); the bench goals as in release 1.0.
- ir: VDD 1.30 mV (0.108%), VSS 1.37 mV (0.114%), fed at the 408 and 374 TopVia2 points.
- electrical: every slew, capacitance and fanout limit met; the least slew margin is 17.5 ps at
  ``u_window0.u_even.u_mem/A_DIN[10]`` (0.5777 ns against 0.5952 ns, slow corner).
- coverage 98.7% of lines and 98.2% of branches. Mutants: 26 of 30 and 16 of 20 in control logic with both
  benches; by the design's own bench alone, which binds at a release, 26 of 30 (86.7%) and 15 of 20 (75.0%). The
  survivors are release 1.0's (``runs/m01_mutants.rst``): 8 (``u_lane2.lane_in_reset`` never reset, numbered 9
  there), 21, 25 and 26 over all modules, and 91, 92, 94 and 109 in control logic, which still have no test; none is
  in the logic that the patch adds.
- power 88.62 mW on the workload at the typical corner.

With both rows gone, ``signoff/pending`` is empty.

The release bars
----------------

With ``signoff/pending`` empty, ``signoff run -j 6 --release signoff/aude_pct_eco.toml`` ran on the same database
after the run above (10:41:48 to 11:13:46 UTC, 32 min), and compared its figures with the ones that run had just
written to ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1144 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1705 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aude_pct_eco: 31 passed; not applicable: rebuilt, levels, faults

Every other check passed as in the run above. The extra DRC rules that the release bars leave out ran in the run
above and found no marker.

The project's own checks and the views
--------------------------------------

Beside the sign-off run (``build/signoff_times.log`` order: cone check, own checks, views, crossing report, picture):

- ``make eco-check`` compared the final netlist with the patched synthesis on all 23,515 endpoints: 0 differ.
- ``scripts/own_checks.sh build/eco/layout`` with release 1.0's floorplan database and the ECO's four-state
  arguments (``--rtl build/eco/src/rtl --start-pos 0x00200000``) passed all eight checks:

.. code-block:: text

   PASS floorplan check: 0 of 16 checks failed
   PASS four-state: registers at end: 3 of 1019 unknown, 0 not explained
   PASS scan shift: 2754 shift cycles of 40 ns, pattern of 1385 bits, all eight chains (1,363 to 1,372 flops)
   PASS Gray buses: at most 3.251 ns from launch to first stage (lane1 read), spread at most 0.118 ns
   PASS skew core_clk 0.267 ns, insertion 2.166 ns (slow); 0.209 ns, 1.076 ns (fast); lanes at most 0.072 ns, ring 0.022 ns (slow)
   PASS capture-mode hold 0.186 ns slow, 0.054 ns fast; between functional domains 0.186 and 0.069 ns

- ``make eco-views`` built the hand-off views and passed their checks (largest model difference 7.8 ps, clock to
  output at ``scan_out[7]``; LEF check 5 of 5) and rebuilt the pin table, which differs from release 1.0's in its
  label alone.
- ``make eco-crossings`` wrote ``runs/crossings_eco.rst``: PASS, worst functional crossing 2.250 ns (ring access
  address) against the 6.0 ns bound.
- ``make eco-picture`` wrote ``runs/routed_eco.png``.

The release bars beside the full run
------------------------------------

``make signoff`` at commit eacb5b0 started the release bars at the same time as the full run. A ``make -n signoff``
on the cached build after the runs above executed that recipe for real (make runs a recipe line that calls make even
with ``-n``), from about 11:20 to 11:50 UTC, until it was stopped: with both runs' checks at once the machine ran out
of its 48 GB and the kernel killed a 12 GB Python process of the full run (``Killed`` after its rtl check, at
852 s). A second version of the recipe (commit b8f82ea) started the release bars after the cone check, the own checks, the
views and the reports, once the full run had printed its lvs and ir lines. Its sign-off steps were tried on the cached
build from 12:22 UTC (the recipe's lines after ``make eco-layout``, in a scratch makefile that includes the
project's): the chain ended at 12:42, the release bars started at 12:44, and free memory, sampled every 20 s, fell
to 4.1 GB during their lvs check and to 3.3 GB during their power and gatesim checks, with each ``signoff run``
process holding 11 to 12 GB and four of the full run's DRC decks 3 to 4 GB each. The trial was stopped at 13:17,
before either run ended. With that little room the recipe now starts the release bars only when the full run has
ended, on 6 jobs, as the release-bar run above did (32 min), which adds about half an hour to ``make signoff``. The
waiting loop was tried on its own with a log that gains the awaited line, one that never does (it gives up at the
bound) and one that ends early. The recipe as a whole has not run since these changes.

What is open
------------

- This run was built in steps on a cached build, and its sign-off and release-bar runs are not release 1.1's
  sign-off: that is one ``make signoff`` from a clean checkout, which rebuilds release 1.0, checks it against run
  r14 and applies the ECO in the same run. It has not run with this change. From the step times of runs r14 and r17
  it takes about 6 h 20 min on this machine (release 1.0's rebuild 2 h 57 min, the ECO's layout steps 1 h 10 min,
  the full sign-off run 1 h 35 min to 1 h 50 min with DRC's extra rules the longest check, then the release bars
  about 32 min); release 1.0's rebuild dominates, then DRC's extra rules.
- The control-logic survivors 91, 92, 94 and 109 still have no test.
- The plan's hold-off range (14 to 19 cycles) against the specification's derivation (14 to 18), as listed in the
  README.
