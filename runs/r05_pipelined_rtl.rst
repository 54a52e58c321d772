r05: placement after the long-path changes
==========================================

The RTL of commit ffb8681 (farrow, kalman, reg_bank, discriminator, nco_rotator and lag_engine pipelined; the slot
phase decoded locally in each chain) went through synthesis, floorplan, placement and the post-placement repair, with
repair now allowed to size across footprints (run r04).

=========================================  ==============  ==============
Figure                                     r04             r05
=========================================  ==============  ==============
die                                        2,499.36 x      2,549.76 x
                                           1,666.98 um     1,697.22 um
instances after repair                     116,476         123,991
cell area after repair                     1,571,500 um2   1,658,290 um2
WNS before repair                          -13.10 ns       -10.23 ns
WNS after repair (flow's metric)           -4.25 ns        -0.96 ns
TNS after repair (flow's metric)           -6,606 ns       -14.8 ns
hold WNS after repair (flow's metric)      0.00 ns         0.00 ns
=========================================  ==============  ==============

The repair log ends at ``final | 62 | 885 | 451 | 0 | 226 | +0.4% | -0.941 | -5.0 | -10.5 | 54 |
u_nco0.derot_q[6]``: 54 endpoints still fail, the worst in the rotator's derotation output. The flow's metric is taken
over both corners as the flow loads them. A separate slow-corner report on the repaired database (OpenSTA, ideal
clocks with a 150 ps clock slew, the func constraints) gives WNS -0.99 ns and TNS -19.8 ns. Placed timing is still
about 0.55 ns short of the 0.42 ns target.
