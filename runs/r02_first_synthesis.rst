r02: first synthesis of the full RTL, LAGS_PER_PASS = 12
========================================================

The first complete RTL (top level of 15:05 and 15:36 on the day of the trial netlist) was synthesised by the ORFS
configuration of ``flow/config.mk`` at the slow corner and placed through detailed placement.

===============================================  ===============  ===============
Figure                                           first synthesis  second synthesis
===============================================  ===============  ===============
synthesised cells, all                           220,373          217,110
of which ABC buffers                             114,404          113,109
logic cells (buffers and ties aside)             105,969          104,001
flip-flops                                       10,460           10,440
instances at floorplan                           not placed       106,581
instances after detailed placement               not placed       117,496
===============================================  ===============  ===============

The planned size was about 30,000 synthesised cells and 31,000 placed instances. A hierarchical count put the excess
in the datapath: farrow about 7,000 cells per chain (2,200 planned), nco_rotator 7,900 (1,800), track_correlator
5,900 (1,800), kalman 8,300 (3,500) and reg_bank 4,500 (800). The lag engine costs about 220 generic cells per lag per
chain, so the allowed range of ``LAGS_PER_PASS`` moves the design by about 3,600 cells and no value reaches 31,000.
``LAGS_PER_PASS`` was set to 6, the value nearest the target (run r03).

Placement of the second synthesis: die 2,517.60 x 1,678.32 um, 54.00% starting utilisation (58.20% over the core less
the keep-out), slow-corner WNS -15.08 ns and TNS -10,667 ns after detailed placement with ideal clocks and no timing
repair, hold -0.23 ns at the fast corner on window SRAM ``B_ADDR`` pins, and no global-route overflow on the detailed
placement (29.5% usage).

Decision: LAGS_PER_PASS = 6. The size miss stays open (the planned size and the locked planned cell count of the
sign-off limits are not met).
