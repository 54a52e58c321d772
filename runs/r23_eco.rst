r23: release 1.1's ECO with antenna diodes at the SRAMs
=======================================================

Sign-off's ``antenna`` check runs the router's ``check_antennas`` on the routed database, where an SRAM is its LEF
abstract, and the kit's DRC deck in sign-off leaves antennas out. The kit's own antenna deck counts a net as protected
when a diode or a driver joins it through any metal, also through a layer above the one being judged. Read with the
metal and gates inside the SRAMs, and with a diode or driver counted only from the metal that joins it, the GDS of
run r22 (commit 1998529) breaks the technology LEF's cumulative ratio on one net, ``u_window0.u_even.u_mem/A_ADDR[6]``
(``net30556``): 250 on Metal4 against 200.

Run r23 adds that reading of a GDS to the project as a check of its own, reads release 1.0's GDS with it, and gives
the ECO an antenna diode beside every SRAM input and every gate that an SRAM output drives. The steps ran at commit
9d3a269 in the working build on release 1.0's final database, rebuilt byte for byte in this run (``make
release-check``, 2 h 28 min: ``6_final.odb`` ``ba623f39...``), with 12 threads for every ECO step.

The antenna check of the GDS
----------------------------

``scripts/antenna_gds.py`` writes a run-time copy of the kit's ``antenna.drc`` with three fixed edits (a net never
counts as protected, so the protected limit is never taken, and each layer's ratio is zero where the metal up to that
layer joins a diode or driver of more than 0.16 um2), runs it with KLayout on the GDS and lists every gate over the
limit by net, a net being the gates of one cell with the same ratio on every layer. It fails above a metal ratio of 220
and on any marker of another rule, and it fails when the deck cannot run, stops before its last rule or writes no
report, or when a value of the report cannot be read. ``make antenna`` reads release 1.0's GDS, ``make eco-antenna``
release 1.1's, and ``make signoff`` runs the second beside sign-off.

``make antenna-selftest`` (in ``make ci``) draws three gates with a 60 um2 Metal2 plate: one without a diode, one with
a diode joined by Metal1, and one whose diode only Metal3 joins. The check flags the first and the third (241.9 on
Metal2) and fails; the kit's deck unchanged flags the first alone.

On release 1.0's GDS (28 min on 3 threads) the check fails. Every gate over the limit lies inside an SRAM:

.. code-block:: text

   248.3 on Metal4 against 200 (first above it on Metal4), over 220: 2 gates at (838.725, 1140.798), (838.725, 1142.610) in u_window0.u_even.u_mem (RM_IHPSG13_2P_512x32_c2_bm_bist)
   215.1 on Metal3 against 200 (first above it on Metal3), within 220: 2 gates at (2009.495, 1174.398), (2009.495, 1176.210) in u_window0.u_odd.u_mem (RM_IHPSG13_2P_512x32_c2_bm_bist)
   210.7 on Metal3 against 200 (first above it on Metal3), within 220: 2 gates at (798.945, 1149.197), (798.945, 1151.010) in u_window0.u_even.u_mem (RM_IHPSG13_2P_512x32_c2_bm_bist)
   204.9 on Metal3 against 200 (first above it on Metal3), within 220: 2 gates at (1943.620, 126.518), (1943.620, 128.330) in u_lag1.u_ram.u_mem (RM_IHPSG13_1P_256x32_c2_bm_bist)
   203.5 on Metal2 against 200 (first above it on Metal2), within 220: 2 gates at (811.695, 1136.350), (811.695, 1138.162) in u_window0.u_even.u_mem (RM_IHPSG13_2P_512x32_c2_bm_bist)
   200.5 on Metal3 against 200 (first above it on Metal3), within 220: 2 gates at (1754.640, 88.470), (1754.640, 90.282) in u_lag1.u_ram.u_mem (RM_IHPSG13_1P_256x32_c2_bm_bist)
   200.4 on Metal4 against 200 (first above it on Metal4), within 220: 2 gates at (814.755, 1144.750), (814.755, 1146.562) in u_window0.u_even.u_mem (RM_IHPSG13_2P_512x32_c2_bm_bist)
   antenna_gds: FAIL, 7 nets (14 gates) above the limit of 200 on the metal layers, 1 of them above 220, largest ratio 248.3; 0 markers of other rules

Release 1.0 is frozen, so its GDS keeps these seven nets; release 1.1's GDS replaces it. The report names the cell
and not the net: a guess by the cell's input pin nearest to each gate named ``A_ADDR[2]`` for the gates at x =
838.725 um, which lie about 2.5 um from the pin ``A_ADDR[6]`` in x and 47 um inside the macro, so the script gives no
pin.

The change
----------

``flow/eco_patch.tcl`` now puts an ``sg13g2_antennanp`` beside each of the 1,556 connected SRAM inputs, tied pins
and the clock pins among them, and beside each of the 200 gates that SRAM outputs drive, unless a diode of the net lies
within 10 um of the pin already (4 pins share one). An SRAM pin's diode is drawn just outside the macro's edge, and
legalisation puts it in the first free site of the rows, 21 to 45 um from the pin, since the rows stop about 21 um
from each SRAM. The diodes join their nets before the reroute, so every net into or out of an SRAM is routed afresh.
The patch adds 1,752 diodes and 3,249 cells in all, and routes 4,398 nets against run r22's 2,683. No other new cell
is placed differently from the same patch without the diodes (a comparison of the two patched databases).

Steps
-----

======================  ==========  ==========  ====================================================================
Step                    r22 (s)     r23 (s)     Result of r23
======================  ==========  ==========  ====================================================================
cone comparison         388         551         the patch of run r22
patch                   44          42          3,249 cells added, 939 removed, 4,398 nets to route
reroute                 502         584         4,417 nets rerouted (19 clock trunks among them)
round 1                 1,130       1,783       -0.33 ns after its reroute
round 2                 918         1,580       +0.02 ns
``eco-setup``           359         427         one buffer beside ``_304361_`` (2.109 ns slew), as in run r22
round 3                 998         1,056       +0.12 ns, one pin over its capacitance limit at the 3% margin
finish                  390         443
======================  ==========  ==========  ====================================================================

The rounds' antenna repair inserted 42 diodes in all (35 and 3 in the first round's two passes, 4 in the second round). ``make
eco-layout`` counts 3,339 cells added against release 1.0's final database, 1,787 of them antenna diodes and
1,552 others (run r22: 1,521), 932 removed, 26 resized, 1,552 new nets, 4,035 released nets routed differently and
932 removed.

The diodes and the rounds
-------------------------

The ECO rounds buffer a net over its limits behind a new cell and leave its diodes where they are. Thirteen of the
patch's diodes lie more than 50 um from every other pin of their net after the rounds. On the net of
``u_lag0.u_ram.u_mem/A_DOUT[23]``, whose capture flop is 314 um from the pin, the first round put the flop behind a new
buffer beside the SRAM (``eco_limit_339137``) and left the flop's diode, ``eco_diode_78``, at the far end of the SRAM's
net, 317 um away. That pin then drives 75.46 fF at the slow corner against its limit of 64 fF. On some nets the round
moved the SRAM pin itself behind a buffer, so the diode no longer shares a net with it. No step yet puts such a diode
back beside the SRAM pin or gate of its net after the rounds.

A trial after the run (commit be1085b, reverted by the next commit) added a step between the last round and the
finish, ``flow/eco_diodes.tcl``. Every SRAM input and every gate that an SRAM output drives that has no diode of its
net within 50 um takes the nearest stranded patch diode, or a new one, beside it, and the nets that change are routed
again with ``flow/eco_route.tcl``. It ran once on this run's ``eco_5_round3.odb`` with 4 threads and its reroute with
8, and the finish ran on its result in a scratch folder:

- 1,756 pins want a diode, 36 of them had none within 50 um; 13 stranded diodes moved, 23 new ones, no diode removed;
- 67 nets rerouted in 550 s, without a router violation;
- the net of ``u_lag0.u_ram.u_mem/A_DOUT[23]``: 60.8 um of wire against 347.1 um, and 12.7 fF of wire capacitance
  at the slow corner (``flow/extract.tcl``) against 70.8 fF;
- 3 patch diodes still lie more than 50 um from every other pin of their net, since legalisation put them up to
  66.8 um from the place drawn for them;
- ``scripts/antenna_gds.py`` on its GDS fails on one net: ``247.2 on Metal3 against 200, over 220: 2 gates at
  (1247.165, 719.235), (1247.165, 720.960) in place35579 (sg13g2_buf_1)``. The step's reroute runs no antenna repair,
  unlike the ECO rounds, and takes a stranded diode off its net.

The step is therefore not in the flow, and the figures below are run r23's, without it.

Figures
-------

``signoff run -j 10 --record`` of ``signoff/aude_pct_eco.toml`` with every check started at 23:12 UTC on the final
database, beside the own checks, the views, the crossing report, the picture and ``make eco-antenna``. At this stop
(00:53 UTC) its DRC with the kit's extra rules (``extra0.drc``, one core) had not ended, so the run had written no
verdict, no ``report.json`` and no figures, and ``runs/signoff.csv`` still holds run r22's. What it had printed:

.. code-block:: text

   PASS lock, design, bench (20 of 20), size, structure, crossings, placement, equiv, antenna, parasitics, grid,
        slack (36 of 36), corners, frozen, coverage, macros, clocks, constrained, exceptions, sdc, routing, power,
        rtl, gatesim (24 of 24), ir, lvs (11 of 11)
   FAIL  electrical   15 of 19 items passed, 320 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lag0.u_ram.u_mem/A_DOUT[23] 75.46 fF (at most 64)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_lag0.u_ram.u_mem/A_DOUT[23] 68.08 fF (at most 64)
           (and the same two in shift)
   OPEN  mutants      1 of 2 items passed, 897 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The antenna check of the GDS (``make eco-antenna``, 29 min on 4 threads) passes:

.. code-block:: text

   antenna_gds: PASS, 0 nets (0 gates) above the limit of 200 on the metal layers, 0 of them above 220; 0 markers of other rules

The own checks pass (Gray buses at most 3.253 ns, spread 0.118 ns), the cone check of the final netlist finds 0 of
23,515 endpoints that differ, the views and their checks pass, the worst functional crossing is 2.234 ns, and the
frozen table is unchanged (``scripts/eco_frozen.py``: the same 932 removed cells). ``signoff/pending`` now lists the
capacitance item and the ECO's bounds on added cells and rerouted nets as misses, with their figures.

Not run
-------

``make signoff`` from a clean checkout has not run on this flow, and no second build of the ECO's steps compared its
databases with these. ``signoff run --release`` has not run on this database.
