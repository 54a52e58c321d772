include = ["signoff/aude_pct.limits.toml", "signoff/aude_pct_eco_power.toml", "signoff/aude_pct_eco_frozen.toml"]
design = "designs/aude_pct_eco.json"
patience = 3

[files]
synth = "build/eco/flow/results/ihp-sg13g2/aude_pct/base/1_2_yosys.v"
odb = "build/eco/layout/6_final.odb"
gds = "build/eco/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched by placement; the functional mode holds both test inputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock domain to the next; transparent while the launching clock is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.overflow_toggle", "u_lane*.read_gray", "u_lane*.read_ready", "u_lane*.write_gray", "u_lane*.write_ready", "u_regs.lane_enable", "u_ring.acknowledge", "u_ring.core_ready", "u_ring.request", "u_ring.ring_ready"]
reason = "Gray FIFO pointers, the lane overflow toggle, the lane enable and the four-phase ring handshake levels each pass a two-flop synchroniser in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "lane*_rst_n"]
to = ["u_core_rst_sync.sync_stage*", "u_ring_rst_sync.sync_stage*", "u_lane*_rst_sync.sync_stage*"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through the two-stage reset synchroniser of its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write", "u_ring.access_wdata", "u_ring.access_address"]
to = ["u_regs.request_write", "u_regs.request_data", "u_regs.request_address"]
reason = "the access fields are held in ring-domain flops during the handshake and taken into the core only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_hold"]
to = ["u_ring.read_data"]
reason = "read data is held in the core during the handshake and taken into the ring only after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.storage"]
to = ["u_lane*.read_word"]
reason = "each FIFO entry and the Gray write pointer load at the same lane edge, and the core reads the entry only at the second core edge after the first synchroniser stage takes the pointer, two core periods (16.7 ns) against the 6.0 ns bound on the word path"

[[extra_bench]]
top = "aude_pct_stress_tb"
files = ["build/eco/src/tb/aude_pct_stress_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=fifo +seed=11", "+test=lag +seed=12", "+test=testmode +seed=13", "+test=kreset +seed=14", "+test=stop +seed=15", "+test=slip +seed=16"]

[[coverage.exclude]]
module = "kalman"
text = ["default: microcode = control(OP_END);"]
reason = "the program counter holds at OP_END and every jump targets a listed word, so it never leaves 0 to 82"

[[coverage.exclude]]
module = "discriminator"
text = ["default: angle = 16'd0;"]
reason = "the CORDIC steps only while the count is at most its last step, 13, so the angle index never reaches 14 or 15"

# the ECO's own bounds, set from the cone comparison of the two syntheses before the layout was changed and before
# the new cones took released gates of the same function: 1,913 cells in the new cones and 1,800 in the released
# cones of the 338 changed endpoints, with the 10 new flops; the bounds keep the ratios to the cones that the first
# patch's bounds had (2,500, 1,600 and 5,000 for 1,632 and 1,593 cells), to the nearest 50, whose margins are for
# the repair of the release's ECO rounds
[[goal]]
figure = "cells_added"
max = 2950

[[goal]]
figure = "cells_removed"
max = 1800

[[goal]]
figure = "nets_rerouted"
max = 5850

# the block's share of the specification's 3%, as the integration notes split it with the chip
[[goal]]
figure = "ir_drop_pct"
max = 1.0
