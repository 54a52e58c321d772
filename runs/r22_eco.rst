r22: release 1.1's ECO with new cones that read released gates
==============================================================

Run r20's ECO rerouted 5,959 nets against the ECO's own bound of 5,850, and run r21 traced most of them to the patch
itself: 4,680 new, removed and reconnected nets, and 975 released nets that the router moved around the new cells.
Run r22 makes the patch smaller. The cone comparison (``scripts/eco_cones.py``) used to copy the whole fan-in cone of
each changed register from the patched synthesis, 1,913 cells, although most nets of those cones compute what a gate
of release 1.0 computes already. It now takes such a net from the released gate, and the new cone stops there. The
steps ran at commit 616f4e8 in the working build, on the release 1.0 database that run r18 rebuilt byte for byte
(``6_final.odb`` ``ba623f39...``), with 12 threads for every layout step. The RTL and bench patches are those of run
r20.

The change
----------

For every net of the new cones, the comparison simulates both syntheses on the same 8,192 random vectors and looks
for a net of release 1.0 with the same values whose driver is still in the start database. ABC's ``cec`` then
proves each pair. A counterexample drops the pairs that it tells apart, and the check runs again until every
remaining pair is proved (26 checks). The patch connects the new cone's pins to the released gate's output, as it
does for register outputs, so the released gates of an old cone that a new cone reads stay in place with their nets.

The first two trials showed two faults, each fixed before the next trial:

- ``flow/eco_patch.tcl`` placed each new cell at the mean of its nets' centres, and took a released net's centre
  over all its pins. A new gate that joins a long released net near one end was drawn towards the other. The new
  ``sg13g2_o21ai_1`` of ``STEER_TIME[54]`` went 380 um from its register and drove 0.388 pF, and the first round
  read -2.97 ns. A pin on a released net is now drawn to the nearest pin of that net's buffer tree, which is the
  net that it joins afterwards. The summed half-perimeter of the nets that new cells drive fell from 120,645 um to
  78,031 um, and the new cells that legalisation moved more than 20 um from 99 to 12.
- A released gate may lie far from the registers that the new net serves. The inverter ``_321456_`` of
  ``chain_enable[1]`` in the register block took loads in chain 1's correlator 726 um away. The first round read
  -0.60 ns (``u_regs.chain_enable[1]`` to ``u_farrow1.mu_slot[4]``), and the second round's ``repair_timing``
  stopped with ``RSZ-0074`` on that net (no tree from its global routes). A gate now serves only if its net comes
  within 150 um of every released register that the new net feeds. The cell centres come from the start database
  (``scripts/cell_names.py``, step ``eco-released``). Among the gates left, those of the old cones come first, then
  the nearest.

Because the comparison now reads release 1.0's final database, ``make signoff`` runs it after that database's
rebuild instead of beside it, which adds about 7 minutes to the run.

Trials
------

Each trial ran ``make eco-layout`` from the cone comparison. The sums are by ``scripts/net_changes.py`` against the
start database that sign-off's ``frozen`` check writes (``start.def``):

==========================================  =========  =======================  ==========  ==============================
Trial                                       New-cone   Patch: cells added,      Sum after   Rounds
                                            cells      removed, nets to route   the route
==========================================  =========  =======================  ==========  ==============================
run r20 (whole cones)                       1,913      2,116, 1,197, 3,491      5,655       -0.01 ns after the first
A: any released gate, placement by the      930        1,054, 868, 2,083        3,745       -2.97 ns after the first;
centres of whole nets                                                                       stopped
B: A with the nearest pin of a released     930        1,051, 868, 2,074        3,620       -0.60 ns after the first; the
net                                                                                         second stopped (``RSZ-0074``)
C: B, gates within 150 um of the mean       1,149      1,290, 920, 2,430        4,134       stopped in the first
place of the served registers
D: B, gates within 150 um of every served   1,349      1,497, 939, 2,683        4,449       -0.08, -0.04 ns; ``eco-setup``;
register (the flow)                                                                         +0.10 ns after the last
==========================================  =========  =======================  ==========  ==============================

Trial C still took ``_321456_`` for chain 1's correlator, because most of the registers that its net serves lie in
the register block and their mean place came within reach. It was stopped for D's rule.

Trial D's rounds changed 112, 130 and 25 nets, and ``eco-setup`` buffered the same two released drivers as in run
r20 (``_304344_``, 1.63 ns slew, and ``_304361_``, 2.10 ns). The final database counts 1,521 new nets, 932 released
nets removed and 2,223 kept nets routed differently, 4,676 in all by ``scripts/net_changes.py`` (run r20: 5,978).
The ECO's steps took cones 388 s, patch 44 s, reroute 502 s, rounds 1,130 and 918 s, ``eco-setup`` 359 s, last round
998 s and finish 390 s.

Figures
-------

``signoff run --record`` of ``signoff/aude_pct_eco.toml`` with every check, 10 jobs, on the final database
(``build/signoff/aude_pct_eco``, 1 h 46 min):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 760 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 5581 s
   FAIL  goals        11 of 12 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row aude_pct_eco:goals:nets_rerouted: remove the row
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL aude_pct_eco (not signed off): 28 passed; failed: goals; open: mutants; not applicable: rebuilt, levels, faults, record

The goal itself passed (``nets_rerouted: 4661 (at most 5850)``), and the pending row, which sign-off wants removed
once nothing fails under it, is gone from ``signoff/pending``. Every other check passed. DRC ran the kit's main and
extra rules (862 rules) without a marker. ``scripts/gds_hash.py`` gives the GDS ``86598ff9...``, which the Makefile
now names as the layout on which the extra rules passed (``ECO_GDS_LAYOUT``, run r22).

====================================  =================================  ==========================================
Figure                                Run r20                            Run r22
====================================  =================================  ==========================================
setup slack                           +0.107 ns                          +0.102 ns (func, slow,
                                                                         ``u_regs.chain_enable[0]`` to
                                                                         ``u_farrow0.mu_slot[5]``)
hold slack, fast and slow             +0.053 ns, +0.204 ns               +0.054 ns (shift), +0.193 ns
cells added, removed, resized         2,141, 1,190, 11                   1,521, 932, 19
nets rerouted                         5,959 (at most 5,850)              4,661 (at most 5,850)
LVS                                   499,370 instances, 128,042 nets    499,844 instances, 127,680 nets
equivalence, RTL                      10,920 and 11,031 registers        10,920 and 11,031 registers
static IR drop VDD, VSS               1.30 mV, 1.38 mV (0.115%)          1.30 mV, 1.38 mV (0.115%)
power, workload                       88.77 mW                           88.62 mW
cell area, wire length                1,770,793 um2, 5.99 m              1,767,672 um2, 5.93 m
coverage, main bench alone            98.7%, 98.1%                       98.9%, 98.4%
mutants, all and control              25 of 30, 15 of 20                 25 of 30, 16 of 20 (3 more proved equal)
worst functional crossing             2.244 ns                           2.247 ns
Gray buses, largest launch, spread    3.252 ns, 0.118 ns                 3.248 ns, 0.118 ns
views: SDC against the constraints    within 0.4 ps                      within 0.5 ps
====================================  =================================  ==========================================

The mutants check drew the same five survivors as before; its control item caught 16 of 20 with three more proved
equivalent. The own checks, the cone check of the final netlist (0 of 23,515 endpoints differ), the views with their
Liberty, LEF and SDC checks, the crossing report and the picture pass on the final database (``make eco-check``,
``scripts/own_checks.sh``, ``make eco-views``, ``make eco-crossings``, ``make eco-picture``), and the frozen table's
exceptions are the 932 removed cells (``scripts/eco_frozen.py``).

Repeatability
-------------

A second build of the same steps ran in another folder, a clone at commit 616f4e8 that read the same release 1.0
database and synthesis (``make eco-layout``, 12 threads, at a lower priority beside the sign-off run). Its cone
patch, ``eco_1_patched.odb``, ``eco_2_routed.odb``, the three rounds' databases, ``eco_4_setup.odb`` and
``6_final.odb`` are equal to the first build's, byte for byte, and so are its DEF, netlist and SDC;
``scripts/gds_hash.py`` gives its GDS the same ``86598ff9...``.

Not run
-------

``make signoff`` from a clean checkout has not run on this flow, so release 1.0's rebuild, the ECO and sign-off at the
release bars have not run as one, and ``signoff run --release`` has not run on this database.
