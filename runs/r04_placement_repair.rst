r04: setup repair on the placement of r03
=========================================

ORFS's post-placement repair (``repair_timing -repair_tns 100``, then detailed placement) ran on the database of r03.

===================================  ==============  ==============
Figure (slow corner, ideal clocks)   before (r03)    after
===================================  ==============  ==============
WNS                                  -13.15 ns       -4.28 ns
TNS                                  -16,909 ns      -6,576 ns
violating endpoints                  7,993           6,436
hold WNS, fast corner                -0.39 ns        0.00 ns
instances                            115,961         116,476
===================================  ==============  ==============

The repair log ends at ``final | 46 | 998 | 510 | 0 | 255 | +0.4% | -2.813 | -228.6 | -6443.6 | 6436``; the
legalisation after it lost 1.5 ns on the worst path.

The worst remaining endpoints are the NCO frequency accumulator (-4.28 ns), the Kalman divider (-3.46 ns), the
rotator products, the register bank's read data and the Farrow outputs, each -2.4 to -2.9 ns, and the ``scan_en``
bound of 6 ns (-2.66 ns), whose fanout tree is twenty ``sg13g2_buf_1`` stages. The platform sets
``MATCH_CELL_FOOTPRINT = 1``, which keeps every repair buffer at the footprint of ``sg13g2_buf_1``; the flow now turns
it off. The RTL long paths are being pipelined. Placed timing is not yet within the 0.42 ns target.
