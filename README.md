# Aude-PCT

Aude-PCT is the paired-carrier delay and Doppler tracker of an NGSO terminal modem. It follows the echo of the
terminal's own transmission in two receive chains (serving and handover satellite) and hands the adjacent adaptive
canceller a received sample and its replica once per three core cycles on each chain. It is one flat block, `aude_pct`,
on IHP SG13G2: a 120 MHz core with four 40 MHz lane clocks and a 25 MHz register ring, six SRAMs, full scan and coarse
clock gating.

![routed block of release 1.0](runs/routed.png)

*Release 1.0 as routed (run r14): standard cells in grey-blue, the six SRAMs in blue (the four window SRAMs in the
middle with the column gap between them, the two lag SRAMs on the north and south edges), the core clock tree's
upper nets in green, and the southwest keep-out hatched.*

![ECO database of release 1.1, run r24](runs/routed_eco.png)

*Release 1.1's ECO database as routed in run r24 (`make eco-layout`, `make eco-picture`): the same layout with the
ECO's added cells marked in red, the antenna diodes in rows along each SRAM's pin edge among them.*

The Aude-PCT specification, the interface manual (ports and registers), the design review table and the integration
notes are in `doc/`; the run records are in `runs/`.

## Release 1.1 (not signed off)

Release 1.1 is a functional ECO on release 1.0's routed layout. Release 1.0's RTL, bench and cases stay as they are:
the RTL and bench changes are the patches `eco/rtl.patch` and `eco/tb.patch`, which `make eco-src` applies to a
copy, and release 1.1 has its own sign-off configuration, `signoff/aude_pct_eco.toml`, with the locked limits, a
[frozen] table against release 1.0's database and the ECO's own bounds. The layout is an all-layer ECO, since release
1.0 has no spare cells. The RTL patch

- clamps a `START_POS` below one sample to one sample wherever the chain reads it (design review row 17);
- drops every beat that reaches `cancel_out` in the 15 cycles after the aligner leaves ALIGNED (row 24);
- keeps no pulse through a closed clock gate: the lag engine takes a sample only when its enable holds the gate open
  for the next edge, so a `LAG_DATA` read or a clear of `lag_en` just before a boundary no longer starts the next
  group in mid-dump, and the edge that stops a chain's track clock clears the correlator's term steps, the Farrow
  status stage and the discriminator's job (row 23);
- drops the steering write of a Kalman update that runs across a chain start, also when the write falls in the start
  slot itself, and leaves `STEER_TIME` as it was (row 30).

The layout ECO also puts an antenna diode beside every SRAM input and every gate that an SRAM output drives
(`flow/eco_patch.tcl`), and after the ECO rounds, which put some of those nets behind new buffers, `make eco-diodes`
(`flow/eco_diodes.tcl`) puts every diode that no longer lies within 80 um of such a pin of its net beside such a pin
that lacks one, and routes their nets again with the router's antenna repair. Sign-off's antenna check reads an
SRAM as its abstract, and the GDS of run r22, read with the metal and gates inside the SRAMs and a diode or driver
counted only from the metal that joins it, broke the technology LEF's ratio on `u_window0.u_even.u_mem/A_ADDR[6]`
(250 on Metal4 against 200). `make eco-antenna` (`scripts/antenna_gds.py`, a run-time copy of the kit's antenna
deck) makes that reading, and `make signoff` runs it.

The hand-off views' SDC files give each budget against the clock edge at the block pin, with the mean clock arrival
subtracted from an output budget and added to an input budget, and a views check holds them to the repository's
constraints on the routed database. Sign-off's IR analysis feeds each rail at the TopVia2 points of an assumed chip
TopMetal2 grid (row 27), and the documents carry the corrections of the specification and the interface manual.

Figures of run r24 (`runs/r24_eco.rst`): the ECO database that commit 18c0ac8 built in steps in the working build
(run r23's rebuild of release 1.0, byte for byte, and its ECO steps up to the last round, kept since their inputs
are unchanged, then `eco-diodes` and the finish), one `signoff run --record` of the ECO's configuration with every
check, the kit's extra DRC rules included, and one `make signoff` at commit b7eef2a from a clean checkout on that
build folder, whose run at the release bars compared its figures with that record. A `make signoff` from an empty
build folder (release 1.0's flow and the whole ECO, over six hours) has not run on this flow:

| target | limit | release 1.1, run r24 |
|---|---|---|
| sign-off | SIGNOFF PASS | `make signoff`: SIGNOFF FAIL at the release bars, 29 checks passed; `mutants` (25 of 30, the tool: row of `signoff/pending`) and `goals` (`nets_rerouted`, listed) failed, since nothing may be open at a release; `record` passed (21 of 21 figures within 2% of the recording run's). The recording run: 28 passed, `goals` failed on the same item, `mutants` open |
| antenna ratios of the GDS, with the metal inside the SRAMs (own check) | at most 200 (the check fails above 220) | no gate above 200, no marker of another rule (`make eco-antenna`, 32 min on 4 threads); release 1.0's GDS: 7 nets above 200, the worst 248.3 |
| setup and hold, every mode and corner | at least 0 | setup +0.114 ns (`func`, slow corner), hold +0.054 ns (`func` and `shift`, fast corner); `slack` 36 of 36 |
| slew, capacitance, fanout | Liberty limits, fanout 8 | every limit met, `electrical` 19 of 19; worst capacitance `u_lag0.u_ram.u_mem/A_DOUT[12]` 57.64 fF against 64 fF (slow); `u_lag0.u_ram.u_mem/A_DOUT[23]`, 75.46 fF in run r23, drives 17.4 fF |
| DRC, LVS | no marker, 0 faults | DRC with the kit's main and extra rules (862 rules) 3 of 3 in the recording run, the main rules in the run at the release bars; LVS 11 of 11 |
| [frozen], equivalence, antenna (router) | kept, proved, none | passed; the frozen exceptions are the same 932 removed cells |
| ECO goals | at most 2,950 added, 1,800 removed, 5,850 nets rerouted | 1,552 added (sign-off leaves the 1,787 antenna diodes out), 932 removed; 6,567 nets rerouted, a listed miss |
| static IR drop, power | block's share 1% of the 3% | `ir` passed (0.115% of the block's 1%); power 88.67 mW in the workload |
| coverage, mutants | 90%; 85% and 70% | `coverage` passed (lines 98.7%, branches 98.1%); main bench 25 of 30 (open, see below) |
| own checks | pass | all pass (floorplan, four-state with a start below one sample, scan shift, Gray buses at most 3.253 ns and 0.118 ns spread, clock trees and capture-mode hold at both corners); cone check of the final netlist 0 of 23,515 endpoints differ |
| views, crossings, pin table | pass | views and their checks pass; worst functional crossing 2.235 ns (`runs/crossings_eco.rst`); pin table as release 1.0's |
| wall time | | ECO steps of run r23: cone comparison 551 s, patch 42 s, reroute 584 s, rounds 1,783 and 1,580 s, `eco-setup` 427 s, last round 1,056 s; `eco-diodes` 447 s, finish 431 s (12 threads); recording sign-off run 2 h 6 min (its DRC with the extra rules ended 6,786 s in); `make signoff` 33 min, its sign-off run at the release bars 22 min |

Release 1.1 is not signed off:

- `make signoff` at commit b7eef2a from a clean checkout, on the build folder that held run r24's database, ended
  SIGNOFF FAIL at the release bars on the two items of `signoff/pending` alone, which a release counts as failures;
  every other check, the own checks, the views, the crossing report, the cone check and the antenna check of the GDS
  passed;
- `signoff/pending` lists two items. The ECO's own bound of 5,850 rerouted nets was set before the antenna diodes,
  each of which joins a released net into or out of an SRAM, so that net is routed afresh: sign-off counts 6,567.
- The second item is the mutants item, a fault of the check. The main bench catches 25 of 30 mutants against
  a bar of 26. Mutant 16 holds chain 1's track clock gate open. It changes registers inside the chain while the
  chain is stopped, but each of them is reloaded before it is read, so no output changes and no bench test can
  catch it (run record r19 traces every register on that clock). Sign-off's proof, which would replace such a
  mutant, stays undecided within its fixed 20 s CPU limit. `make mutant-outputs` stands in for it (every output of
  the twelve main-bench runs is equal at every core and ring edge with and without the mutant, also on the RTL of
  run r20, which is release 1.1's). The outcome moves between runs: in one of fifteen runs (the sign-off part of
  `make signoff` on run r18's cached build) the check set survivor 26 aside by its own rule, caught 26 of 30 and
  passed; in the other fourteen, the four runs of run r20, a run of the check alone on commit 68a2cba and the sign-off
  runs of runs r22, r23 and r24 (two in run r24) among them, it did not.

The directed tests fail on release 1.0's RTL or on the previous RTL patch and pass on the patched RTL (run records
r15, r18 and r20).

## Release 1.0

Release 1.0 is commit 164a7bd: the RTL frozen at commit 904e68c and the flow whose defaults build the released
layout. Its figures come from run r14 (`runs/r14_release.rst`): one `make signoff SIGNOFF_ARGS=--record` in a clean
checkout of that commit with an empty build folder, which built the block from RTL to GDS (2 h 57 min), ran the whole
`signoff run`, the project's own checks and the hand-off views (1 h 35 min, beside one another), and ended **SIGNOFF PASS** (29 checks passed; `record` is not applicable in a run that writes the record), with the own checks and the views passing; 4 h 32 min in all.
`signoff run --release` on the same database ended SIGNOFF PASS as well (30 checks, 47 min with 3 jobs, `runs/r14_release.rst`; at a release of over 10,000 cells the tool runs the kit's main DRC rules and leaves out the extra ones, which the `make signoff` run checked). `runs/signoff.csv` holds r14's recorded figures. Release 1.0's
flow files have not changed since, and run r15 rebuilt its final database byte for byte. `make signoff-release-1.0`
repeats its sign-off; `make signoff` now signs off release 1.1.

## Targets and results

The table gives release 1.0's figures. Every figure below is from run r14 unless the source names another run.

| target (specification) | limit | measured | source |
|---|---|---|---|
| canceller spacing, `cycles_per_output` | at most 3 cycles | 3 | bench, workload |
| lane-to-core latency less deskew, largest | at most 124,995 ps | 33,266 ps over every bench run; spread 8,216 ps (at most 8,333) | signoff goals |
| elastic-buffer slips | 0 | 0 | bench, all runs |
| dump to steering write | at most 600 cycles | 359 over every bench run (192 in the workload) | signoff goals |
| line and branch coverage | at least 90% | 98.5% and 97.8% (main bench alone) | coverage check |
| mutants caught | 26 of 30, 14 of 20 in control | main bench alone 26 of 30, 15 of 20 (run record m01); mutants check passes | mutants check |
| synthesised logic cells | at most 1.5 x 222,000 | 111,120 (size check passes) | size check |
| starting utilisation, outline | 54%, 3:2 | 54.00%, 2,562.24 x 1,708.56 um | floorplan check |
| router violations, antennas, DRC, LVS | 0 | router 0; antenna, routing, DRC (the kit's main and extra rules, 3 of 3) and LVS (11 of 11) pass | sign-off |
| setup slack, every mode and corner | at least 0 | +0.112 ns (func, slow_1p08V_125C) | slack check |
| hold slack, every mode and corner | at least 0 | +0.052 ns (func and shift, fast_1p32V_m40C); +0.199 ns at the slow corner | slack check |
| slew, capacitance, fanout, port buffers | Liberty limits, fanout 8 | every limit met (19 of 19); least slew margin 19 ps (`u_window0.u_even.u_mem/A_DIN[10]`, slow) | electrical check |
| core clock skew, insertion delay | at most 0.6 ns, 2.7 ns | 0.259 ns, 2.155 ns slow; 0.210 ns, 1.074 ns fast | clock script; clocks check (25 of 25) |
| lane and ring clock skew | at most 0.5 ns, 0.8 ns | lanes at most 0.072 ns, ring 0.023 ns (slow) | clock script |
| window and lag SRAMs ahead of the register mean | about 1 ns | window 1.049 and 0.927 ns, lag 0.766 and 0.726 ns | clock script |
| Gray buses: launch to first stage, spread | at most 6.0 ns, 1.5 ns | at most 3.248 ns, at most 0.118 ns | Gray-bus script |
| clock-domain crossings | at most 6.0 ns | worst functional crossing 2.256 ns, 17 exceptions listed (`runs/crossings.rst`) | crossing report, crossings check |
| capture-mode hold | at least 0 | 0.185 ns slow, 0.051 ns fast; crossings 0.185 and 0.068 ns | capture script |
| scan shift through every chain | every bit | 8 chains of 1,363 and 1,364 flops, every bit in two runs | scan shift simulation |
| static IR drop per rail | at most 3% | VDD 1.23 mV (0.10%), VSS 1.27 mV (0.11%) | ir check |
| power, workload at 120 MHz | (recorded) | 88.2 mW | power check |
| hand-off views | models within a few ps or 1%; LEF as built | all built; largest model difference 7.8 ps (0.7%); LEF check passes | views checks |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`--release`: SIGNOFF PASS, 30 checks) | sign-off |

## Status

Closed:
- specification, interface manual, design review table (29 findings, each with its status and covering test or
  run) and integration notes with the pin table from the built LEF (`doc/`);
- reference model, RTL with `LAGS_PER_PASS` = 6 frozen at commit 904e68c, the self-checking top-level testbench
  (twelve runs) and the error-injection bench; the main bench alone meets the mutant bars that a release counts
  (26 of 30, 15 of 20 in control logic);
- floorplan: the frozen outline with a 250 um column gap in the window block, the 569.52 um keep-out derived and
  checked (CI and every routed run);
- the core clock tree of the project's own script (`flow/clock_trees.tcl`, `flow/clock_balance.tcl`), passing the
  clock script at both corners and sign-off's clocks check;
- closure on the routed database by three scripted ECO rounds (`flow/eco.tcl`): the router's result repaired on its
  extracted parasitics; a second round that reads the slew and capacitance limits at a 3% margin and resizes their
  drivers; a third that wins back setup by resizing alone; each rerouting only the nets it changed;
- release 1.0 (run r14): SIGNOFF PASS in `func` and `shift` at every corner from one `make signoff` in a clean
  checkout, with the project's own checks (floorplan, four-state, scan shift through all eight chains, Gray buses,
  clock trees at both corners, capture-mode hold at both corners) and the hand-off views (GDS, LEF, four Liberty
  models, netlists, SPEF, SDC) and their checks passing; the crossing report, pin table and layout picture are from
  its final database, which is byte for byte that of trial r13c (built in pieces before its settings were the
  flow's defaults);
- the whole build and sign-off in one working session: 4 h 32 min on this 15-core machine (flow 2 h 57 min,
  `signoff run` 1 h 35 min, in which DRC with the extra rules takes 5,682 s);
- CI (`.ci/run` -> `make ci`) green on a clean checkout with an empty HOME at commits 164a7bd (17 min 26 s) and f367b3c (16 min 7 s), and with release 1.1's bench step at a89c940 (21 min 22 s, with the ECO running beside it).

Closed for release 1.1 (runs r15 to r24 and the tests on both RTLs):
- the specification, interface manual and reference model of release 1.1 (`make cases` still regenerates the locked
  cases unchanged), the RTL patch and the bench patch, with a directed test for each fix that fails without it and
  passes with it; the main bench passes 20 of 20 items and the stress bench its six runs on the patched RTL;
- design review rows 17, 23, 24, 26, 27, 28, 29, 30 and 31 closed (row 27 by the ir check at the TopVia2 points);
- the interface manual's row for `chain_en` cleared while a Kalman update runs gives the design's `STEER_TIME`: the
  TIME of the steering write that the stopped chain discards;
- release 1.0's final database rebuilt byte for byte from its flow, last in run r19 from a clean checkout (2 h 44 min,
  `6_final.odb` ba623f39...); `flow/eco.tcl` and every other release 1.0 flow file are unchanged since 1b5ff2a;
- the ECO scripts (`scripts/eco_cones.py`, `flow/eco_patch.tcl`, `flow/eco_route.tcl`, `flow/eco_setup.tcl`,
  `flow/eco_diodes.tcl`, `make eco-layout`), whose netlist sign-off proves equivalent to the patched RTL, and the
  rounds that keep every released cell in its place; every ECO script is in use. The trial patches of run r21 (`runs/r21/`) apply to
  commit 68a2cba and are outside the build and CI;
- the new cones read released gates of the same function that lie within 150 um of the registers that they serve
  (`scripts/eco_cones.py`, proved pair by pair by ABC's cec), and a new cell on a released net is placed by the
  nearest pin of that net's buffer tree (`flow/eco_patch.tcl`), so run r22's ECO rerouted 4,661 nets (run r20:
  5,959) with 1,521 cells added and 932 removed, within the ECO's bounds, before the diodes below;
- antenna diodes beside every SRAM input and every gate that an SRAM output drives (1,752), on that pin's net also
  where an ECO round put the pin behind a new buffer: `flow/eco_diodes.tcl` moved the 10 diodes that the rounds had
  stranded in run r24, and every diode then lies within 65 um of such a pin of its net; the antenna check of the GDS
  with the metal inside the SRAMs (`scripts/antenna_gds.py`, `make eco-antenna`) finds no gate above the ratio of 200
  on run r24's GDS and fails on release 1.0's and on its self-test;
- the ECO repeated on the flow of run r22: two builds of its steps at commit 616f4e8 wrote the same patch and the
  same databases at every step, `6_final.odb`, DEF, netlist and SDC included, and GDS files equal but for their dates
  (run r20 showed the same for the flow of commit 15c9235); the flow with the diodes was built once (its steps up
  to the last round in run r23, the diode step and the finish in run r24);
- the hand-off SDC files with the mean arrival subtracted from output budgets, and their check (`make check-sdc`,
  run by `make views`), which fails on the files of the previous `flow/views.tcl`;
- on run r24's ECO database every sign-off check but the mutants item and the ECO's bound on rerouted nets passed in
  one `signoff run --record` (DRC with the kit's main and extra rules, LVS, electrical with every SRAM pin within its
  capacitance limit, [frozen], equivalence, setup and hold in both modes at every corner), and `runs/signoff.csv`
  holds its recorded figures; the project's own checks, the views with the SDC check, the crossing report, the cone
  check of the final netlist and the antenna check of the GDS pass on it (table above), and the crossing report, pin
  table and layout picture are from that database;
- the IR feed points (`scripts/power_sources.py`) and the split of the 3% between the block and the chip in the
  integration notes;
- CI green on a clean clone with an empty HOME at 486f812 (17 min 47 s), 265886e (18 min 4 s), f6149f4
  (17 min 44 s), 15c9235 (22 min 24 s, beside a sign-off run), 13c5952 (19 min 20 s), 22ead74 (21 min 58 s, beside a
  router trial), 03a0542 (16 min 59 s), cdd3ecd (17 min 22 s) and 195d877 (20 min 53 s).

Open:
- release 1.1 is not signed off (see Release 1.1 above): `signoff/pending` holds two items that fail the release
  bars, the mutants item, whose verdict moves between runs, and the ECO's bound on rerouted nets; a `make signoff`
  from an empty build folder has not run on the flow of run r24;
- the ECO's own bound on rerouted nets: sign-off counts 6,567 against 5,850 in run r24 (`make eco-layout`: 1,552 new
  nets, 932 removed and 4,038 released nets routed differently), since every net into or out of an SRAM is routed
  afresh with its diode;
- release 1.0's GDS, read with the metal inside the SRAMs (`make antenna`), has 7 nets into its SRAMs above the
  technology LEF's ratio of 200, one of them above 220 (248.3 on Metal4 in `u_window0.u_even.u_mem`); release 1.0 is
  frozen, and sign-off's antenna check, which reads each SRAM as its abstract, passed on it;
- `scripts/antenna_gds.py` lists gates by cell and by their ratios, not by net, since the kit's deck does not name
  the net of a marker;
- design review row 25 (mutants at the release bars) is open for the same reason;
- the correlator's first term step is cleared at the stop like the others, but no test fails without that clear;
- the control run's restarts across a Kalman update check the aims s to s + 3 through their stop and start cycles
  and the update lengths that the run calibrates, since the cut-short update leaves no trace on the mended RTL: an
  RTL that dropped the update at the stop would pass them. The s − 1 aim accepts either `STEER_TIME`, though the
  interface (Requests that meet) gives the TIME of the write discarded after the stop, and the control run now reaches
  lane sample 13,400 of its case's 13,700;
- a Kalman write pulse in the start slot's first two cycles still loads the NCO's pending words, which the next
  write replaces before any boundary applies them (found by reading the RTL);
- the control-logic mutants 91, 92, 97, 108 and 112 that the main bench misses have no test (run record r18 argues
  108 and 112 unobservable);
- `farrow` settles a Kalman steering write against a host one a cycle later than `nco_rotator` does, so a Kalman
  write followed in the next cycle by a host write would apply the Kalman step with the host's `FREQ` and `RATE`;
  the register ring cannot issue the two writes that this needs in consecutive cycles, and nothing documents it
  (found by reading the RTL);
- a discriminator request acknowledged while its chain is stopped stays raised until `chain_en` is set again; no
  effect was found and nothing documents it (found by reading the RTL);
- the plan gives a hold-off of 14 to 19 cycles, and the specification's derivation allows 14 to 18 (a lane word can
  arrive two cycles after the previous one after a late synchroniser sample); the RTL uses 15;
- the views' SDC files count from the mean clock arrival without derates, while sign-off, with its 5% derates, counts
  a -max budget from the reference register's late arrival and a -min budget from its early one (about 96 ps either
  way on `core_clk` at the slow corner).

## Building and testing

Tools the project needs, all on the machine's PATH: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy and the klayout module,
and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the antenna check's self-test, `signoff run signoff/aude_pct.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with scan stitching and its checks, the floorplan and scan check, `signoff run --early` on the placed database, and `signoff run signoff/aude_pct_eco.toml --only lock,design,bench` on the patched copies |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stage by stage; a stage is redone when the content of its inputs changes; `make final` runs three ECO rounds on the routed database and finishes it (`ECO_LAST=0` leaves out the third, which repairs by resizing alone); `make final ECO=0` finishes the router's own database |
| `make signoff` | release 1.1 from a clean checkout: release 1.0's layout to GDS, checked against run r14's database (`make release-check`), with the ECO's synthesis beside it once release 1.0's synthesis is done; the cone comparison, which reads release 1.0's final database; the ECO (`make eco-layout`); one `signoff run --release` of `signoff/aude_pct_eco.toml`, which compares its figures with `runs/signoff.csv`, with the cone check of the final netlist (`make eco-check`), the project's own checks (`scripts/own_checks.sh`), the hand-off views with the pin table, the crossing report, the layout picture and the antenna ratios of the GDS (`make eco-antenna`) of the ECO's database beside it; each step's end time in `build/signoff_times.log`, and one summary, which also says whether the kit's extra DRC rules have passed on that layout (`scripts/gds_hash.py` hashes the GDS with its dates zeroed); it runs outside CI. `make signoff-release-1.0` signs off release 1.0 as run r14 did (`SIGNOFF_ARGS=--record` records its figures) |
| `make mutant-outputs` | every output of the main bench's twelve runs at every core and ring edge on the patched RTL and on one mutant of it (`MUTANT=`, a patch on `build/eco/src`; default `tests/mutants/track_gate_open.patch`); it stands in for sign-off's proof where that proof stays undecided |
| `make eco-src` | the patched RTL and bench under `build/eco/src` (`ECO_RTL=0`: the patched bench on release 1.0's RTL) |
| `make eco-synth`, `eco-cones`, `eco-patch`, `eco-route`, `eco-released`, `eco-rounds`, `eco-diodes`, `eco-finish`, `eco-layout` | release 1.1's ECO step by step on release 1.0's final database, into `build/eco/layout` (`eco-setup` readies the third round: on paths near a miss after the second round it takes the ECO's own buffers out again and puts a buffer beside each released driver that slews over 1 ns; `eco-diodes` follows the third round and puts the antenna diodes that the rounds stranded beside the SRAM pins and SRAM-driven gates that lack one); a step is redone when its inputs' content changes (its thread count included), and `make eco-layout` prints the ECO's figures and each step's wall time; `make eco-check` compares the final netlist with the patched synthesis endpoint by endpoint |
| `make eco-crossings`, `make eco-views`, `make eco-picture` | release 1.1's crossing report (`runs/crossings_eco.rst`), hand-off views and pin table, and layout picture with the ECO's cells marked (`runs/routed_eco.png`), from the ECO's final database (`ECO_LABEL=` names the run in the generated files) |
| `make eco-antenna`, `make antenna`, `make antenna-selftest` | the antenna ratios of release 1.1's GDS, or of release 1.0's, with the metal and gates inside the SRAMs and each diode or driver counted only from the metal that joins it (`scripts/antenna_gds.py`, a run-time copy of the kit's antenna deck, over half an hour); it lists every net over the technology LEF's ratio of 200 and fails above 220 or on a marker of another rule; the self-test draws three gates on which it must flag two |
| `make views` | the hand-off views of the routed database into `build/views`, with the Liberty, LEF and SDC checks (`RESULTS=` names another results folder) |
| `make crossings`, `make pin-table` | the crossing report `runs/crossings.rst` from the final database, and the integration notes' pin table `doc/pin_table.rst` from the built LEF (both generated and committed) |
| `make check-floorplan ODB=...` | the floorplan and scan-chain check on a database |
| `make cases` | regenerates the testbench vectors in `tests/cases/` from the reference model |

The project's own checks, each seen to fail once on a bad input: `scripts/check_floorplan.py` (floorplan, both
utilisation figures, pins, macros, scan chains, layers), `scripts/scan_shift_sim.py` (scan shift through every chain
of a netlist), `scripts/four_state_sim.py` (no control output unknown after reset, Icarus), `scripts/gray_bus.tcl`
(launch to first stage and bit-to-bit spread of the eight Gray buses), `scripts/clock_tree.tcl` (skew, insertion
delay and the SRAMs' early offset per clock and corner) `scripts/capture_timing.tcl` (hold of a capture pulse with
every domain on `ring_clk`, one corner a session), `scripts/check_liberty.tcl` (each timing model against OpenSTA on
the routed database), `scripts/check_lef.py` (the LEF against the database and the GDS), `scripts/check_sdc.tcl`
(the port budgets of each view's SDC file against the mode's constraints, at the pins), `scripts/mutant_outputs.py`
(every output of the main bench with and without one mutant) and `scripts/antenna_gds.py` (the antenna ratios of a
GDS with the metal inside the SRAMs; it fails on its self-test's gates and on release 1.0's GDS). Sign-off's
`antenna` check reads each SRAM as its abstract and sign-off's DRC leaves antennas out, so `scripts/antenna_gds.py`
stands in for the GDS's antenna rules. `scripts/net_changes.py` counts the nets that one DEF
file adds, removes and routes differently against another, to follow the ECO's steps; it stops on a file without a
NETS section, and its sum is near sign-off's `nets_rerouted` without being it.

`build/` is a scratch folder; make it a link to a cache folder before building.
