r03: placement at LAGS_PER_PASS = 6
===================================

The RTL with all units and ``LAGS_PER_PASS`` = 6 was taken through the flow to detailed placement.

The first attempt stopped in the floorplan check: ``FAIL window block: column gap 99.8 um``. The macro script rounded
both window columns to the nearest site, which can take up to a site width off the 100 um gap. ``flow/macros.tcl`` now
rounds the west column down and the east column up. The second attempt passed all 13 items of the floorplan check.

===============================================  =================
Figure                                           value
===============================================  =================
synthesised cells, all                           214,612
of which ``sg13g2_buf_1`` from ABC               111,685
flip-flops (all scan after replacement)          10,071
instances at floorplan                           105,498
instances after detailed placement               115,961
die                                              2,499.36 x 1,666.98 um
starting utilisation, core                       54.04%
starting utilisation, core less the keep-out     58.25%
cell area with scan flops                        1,481,770 um2
SRAM area                                        701,578 um2
slow-corner WNS / TNS after detailed placement   -13.15 ns / -16,909 ns
fast-corner hold WNS / TNS                       -0.39 ns / -6.5 ns
===============================================  =================

Timing is with ideal clocks, 5% derates, the func constraints and no timing repair. The worst paths were of two
kinds. Fanout trees that repair_design built from ``sg13g2_buf_1`` only, with slews of 1.2 to 1.6 ns per stage, on
high-fanout nets (``u_kalman.chain``, ``scan_en``, the synchronised core reset). And real logic depth: the slot-start
cycle of ``farrow`` (about 40 gate levels from ``running`` through the position adjustment, the address select and
the window-delay compare), the divider operand load of ``kalman``, the read multiplexer of ``reg_bank`` and the
discriminator's division setup. The hold misses are on the window SRAMs' ``B_ADDR`` pins, whose late hold window the
early SRAM clock of the clock-tree stage is planned to cover.
