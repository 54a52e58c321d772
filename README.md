# Aude-PCT

Aude-PCT is the paired-carrier delay and Doppler tracker of an NGSO terminal modem. It follows the echo of the
terminal's own transmission in two receive chains (serving and handover satellite) and hands the adjacent adaptive
canceller a received sample and its replica once per three core cycles on each chain. It is one flat block, `aude_pct`,
on IHP SG13G2: a 120 MHz core with four 40 MHz lane clocks and a 25 MHz register ring, six SRAMs, full scan and coarse
clock gating.

![placed block](runs/placed.png)

The Aude-PCT specification, the interface manual (ports and registers), the design review table and the integration
notes are in `doc/`; the run records are in `runs/`.

## Targets and results

Figures of the bench come from `signoff run signoff/aude_pct.toml --only design,bench` on the commit that adds the large-Doppler run (RTL of commit ffb8681); placement
figures from run r05 of `runs/` (r05 on the RTL of commit ffb8681, the RTL of 0ba461f).

| target (specification) | limit | measured | source |
|---|---|---|---|
| canceller spacing, `cycles_per_output` | at most 3 cycles | 3 | bench, workload |
| lane-to-core latency less deskew, largest | at most 124,995 ps | 33,266 ps | bench, all runs |
| lane-to-core spread over runs | at most 8,333 ps | 8,216 ps (25,050 to 33,266), frame-marked samples | bench, all runs |
| elastic-buffer slips | 0 | 0 | bench, all runs |
| dump to steering write | at most 600 cycles | 359 | bench, all runs |
| starting utilisation | 54% | 54.00% (58.20% over the core less the keep-out) | r05 |
| outline | 3:2 | 2,549.76 x 1,697.22 um | r05 |
| placed instances | about 31,000 | 123,991 | r05 |
| placed slow-corner WNS | no worse than -0.42 ns | -0.96 ns (54 endpoints) | r05 |
| placed fast-corner hold | at least 0 | 0.00 ns | r05 |
| skew, insertion delay, Gray-bus spread, IR drop | see the specification | not measured: no clock tree or routing yet | |


## Status

Closed:
- specification, interface manual, design review table and integration notes (`doc/`);
- reference model (`model/`), full RTL of every unit with `LAGS_PER_PASS` = 6, and the self-checking top-level
  testbench with its generated cases, whose nine runs (a large-Doppler run among them) pass on RTL in 18 s;
- constraints for `func` and `shift`, the flow through placement with its checks, and the floorplan check, which
  passes 13 of 13 items on the placed database and was seen to fail on a database with a rotated SRAM and a pin on the
  wrong edge;
- `signoff run --early` on the placed database passes lock, sdc, constrained and exceptions.

Open:
- the design is about 3.5 times its planned size (first synthesis about 104,000 logic cells against about 30,000), so
  the die is about 2.5 x 1.7 mm instead of 1.9 x 1.3 mm, and the sign-off size bar of 1.5 times the planned cells is
  expected to fail; see run r02;
- placed timing misses the 0.42 ns target: -0.96 ns after repair on 54 endpoints (r05), the worst in the rotator's
  derotation output;
- the power grid has Metal5 straps over the SRAMs only, and IR drop has not been analysed;
- scan chains are not stitched, there is no clock tree, routing, GDS or full sign-off run yet, and no scan shift or
  four-state simulation;
- mutants: the bench catches 21 of 30 drawn mutants (bar 26); control logic passes with 15 of 19; the survivors are
  listed in `signoff/pending` and need an error-injection bench and a test-mode run; coverage joins CI at RTL freeze.

The design is not signed off.


## Building and testing

Tools the project needs, all on the machine's PATH: `signoff` (the project's sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy,
and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run signoff/aude_pct.toml --only lock,design,bench,mutants`, the flow through global placement with its checks and the floorplan check, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage; a stage is redone when the content of its inputs changes |
| `make check-floorplan ODB=...` | the floorplan and scan check on a database |
| `make cases` | regenerates the testbench vectors in `tests/cases/` from the reference model |

`build/` is a scratch folder; make it a link to a cache folder before building.
