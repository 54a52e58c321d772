Aude-PCT integration notes
==========================

Aude-PCT is delivered as one hard block, ``aude_pct``, on IHP SG13G2. The die is 1,938 x 1,292 um (3:2) with 15 um core margins, derived from the planning estimate of cell area in the Aude-PCT specification, Floorplan. The outline is fixed at RTL freeze from the measured area, and the figures below change with it. Coordinates are in um from the southwest corner of the die. The block sits with the converter pads to its west and the canceller abutting its east edge.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the north edge. The south edge has no pins.

=====  ==============================================  ===================================================================
Edge   Pins                                            Placement
=====  ==============================================  ===================================================================
west   lanes 0 to 3, 15 pins each (60)                 above the keep-out (y 430.67 to 1,292), lanes 0 and 1 above lanes 2 and 3
east   reference stream (36)                           in the middle, centred at y 646
east   canceller 0 (57)                                above the reference, centred at y 969
east   canceller 1 (57)                                below the reference, centred at y 323
north  ``core_clk``, ``core_rst_n``                    ``core_clk`` at the centre (x 969), ``core_rst_n`` beside it
north  ring (20)                                       west of the core pins
north  test (18)                                       east of the core pins
=====  ==============================================  ===================================================================

Each lane's group is centred in its quarter of the west edge above the keep-out: lane 0 at y 1,184.33, lane 1 at 969.00, lane 2 at 753.67 and lane 3 at 538.33. From north to south a group holds ``laneN_data[11:6]``, ``laneN_frame``, ``laneN_clk``, ``laneN_data[5:0]`` and ``laneN_rst_n``, so each lane clock lies in the middle of its lane's pins.

The block is timed with every input driven by sg13g2_buf_4 and every output loading 20 fF, or 10 fF on the canceller outputs. The port timing is given in the Aude-PCT interface, Ports.

Clocks
------

=============  ==========  ====================================================================================
Clock          Frequency   Requirement
=============  ==========  ====================================================================================
``core_clk``   120 MHz     from the SoC clock generator, on the same reference oscillator as the converters
``laneN_clk``  40 MHz      forwarded by converter N through the pads, frequency-locked to one third of ``core_clk``
``ring_clk``   25 MHz      register ring, and the shift and capture clock of all domains in scan
=============  ==========  ====================================================================================

The lane clocks may have any phase, and the phase may wander. After a chain aligns, each of its lanes must stay less than one sample period (25 ns) from its phase at alignment. A frequency offset between a lane clock and ``core_clk`` is outside the specification and is reported as slips. The clocks are asynchronous to each other and need no balancing against each other. Clock jitter must fit within the block's setup uncertainty of 0.25 ns (core), 0.75 ns (lanes) and 1.0 ns (ring) and its hold uncertainty of 50 ps. Clock insertion delay inside the block is at most 2.7 ns from the pin to every sink, and the timing models carry it.

Resets
------

Each reset pin (``core_rst_n``, ``ring_rst_n``, ``lane0_rst_n`` .. ``lane3_rst_n``) is active low. It can be asserted and released at any time without regard to its clock, because the block synchronises it on two edges of its own domain. The SoC must follow these rules:

* All resets are asserted at power-up until the clocks are stable.
* Each reset stays asserted for at least 320 ns (eight ``ring_clk`` periods) while the clocks of the domains that watch it run. These are all clocks for ``core_rst_n``, and ``core_clk`` for ``ring_rst_n`` and the lane resets.
* A lane whose clock stops is held in its lane reset until the clock runs again, and a lane clock runs through a core reset unless its lane is in reset.
* ``test_mode`` is 0 and static in functional operation, because it holds all reset synchronisers inactive. ``scan_en`` is 0.

The resets may be released in any order. What each reset does alone, and the first access after each reset, are given in the Aude-PCT specification, Resets, and the Aude-PCT interface, Resets at the ports.

Keep-out
--------

The SoC's clock synthesizer takes a square of 430.67 um (one third of the die height) at the southwest corner of the die. The block places no cells there and has no shape on Metal1 to Metal5 inside it. Its TopMetal1 straps end at the keep-out's north edge, so the area is free on every layer. The abstract carries the outline less the keep-out as an overlap shape and has no obstruction inside the keep-out.

Power
-----

The block's VDD and VSS pins are its TopMetal1 vertical straps. The chip connects to them from its own TopMetal2 grid, and TopMetal2 is left free over the whole block. Inside the block the straps feed Metal5 horizontal straps and Metal1 follow-pin rails, and the SRAM supplies (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS) join the Metal5 straps. The block has no other supply pins.

IR drop
-------

Static IR drop inside the block is at most 3% of the supply per rail, measured from the TopMetal1 pins to the cell and SRAM supply pins. This is the block's share. The chip's drop up to the TopMetal1 pins adds to it, so the chip budgets its own grid to the block's pins at its total limit less these 3%.

Hand-off views
--------------

The hand-off consists of the views below, built by the project's Makefile from the signed-off database. None of them exists yet.

===============  =================================================================================================
View             Content
===============  =================================================================================================
GDS              full layout with the standard cells and SRAMs merged
LEF              abstract with the signal pins, the TopMetal1 power pins, Metal1 to Metal5 obstructions outside the keep-out
Liberty          timing model for ``func`` and for ``shift``, at slow_1p08V_125C and fast_1p32V_m40C
netlist          Verilog after routing, with scan chains and clock trees
SPEF             extracted parasitics for each corner
SDC              the constraints of ``func`` and ``shift`` with which the block is signed off
crossing report  each clock-domain crossing with its synchroniser and its maximum-delay constraint
===============  =================================================================================================

Test
----

In ``shift``, ``test_mode`` and ``scan_en`` are 1 and ``ring_clk`` at 25 MHz clocks all domains. The block has 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, timed at 16 ns against ``ring_clk``. In capture, ``scan_en`` is 0 and the clocks stay as in shift. Capture-mode timing has no run yet, and its constraints will be added to the hand-off once that run exists.
