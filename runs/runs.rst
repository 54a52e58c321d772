Runs
====

Each run that decided something has a record beside this table. Timing is at the slow corner (slow_1p08V_125C) with
5% derates and ideal clocks until the clock-tree stage; hold is at the fast corner (fast_1p32V_m40C).

=====  ===========================================  ====================  ==========  ============  ==========  ==========  ===========  =======================
Run    What                                         Stage reached         WNS (ns)    TNS (ns)      Hold (ns)   Overflow    DRC count    Area (cells + SRAM)
=====  ===========================================  ====================  ==========  ============  ==========  ==========  ===========  =======================
r01    flow bring-up on a development top           detailed placement    not kept    not kept      not kept    not run     not run      not kept
r02    first full RTL, LAGS_PER_PASS = 12           detailed placement    -15.08      -10,667       -0.23       0           not run      1,511,461 + 701,578 um2
r03    LAGS_PER_PASS = 6                            detailed placement    -13.15      -16,909       -0.39       not run     not run      1,481,770 + 701,578 um2
r04    setup repair on r03                          placement repair      -4.28       -6,576        0.00        not run     not run      1,571,500 + 701,578 um2
r05    pipelined RTL, repair across footprints      placement repair      -0.96       -14.8         0.00        not run     not run      1,658,290 + 701,578 um2
r06    retimed RTL, scan stitched, clock trees      global route stopped  -0.05       -0.08         0.05        151         not run      1,680,170 + 701,578 um2
r07    r06 placement routed                         detailed route        -19.40      -2,124.86     not read    0           0            not read
r08    window block raised, no repair at GR         detailed route, cut   -2.33 (GR)  -159.16 (GR)  not read    0           0            not read
r09    mux at its pin, repair at GR, full run       GDS, full sign-off    -1.47       -37.79        -0.28       0           0            1,592,579 + 701,578 um2
r09e   the ECO stage on r09's routed database       GDS, partial runs     -0.30       -1.03         -0.05       0 (r09)     0            1,592,579 + 701,578 um2
r10    clock tree rebuilt, fitted GR capacitance    GDS, partial runs     -3.76       -99.72        met         1 edge      0            1,592,579 + 701,578 um2
r10e   two ECO rounds on r10's routed database      GDS, partial runs     -0.04       -0.04         met         1 edge      0            1,592,579 + 701,578 um2
r10g   r10's tree, reroute and repair at GR         global route          -0.37 (GR)  -2.73 (GR)    -0.15 (GR)  1 edge      not run      not read
r11    the project's own clock trees                clock-tree stage      +0.20 CTS   not read      0.05 CTS    not run     not run      1,592,579 + 701,578 um2
r12    250 um column gap, own trees routed, ECO     GDS, partial runs     +0.04       0.00          +0.05       0           0            1,592,579 + 701,578 um2
r12b   r12 with the ECO's limit and port buffers    GDS, partial runs     -0.94       -6.14         +0.05       0           0            1,592,579 + 701,578 um2
r12c   r12b round 1, second ECO round reworked      GDS, sign-off no DRC  +0.14       0.00          +0.05       0           0            1,592,579 + 701,578 um2
r13    r12c rebuilt from an empty folder            GDS, full sign-off    +0.14       0.00          +0.05       0           0            1,592,579 + 701,578 um2
r13b   second round on the drivers' side            GDS, partial run      -0.25       -0.43         +0.05       0           0            1,592,579 + 701,578 um2
r13c   r13b, third round by resizing alone          GDS, full sign-off    +0.11       0.00          +0.05       0           0            1,592,579 + 701,578 um2
r14    release 1.0: make signoff, clean checkout    GDS, full sign-off    +0.11       0.00          +0.05       0           0            1,592,579 + 701,578 um2
r15    release 1.1 ECO on r14, first round          ECO round 1, partial  -0.54       -1.12         -0.02       not kept    0            not measured           
r16    release 1.1 ECO, released cells held         GDS, partial run      -0.12       -0.12         +0.05       not kept    not run      1,769,510 um2 (all)    
r17    release 1.1 ECO, round 1 w/o repair_design   GDS, full sign-off    +0.16       0.00          +0.05       not kept    0            1,769,280 um2 (all)
r18    release 1.1 ECO, no pulse kept past gates    GDS, sign-off runs    +0.14       0.00          +0.05       not kept    0            1,770,110 um2 (all)
r19    release 1.1: make signoff, clean checkout    GDS, release bars     +0.11       0.00          +0.05       not kept    0            1,770,201 um2 (all)
r20    release 1.1 ECO, Kalman mend, eco-setup      GDS, full sign-off    +0.11       0.00          +0.05       not kept    0            1,770,793 um2 (all)   
r21    trials to reroute fewer released nets        ECO route, round 1    see record  not read      not read    not kept    see record   not measured
r22    release 1.1 ECO, cones read released gates   GDS, full sign-off    +0.10       0.00          +0.05       not kept    0            1,767,672 um2 (all)
r23    release 1.1 ECO, diodes at the SRAMs         GDS, sign-off cut     +0.12 ECO   0.00 ECO      +0.05 ECO   not kept    not ended    not read
r24    release 1.1 ECO, stranded diodes moved       GDS, full sign-off    +0.11       0.00          +0.05       not kept    0            1,777,658 um2 (all)
=====  ===========================================  ====================  ==========  ============  ==========  ==========  ===========  =======================

Overflow is that of a global route, DRC the router's count after detailed routing; neither stage has been run on
r03 to r05. The r05 figures are the flow's own metrics after repair. The r06 setup figures are the project's own
slow-corner report on the placed database (ideal clocks), its hold figure the flow's after the clock-tree repair, and
its overflow that of a scratch route of its clock-tree database without the trunk rule. The r07 timing figures are
the flow's final report after routing, without the repair at global route. r01 ran on a development top
that is not part of the design, so its figures are not kept. The r08 figures are the flow's report after its global
route (r08 was cut off in the router's antenna rounds). The r09 timing figures are the flow's final report on the
router's database (no ECO), its hold figure the worst of the slow and fast corners on the same extraction, its area
the floorplan's cells and SRAMs; the full sign-off run of r09 reads -2.34 ns of setup with its derates and RC
corners. The r09e figures are the flow's final report on the ECO's database (sign-off's partial run reads -1.00 ns
of setup); its layout fails sign-off's minimum-area rules. The r10 figures are the flow's final report on the router's
database (sign-off's partial run reads -4.74 ns of setup); its global route left one edge over by one track. The r10g
figures are the flow's report after its global-route stage (both corners); it has no detailed route. The r10e figures
are the flow's final report on the second ECO round's database (sign-off's partial run reads -0.49 ns of setup on 15
endpoints); its layout passes sign-off's routing check. The r11 figures (CTS) are the flow's report after the tree stage's
repair (placement parasitics); r11 was judged by the clock script at the tree stage and from a global route, and not
routed. The r12 and r12b figures are sign-off's partial runs on the finished database (its slack check, every mode and
corner); its area is that of the floorplan, since the placement is the same netlist's. The r12c figures are its full
sign-off run's lines (``make signoff`` at commit 75f5c22, ``runs/r12c_eco_detour.rst``), which had every check but
``drc`` when it was stopped. The r13 figures are its full sign-off run's, on a database byte for byte r12c's; r13b's
are sign-off's partial run's (``runs/r13_clean_rebuild.rst``) and r13c's those of its full sign-off run (SIGNOFF PASS).
The r14 figures are those of release 1.0's ``make signoff`` at commit 164a7bd (``runs/r14_release.rst``), on a
database byte for byte r13c's; ``runs/signoff.csv`` holds the figures that it wrote with ``--record``. The r15 figures are sign-off's partial run on the first ECO round's database of release 1.1
(``runs/r15_eco.rst``); its hold figure is the scan-out port hold in ``shift`` at the fast corner (register hold
+0.047 ns), its DRC count the router's after the ECO's reroute, and its area was not measured. The r16 figures are sign-off's run with ``--only``
every check but drc, coverage and mutants on release 1.1's finished ECO database (``runs/r16_eco.rst``); its area
is sign-off's ``cell_area_um2``, SRAMs included, and DRC was not run on it. The r17 figures are sign-off's full run on release 1.1's ECO database built in steps at commit efd0ccf
(``runs/r17_eco.rst``), its DRC count the router's after each round's reroute, its area as r16's; the kit's DRC deck
found no marker either. The r18 figures are sign-off's run with ``--record`` and every check but ``drc`` on release 1.1's ECO
database built in steps at commit 486f812 (``runs/r18_eco.rst``), its DRC count the router's after each round's
reroute, its area as r16's; the kit's main DRC rules ran in the run at the release bars. The r19 figures are those of release 1.1's ``make signoff`` at commit 2031f08 from a clean
checkout (``runs/r19_release.rst``), whose run at the release bars ran the kit's main DRC rules; its DRC count and
area are taken as r18's are. The r20 figures are sign-off's run with ``--record`` and every check, the kit's extra DRC rules
included, on release 1.1's ECO database with the Kalman mend built in steps at commit 15c9235 (``runs/r20_eco.rst``);
its DRC count is the router's after each reroute and its area sign-off's cell area. The r21 row
is a set of trials on run r20's patched database (``runs/r21_reroute_trials.rst``), none taken into the flow: its
router runs ended without a marker, stopped on pins without access points, or were stopped, and its one round read
-0.18 ns after routing. The r22 figures are sign-off's run with ``--record`` and every check, the kit's extra DRC rules
included, on release 1.1's ECO database built in steps at commit 616f4e8, whose new cones read released gates
(``runs/r22_eco.rst``); its DRC count is the router's after each reroute and its area sign-off's cell area. Its three
trials that were stopped are in that record. The r23 figures are the last ECO round's own, since its sign-off run
with every check had not ended at the stop (``runs/r23_eco.rst``); its ``slack`` check had passed. The r24 figures are
sign-off's run with ``--record`` and every check, the kit's extra DRC rules included, on release 1.1's ECO database
built at commit 18c0ac8 with the diode step (``runs/r24_eco.rst``); its DRC count is the router's after each reroute
and its area sign-off's cell area.
