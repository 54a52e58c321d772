r21: trials to reroute fewer released nets
==========================================

Run r20's ECO rerouted 5,959 nets against the ECO's own bound of 5,850 (sign-off's ``nets_rerouted``, run record
r20). Run r21 looks for where those nets come from and tries five changes of the ECO's placement and routing. None
of them reroutes fewer nets, and none is taken into the flow: the flow and the ECO database stay those of run r20, and
release 1.1 is not signed off. The trials ran at commit 68a2cba on run r20's patched database
(``eco_1_patched.odb``; the padding trial ran the patch step again on release 1.0's database), with 12 threads for
each router run; their changes are the patches in ``runs/r21/``, which apply to that commit and are not part of the
build.

Where the rerouted nets come from
---------------------------------

``scripts/net_changes.py`` compares the NETS sections of two DEF files: new nets, removed nets, and kept nets whose
routing text differs. Its sum comes near sign-off's figure without being it (5,978 on run r20's final database,
where sign-off counts 5,959); it serves to follow the steps. Each step of run r20 against the start database that
sign-off's ``frozen`` check wrote (``start.def``):

==============  =====  =======  ======================  ========================  =====
Database        New    Removed  Kept, routing differs   of them, other pins       Sum
==============  =====  =======  ======================  ========================  =====
patch, route    2,116  1,190    2,349                   1,374                     5,655
round 1         2,137  1,190    2,598                   1,389                     5,925
round 2         2,140  1,190    2,642                   1,400                     5,972
eco-setup       2,141  1,190    2,644                   1,402                     5,975
round 3, final  2,141  1,190    2,647                   1,402                     5,978
==============  =====  =======  ======================  ========================  =====

The patch and its reroute give 5,655 of the 5,978. New and removed nets and released nets with other pins (4,680)
come with the patch; the other 975 are released nets that the router moved while it joined the new cones. The end
points of their changed wires lie within 5 um of a new cell for 754 of them, within 20 um for 121 more. The router's
markers after each iteration of that step were 11,500, 3,577, 3,566, 95 and 0: in its first three iterations it
reroutes only nets without wires, and from the fourth it may rip up any net in a marker, released ones too.

The first round adds 253 released nets to the figure. 240 of them have a changed wire within 2 um of a changed wire of
a net that the round rerouted itself; none has one within 2 um of a changed wire of the 23 clock trunk nets, which
every round routes afresh (flow/eco.tcl). The round added 94 cells (73 antenna diodes and 21 buffers), moved 25 of
the ECO's cells, resized 50 in place, and routed 175 nets; the diodes took a second detailed route of their own.

The trials
----------

=====================================  ==========================================================================
Patch (``runs/r21/``)                  Result
=====================================  ==========================================================================
``trunks_kept.patch``                  the route step leaves the trunks' wires on: the router reworked all 23 of
                                       them; 2,402 kept nets with a different routing, against 2,349
``trunks_fixed_jumpers.patch``,        the trunks' wires are encoded FIXED while the router runs and ROUTED again
route step                             after it (``flow/wire_type.tcl`` of the patch; a round trip of the 23 nets
                                       wrote the same DEF byte for byte): no trunk changed and the router ended
                                       without a marker (four stood for twelve iterations, 823 s against 570 s),
                                       but 2,354 kept nets had a different routing, against 2,349
``antenna_global_routes.patch``        antenna diodes on the global routes of the changed nets before the detailed
                                       route, with the released cells locked: 76 diodes, and the router stopped
                                       with DRT-1231 (a pin without access point) on 12 pins in four attempts
``trunks_fixed_jumpers.patch``,        the rounds hold the trunks too and repair antennas by jumpers first: the
round 1                                jumper pass left all 37 nets over the ratio and cost a detailed route, 69
                                       diodes followed; after the round the sum was 5,943 against 5,925, and
                                       setup read -0.18 ns against -0.01 ns. Stopped there
``released_wires_fixed.patch``         every net that keeps its wires (124,404) is FIXED for the route step's
                                       first detailed route: markers 11,077, 3,451, 3,593, 2,847, 2,594, about six
                                       minutes an iteration once only the new nets could move. Stopped there
``new_cell_padding.patch``             the patch legalises the new cells with a site of padding on each side (548
                                       of them moved over 20 um, against 302): the route step ended without a
                                       marker, with 2,389 kept nets rerouted against 2,349 (sum 5,695 against
                                       5,655)
=====================================  ==========================================================================

With every released wire held, some 2,600 markers stay between the new cones' cells and wires and the released
wires around them, which says that the new cells cannot be joined without moving released wires. Holding the trunks,
placing the diodes earlier or spacing the new cells apart does not change that. What has not been tried: placing the
new cones' cells where the released wiring leaves room (the legaliser sees cells, not wires), fewer new cells, and
keeping the wires of nets whose cells are only resized in place (their pins' shapes change, so each such wire would
need a check that it still reaches its pin).

Also in this run
----------------

``signoff run signoff/aude_pct_eco.toml --only mutants`` on commit 68a2cba caught 25 of 30 with the same five
survivors (``build/signoff_mut3``, 578 s); the pending row now counts one pass in eleven runs.

Not run: sign-off on any trial database, and the trials' later steps.
