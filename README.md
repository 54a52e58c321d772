# Aude-PCT

Aude-PCT is the paired-carrier delay and Doppler tracker of an NGSO terminal modem. It follows the echo of the
terminal's own transmission in two receive chains (serving and handover satellite) and hands the adjacent adaptive
canceller a received sample and its replica once per three core cycles on each chain. It is one flat block, `aude_pct`,
on IHP SG13G2: a 120 MHz core with four 40 MHz lane clocks and a 25 MHz register ring, six SRAMs, full scan and coarse
clock gating.

![routed block](runs/routed.png)

The Aude-PCT specification, the interface manual (ports and registers), the design review table and the integration
notes are in `doc/`; the run records are in `runs/`.

## Targets and results

RTL freeze: the RTL of commit 904e68c is frozen. From then on an RTL change needs a reason from a report, a review
or a failing test.

Figures come from run r13 (`runs/r13_clean_rebuild.rst`): the frozen RTL built from an empty build folder up to the
router's database (`make route`, commit 703a7f7, whose stage inputs equal those of the later commits), the two ECO
rounds and the finish stage of commit f7ee4cf (second round's settings given on the command line; they are the
defaults from commit 9bbe746 on), then one `make signoff SIGNOFF_ARGS=--record`, which ran the whole `signoff run`,
the project's own checks and the hand-off views in 1 h 38 min. From the empty folder to the verdict took about 4
hours on this machine. The final database is byte for byte that of run r12c, so r12c's figures, crossing report, pin
table and layout picture stand for r13; `runs/signoff.csv` holds r13's recorded figures.

| target (specification) | limit | measured | source |
|---|---|---|---|
| canceller spacing, `cycles_per_output` | at most 3 cycles | 3 | bench, workload |
| lane-to-core latency less deskew, largest | at most 124,995 ps | 33,266 ps over every bench run; spread 8,216 ps (at most 8,333) | signoff goals, r13 |
| elastic-buffer slips | 0 | 0 | bench, all runs |
| dump to steering write | at most 600 cycles | 359 over every bench run (192 in the workload) | signoff goals, r13 |
| line and branch coverage | at least 90% | 98.5% and 97.8% (main bench alone) | r12c coverage check; passes in r13 |
| mutants caught | 26 of 30, 14 of 20 in control | main bench alone 26 of 30, 15 of 20 (m01); sign-off's mutants check passes | m01, r13 |
| synthesised logic cells | at most 1.5 x 222,000 | 111,120 (size check passes) | r09, r13 |
| starting utilisation, outline | 54%, 3:2 | 54.00%, 2,562.24 x 1,708.56 um | r13 floorplan check |
| router violations, antennas, DRC, LVS | 0 | router 0; antenna, routing, DRC (main and extra rules, 3 of 3) and LVS (11 of 11) pass | r13 |
| setup slack, every mode and corner | at least 0 | +0.137 ns (func, slow_1p08V_125C) | r13 slack check |
| hold slack, every mode and corner | at least 0 | +0.052 ns (func and shift, fast_1p32V_m40C) | r13 slack check |
| slew, capacitance, fanout, port buffers | Liberty limits, fanout 8 | 1 capacitance pin over: `u_farrow0.dump_log2_active[0]` 300.8 fF against 300 fF (func and shift, slow); slew, fanout, port buffers pass | r13 electrical check |
| core clock skew, insertion delay | at most 0.6 ns, 2.7 ns | 0.259 ns, 2.155 ns slow; 0.210 ns, 1.074 ns fast | r12c clock script (r13 passes); clocks check passes in r13 |
| lane and ring clock skew | at most 0.5 ns, 0.8 ns | lanes at most 0.072 ns, ring 0.023 ns (slow) | r12c clock script |
| window and lag SRAMs ahead of the register mean | about 1 ns | window 1.049 and 0.927 ns, lag 0.766 and 0.726 ns | r12c clock script |
| Gray buses: launch to first stage, spread | at most 6.0 ns, 1.5 ns | at most 3.248 ns, at most 0.118 ns | r12c Gray-bus script |
| clock-domain crossings | at most 6.0 ns | worst functional crossing 2.255 ns, 17 exceptions listed (`runs/crossings.rst`) | r12c crossing report |
| capture-mode hold | at least 0 | 0.185 ns slow, 0.051 ns fast; crossings 0.185 and 0.068 ns | r12c capture script |
| scan shift through every chain | every bit | 8 chains of 1,363 and 1,364 flops, every bit in two runs | r12c |
| static IR drop per rail | at most 3% | VDD 1.23 mV (0.10%), VSS 1.27 mV (0.11%) | r12c ir check; passes in r13 |
| hand-off views | models within a few ps or 1%; LEF as built | all built; largest model difference 7.8 ps; LEF check passes | r12c and r13 views |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, electrical open (1 pin) | r13 |

## Status

Closed:
- specification, interface manual, design review table (24 findings, each with its status and covering test or
  run) and integration notes with the pin table from the built LEF (`doc/`);
- reference model, RTL with `LAGS_PER_PASS` = 6 frozen at commit 904e68c, the self-checking top-level testbench
  (twelve runs) and the error-injection bench; the main bench alone meets the mutant bars that a release counts
  (26 of 30, 15 of 20 in control logic);
- floorplan: the frozen outline with a 250 um column gap in the window block, the 569.52 um keep-out derived and
  checked (CI and every routed run);
- the core clock tree of the project's own script (`flow/clock_trees.tcl`, `flow/clock_balance.tcl`), passing the
  clock script at both corners and sign-off's clocks check on r12c and r13;
- setup and hold in `func` and `shift` at every corner on r13 (sign-off's slack check, 36 of 36 items); the ECO's
  second round no longer runs repair_design, whose fanout count includes antenna diodes, and times the nets it
  changes at 1.6 times their placement estimate, the 90th percentile of its own reroutes (r12b read -0.945 ns);
- capture-mode hold, the Gray buses, the crossings, the scan shift simulation, the four-state simulation and the
  floorplan check on r13's database (own checks 2 min);
- every check of `signoff run` on r13 but electrical: DRC with the kit's main and extra rules, LVS, static IR drop
  per rail, power, equivalence, gate-level simulation, clocks, slack and the rest (28 checks);
- the layout rebuilds from committed files: r13's final database, built from an empty build folder, is byte for byte
  r12c's, and `make signoff` on it took 1 h 38 min, about 4 hours from the empty folder on this machine;
- `make views` builds the hand-off views (GDS, LEF, four Liberty models, netlists, SPEF, SDC) and checks them: on
  r13 all pass, largest model difference 7.8 ps; `make crossings` generated `runs/crossings.rst` from r12c's
  database, which is r13's;
- CI (`.ci/run` -> `make ci`) green on a clean checkout with an empty HOME at commits f7ee4cf (18 min 19 s) and
  f59ff92 (17 min 34 s).

Open (each miss stands in `signoff/pending`):
- one pin over the capacitance limit: `u_farrow0.dump_log2_active[0]` (Q of an sg13g2_sdfrbpq_1) at 300.8 fF
  against 300 fF at the slow corner in r13, the same pin as in r12b and r12c. The ECO's limit pass reads that net
  under the limit on its own corner-scaled extraction. Trial r13b (the second round reading the limits at a 3%
  margin and resizing the drivers) cleared every limit but lost setup (-0.249 ns at sign-off). Trial r13c (a third
  round on r13b that repairs setup by resizing alone, `ECO_LAST=1`) passes the whole `signoff run` (SIGNOFF PASS:
  setup +0.112 ns, hold +0.052 ns, every slew and capacitance limit, DRC and LVS), the project's checks and the
  views, but it was built in pieces (`runs/r13_clean_rebuild.rst`): its settings are not yet the flow's defaults,
  and no `make signoff` from a clean checkout has built it;
- no release: no layout without an open item has been built by one `make signoff` from a clean checkout;
- a `START_POS` below one sample reads one unwritten window word (design review row 17); the specification makes
  it a host rule, and the RTL has no guard; a slip right before a frame marker can let a stale beat out (row 24).

The design is not signed off.


## Building and testing

Tools the project needs, all on the machine's PATH: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run signoff/aude_pct.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with scan stitching and its checks, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stage by stage; a stage is redone when the content of its inputs changes; `make final` runs two ECO rounds on the routed database and finishes it; `make final ECO_LAST=1` adds a third round that repairs by resizing alone; `make final ECO=0` finishes the router's own database |
| `make signoff` | everything from a clean checkout to GDS, the whole `signoff run` (`SIGNOFF_ARGS=--record` records its figures), with the project's own checks (`scripts/own_checks.sh`) and the hand-off views beside it, each step's end time in `build/signoff_times.log`, and one summary; it runs outside CI |
| `make views` | the hand-off views of the routed database into `build/views`, with the Liberty and LEF checks (`RESULTS=` names another results folder) |
| `make crossings`, `make pin-table` | the crossing report `runs/crossings.rst` from the final database, and the integration notes' pin table `doc/pin_table.rst` from the built LEF (both generated and committed) |
| `make check-floorplan ODB=...` | the floorplan and scan-chain check on a database |
| `make cases` | regenerates the testbench vectors in `tests/cases/` from the reference model |

The project's own checks, each seen to fail once on a bad input: `scripts/check_floorplan.py` (floorplan, both
utilisation figures, pins, macros, scan chains, layers), `scripts/scan_shift_sim.py` (scan shift through every chain
of a netlist), `scripts/four_state_sim.py` (no control output unknown after reset, Icarus), `scripts/gray_bus.tcl`
(launch to first stage and bit-to-bit spread of the eight Gray buses), `scripts/clock_tree.tcl` (skew, insertion
delay and the SRAMs' early offset per clock and corner) `scripts/capture_timing.tcl` (hold of a capture pulse with
every domain on `ring_clk`, one corner a session), `scripts/check_liberty.tcl` (each timing model against OpenSTA on
the routed database) and `scripts/check_lef.py` (the LEF against the database and the GDS).

`build/` is a scratch folder; make it a link to a cache folder before building.
