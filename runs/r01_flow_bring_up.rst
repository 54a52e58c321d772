r01: flow bring-up on a development top
=======================================

The flow was first run on a development top of the build folder only, with the real ports, the six SRAMs at their
instance paths, the root clock muxes and gates, and a few thousand registers between the ports. Each failure below
stopped the run through one of the flow's own checks, and each fix is now part of the committed flow.

=====================================================================  =====================================================
Failure (tool's line)                                                   Fix
=====================================================================  =====================================================
``check failed: supply: 446 supply pins on no net``                     the port buffers added after the grid had no
                                                                        supply; ``flow/place.tcl`` runs ``global_connect``
``[ERROR PDN-0179] Unable to repair all channels``                      Metal5 straps over the core left channels that
                                                                        pdngen could not repair; the core grid is Metal1
                                                                        rails and TopMetal1 straps, Metal5 runs over the
                                                                        SRAMs only
floorplan check: 115 rows and 7 cells inside the keep-out               ``cut_rows`` ignores placement blockages;
                                                                        ``flow/tapcell.tcl`` rebuilds the rows around it
``[ERROR PSM-0069] Check connectivity failed on VDD``                   the row touching the keep-out lost its rail under the
                                                                        grid obstruction; rows are cut 1 um clear of it
``check_setup``: 9,095 unconstrained endpoints after scan replacement   SCE pins connect to ``scan_en``; the scan inputs get
                                                                        a zero input delay; undriven SCD pins are counted as
                                                                        awaiting stitching
sign-off ``--early``: ``load/shift: cancel... 10 fF``                   the locked limits load every output at 20 fF in
                                                                        ``shift``; ``constraints/shift.sdc`` does so
``STA-0366`` on a copy of the SDC with a misspelt port name             none needed: the check stops the run as intended
=====================================================================  =====================================================

Not checked in this run: IR drop (no analysis yet), hold at the fast corner, the grid's current density.
