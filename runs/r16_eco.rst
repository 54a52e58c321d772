r16: release 1.1, the ECO rounds with release 1.0's cells held in place
=======================================================================

Run r16 is the second run of release 1.1's ECO. It starts from run r15's rebuilt release 1.0 database and r15's synthesis and
cone comparison, runs the patch and the reroute again on 12 threads (with r15's figures), and runs the release's three
ECO rounds again with every cell of release 1.0's final database held in its place. It was built in steps
(``make eco-layout``)
and not by one ``make signoff``, and its sign-off is a run of the ECO's configuration with ``--only``. It is not a
release run.

Why the rounds changed
----------------------

On run r15's third round a run of the ECO's configuration with ``--only`` slack, electrical, frozen and placement
(4 jobs) gave:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 51 s
   OPEN  frozen       4 of 5 items passed, 181 s
           fail placement: 4 changes: _440444_ (was 1299.84 1028.16 R0, is 1302.72 1028.16 R0), place29437 (was 1802.88 684.18 MX, is 1801.92 684.18 MX), place31817 (was 1335.84 1194.48 R0, is 1335.36 1194.48 R0), place35891 (was 1387.68 464.94 MX, is 1387.2 464.94 MX)
   PASS  electrical   19 of 19 items
   PASS  slack        36 of 36 items; setup/func/slow_1p08V_125C +0.105 ns, hold/func/fast_1p32V_m40C +0.054 ns, output_hold/shift/fast_1p32V_m40C +0.093 ns

(the electrical and slack checks failed only on their pending rows, under which nothing failed any more). So the
third round had cleared the capacitance pin and the scan-out hold of r15's second round, and the one item left was
the four released cells that the rounds had resized and legalised again. The rounds locked every cell that was
unchanged since the round's start and let the legaliser move the resized ones.

``flow/eco.tcl`` now has ``ECO_KEEP_CELLS``, the name of a file of cells that keep their places; it is off by
default, so release 1.0's own rounds do not change. For release 1.1 the file lists every cell of release 1.0's final
database but fill (``scripts/cell_names.py``, ``make eco-released``: 126,841 cells). In each round:

- the driver of a slew or capacitance miss that keeps its place is resized only where the larger size fits in the
  free sites to its right, and gets a buffer for its far loads otherwise;
- no buffer is removed (``-skip_buffer_removal``);
- after the repairs, each resized cell that keeps its place and no longer fits where it stands (it overlaps another
  such cell, a macro, its halo or a hard blockage, or leaves its row) takes its former size back; setup is then
  repaired again by resizing alone with those cells held at their size, and hold after it, in at most three passes;
- every cell of the list is locked while the legaliser runs, so that only the ECO's cells move, and the round stops
  if one of the list has moved.

The ECO's own cells, from the patch or an earlier round, are free to be resized and moved. The second round now takes
the release's settings, with buffering: its repair_timing had once stopped with signal 11 in a buffer removal, which
the held cells leave out.

Trials on the way
-----------------

Three attempts in this run failed and were stopped:

- With every cell of the round's start held, the ECO's cells too, and setup repair by resizing alone in the second
  round, the second round read -0.65 ns at the slow corner once rerouted; nine resizes there no longer fitted and went
  back, and half of the released cells had no free site to their right at all.
- Holding each released cell with no free site to its right at its size ahead of the repair (dont_touch on 59,108
  cells) stopped repair_design with RSZ-3006: a buffer before a held load is refused (ODB-1211).
- With the ECO's cells held too, the second round with buffering read -0.71 ns once rerouted, its worst path through
  released buffers of the register bank's read decode (an sg13g2_buf_2 into 392 fF) that had no room to grow. Putting
  a buffer of the chosen drive beside each unfit driver instead made the first round read -1.22 ns once rerouted,
  with the worst path through the patch's own Farrow cells, which could not be resized either.

The run recorded below is the fourth attempt.

The layout steps
----------------

The synthesis and the cone comparison are r15's; the patch and the reroute ran again on 12 threads with r15's figures
(1,809 cells added, 1,032 removed, 2,929 nets rerouted, router 0 violations), and so did the rounds and the finish. Wall times from ``build/eco/layout/times.log``:

================================  =============  ==========================================================
Step                              Wall time      Result (the round's own corner extraction, slow corner)
================================  =============  ==========================================================
patch and placement               50 s           1,809 cells added, 1,032 removed, chains of 1,363 to 1,372
reroute of the changed nets       712 s          2,929 nets, 0 router violations
list of released cells            3 s            126,841 cells
ECO round 1                       1,628 s        setup -0.75 ns (TNS -1.95 ns); 3 released cells resized in place
ECO round 2                       981 s          setup -0.36 ns (TNS -0.50 ns); 2 resizes sent back, 4 kept
ECO round 3                       892 s          setup -0.12 ns (TNS -0.12 ns); 2 resizes sent back, 2 kept
finish (fill, GDS, final report)  371 s
================================  =============  ==========================================================

The patch, the reroute, the three rounds and the finish together come to 4,634 s (1 h 17 min) on 12 threads, against about 2 h on 4
and 10 threads in run r15. In the second and third rounds the two released buffers ``place29437`` and ``place29837`` of the register
bank's read decode, which the patch's new cones load, were upsized by the repair and had no free site to grow into;
they went back to ``sg13g2_buf_2`` each time, and the worst path runs through them.

Sign-off of the ECO's database
------------------------------

A ``signoff run`` of ``signoff/aude_pct_eco.toml`` with ``--only`` every check but drc, coverage and mutants (10
jobs, started at 06:52 UTC) on the finished database gave (the checks that fail below fail only on their pending
rows of run r15, under which nothing fails any more, except slack):

.. code-block:: text

   PASS  lock, design, bench (20 of 20), size (110,483 cells), structure, placement, antenna, equiv, grid, crossings,
         parasitics, corners, macros, exceptions, clocks (25 of 25), constrained, sdc, routing, rtl
   FAIL  frozen       5 of 6 items passed
           fail pending/placement: nothing fails under the pending row aude_pct_eco:frozen:placement: remove the row
   FAIL  electrical   19 of 20 items passed (pending row only)
   FAIL  power        8 of 9 items passed (pending row only)
   FAIL  gatesim      24 of 25 items passed (pending row only)
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.11982 ns, u_regs.request_address[2]$_DFFE_PP_/Q to u_regs.chain_word[5]$_DFFE_PN0P_/D; 2 of 33082 endpoints miss, by 0.1221 ns in all
   FAIL  ir           2 of 3 items passed (pending row only): VDD 1.30 mV, VSS 1.37 mV (0.11%), fed at 408 and 374 TopVia2 points
   FAIL  lvs          11 of 12 items passed (pending row only)
   FAIL  goals        11 of 12 items passed (pending row only): cells_added 1839, cells_removed 1025, nets_rerouted 4827, ir_drop_pct 0.114
   figures: cell_area_um2=1.7695e+06 power_mw=88.616 setup_slack_ns=-0.11982 hold_slack_ns=0.054026 cells_resized=9 cells_moved=0
   SIGNOFF FAIL aude_pct_eco (not signed off): 19 passed; failed: gatesim, frozen, power, ir, lvs, electrical, goals; open: slack; not run: coverage, mutants, drc, rebuilt, levels, faults, record

So every released cell but the 1,025 removed cone cells keeps its place, the ECO's netlist is proved equal to the
resynthesised patched RTL and to the patched RTL, the gate-level runs of the main bench pass on it, and every hold
item passes. Setup misses by 0.120 ns on two endpoints of the register bank's chain word, through the two read-decode
buffers named above. DRC was not run: with the extra rules it takes about 95 minutes, which did not fit after the
rounds. Coverage and mutants were not run again: they read the RTL and the bench, which are run r15's, where both
passed.

The project's own checks and the views
--------------------------------------

``scripts/own_checks.sh build/eco/layout`` with release 1.0's floorplan database and the four-state arguments of the
ECO (``--rtl build/eco/src/rtl --start-pos 0x00200000``) passed all eight checks:

.. code-block:: text

   PASS floorplan check: 0 of 16 checks failed
   PASS four-state: registers at end: 3 of 1019 unknown, 0 not explained
   PASS scan shift: 2754 shift cycles of 40 ns, pattern of 1385 bits
   PASS Gray buses: at most 3.250 ns from launch to first stage (lane1 read), spread at most 0.118 ns
   PASS skew core_clk 0.266 ns, insertion 2.165 ns (slow); 0.201 ns, 1.076 ns (fast); lanes at most 0.072 ns, ring 0.022 ns (slow)
   PASS capture-mode hold 0.185 ns slow, 0.054 ns fast; between functional domains 0.185 and 0.069 ns

``make eco-views`` built the hand-off views and passed their checks (largest model difference 7.8 ps, clock to
output at ``scan_out[7]``; LEF check 5 of 5), and rebuilt the pin table, which differs from release 1.0's in its
label alone. ``make eco-crossings`` wrote ``runs/crossings_eco.rst``: PASS, worst functional crossing 2.251 ns
(ring access address) against the 6.0 ns bound. ``make eco-check`` compared the final netlist with the patched
synthesis on all 23,515 endpoints: 0 differ.

Release 1.0 with the changed ECO script
---------------------------------------

``flow/eco.tcl`` is a release 1.0 flow file, so its change was checked against the release. In a separate checkout
with a copy of run r15's release build, ``make release-check`` redid release 1.0's three rounds and its finish:

- with ``flow/eco.tcl`` of commit ba06132 (04:28 to 05:53 UTC): every round's database and ``6_final.odb`` equal
  run r15's, and ``6_final.odb`` has run r14's SHA-256, ba623f39fa4cebc990ba352c04783192323c5a1756d585a6323f490ca330b199;
- with ``flow/eco.tcl`` of commit 1b5ff2a, the final one (06:03 to 07:20 UTC): the three rounds' databases
  equal run r15's, and ``make release-check`` printed ``6_final.odb equals run r14's (ba623f39fa4cebc9...)``

Between the two, ``flow/eco.tcl`` changed only inside the branches that ``ECO_KEEP_CELLS`` selects.

The ECO's figures
-----------------

From ``scripts/eco_figures.py`` (release 1.0's final database against the ECO's): cells added 1,866 (27 of them
antenna diodes), removed 1,025, resized 9, moved 14, all of them antenna diodes: the patch renamed seven released diodes
(ANTENNA_178 to 184) into the names of removed ones (ANTENNA_65 to 71), and the rounds' antenna repair gave seven
new diodes the names set free. Sign-off's [frozen] placement item leaves antenna diodes out and finds no moved cell; nets new 1,839, released nets rerouted 1,926.

What was not run, and what is open
----------------------------------

- DRC on the ECO's database.
- Coverage and mutants on this run (they read only the RTL and the bench, unchanged since run r15, where both passed).
- No ``make signoff`` of release 1.1 and no ``signoff run --release`` have run. From this run's step times, one
  ``make signoff`` would take about 3 hours for release 1.0's rebuild (fixed by its release; the ECO's synthesis and
  cone comparison, about half an hour, now run beside it), about 1 h 17 min for the ECO's layout steps on 12 threads
  and about 1 h 35 min for sign-off, of which DRC with the extra rules is the longest check: close to 6 hours.
- Setup misses by 0.120 ns (above). A fix has to give the two read-decode nets their drive without growing a
  released cell in place: a new buffer or a cloned driver beside them, in the patch or in a round.

Run r17's record (``runs/r17_eco.rst``) gives a different cause for the setup miss above: the first round's
repair_design split the released net of ``wire38989`` behind a new buffer, ``fanout39094``, counting release 1.0's
antenna diodes as fanout, and that buffer sat on both failing paths. The read-decode buffers named above were slow
because of it.
