#!/usr/bin/env python3

import argparse
import filecmp
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs/aude_pct_eco.json"
SOURCE = ROOT / "build/eco/src"
MONITOR = ROOT / "tests/mutants/output_monitor.sv"
KIT_CELLS = ROOT / "tests/mutants/kit_cells.sv"
SRAM_VERILOG = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = ["RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 300
OUTPUT_LINE = re.compile(r"OUTPUTS (at|end) core_edges (\d+) ring_edges (\d+) time_ns ([\d.]+) "
                         r"core_hash ([0-9a-f]{16}) ring_hash ([0-9a-f]{16})")

# sign-off's bench build and run limits; the probe that sign-off binds in is left out, and the build runs on three
# jobs where sign-off's runs on four
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                   "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--prefix", "Vbench", "-o",
                   "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
                   "--output-split-cfuncs", "1000", "-j", "3", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE="]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]


def fail(message):
    print(f"FAIL mutant outputs: {message}")
    sys.exit(1)


def build(name, rtl):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    files = [rtl / Path(path).name for path in design["files"]]
    bench_files = [ROOT / path for path in bench["files"]]
    includes = sorted({str(path.parent) for path in files + bench_files}) + [str(ROOT)]
    command = ["verilator", *VERILATOR_FLAGS, "--timescale", bench["timescale"], "--Mdir", str(folder / "obj"),
               "--top-module", bench["top"], *[f"-I{path}" for path in includes], *map(str, models),
               *map(str, files), *map(str, bench_files), str(MONITOR)]
    started = time.monotonic()
    with open(folder / "build.log", "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            fail(f"the {name} build timed out after {BUILD_TIMEOUT} s, see {folder / 'build.log'}")
    if result.returncode != 0 or not (folder / "obj/bench").is_file():
        fail(f"the {name} build failed (exit {result.returncode}), see {folder / 'build.log'}")
    print(f"built {name} in {time.monotonic() - started:.0f} s")
    return folder / "obj/bench"


def simulate(binary, plusargs, log):
    command = [*RUN_LIMITS, str(binary), "+verilator+seed+1", *plusargs]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        log.write_text(shlex.join(command) + "\ntimed out\n")
        return None, [], []
    log.write_text(shlex.join(command) + "\n" + result.stdout + result.stderr)
    hashes = []
    bench_lines = []
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("OUTPUTS"):
            match = OUTPUT_LINE.fullmatch(line)
            if not match:
                fail(f"unparsed line in {log}: {line}")
            hashes.append(match.groups())
        elif line.strip() and not line.startswith("- "):
            bench_lines.append(line)
    return result.returncode, hashes, bench_lines


def describe(entry):
    return f"{entry[3]} ns (core edge {entry[1]}, ring edge {entry[2]})"


parser = argparse.ArgumentParser()
parser.add_argument("patch", help="a unified patch on build/eco/src, with paths a/rtl/NAME.sv")
parser.add_argument("--work", default="build/mutant_outputs")
arguments = parser.parse_args()
started = time.monotonic()

# inputs
design = json.loads(DESIGN.read_text())
bench = design["bench"]
patch = Path(arguments.patch).resolve()
work = (ROOT / arguments.work).resolve()
models = [SRAM_VERILOG / name for name in SRAM_MODELS] + [KIT_CELLS]
if not patch.is_file():
    fail(f"{patch} not found")
for path in [MONITOR, *models, *[ROOT / name for name in design["files"] + bench["files"]]]:
    if not path.is_file():
        fail(f"{path} not found (make eco-src makes build/eco/src)")
for tool in ["verilator", "patch", "prlimit"]:
    if not shutil.which(tool):
        fail(f"{tool} not on PATH")
period = design["clocks"][0]["period_ns"]
runs = [[*entry.split(), f"+period_ns={period}"] for entry in bench["plusargs"]]
if not runs:
    fail(f"no bench runs in {DESIGN.name}")

# mutated copy
mutated = work / "mutated"
shutil.rmtree(mutated, ignore_errors=True)
shutil.copytree(SOURCE / "rtl", mutated / "rtl")
result = subprocess.run(["patch", "-s", "-p1", "--batch", "--no-backup-if-mismatch", "-d", str(mutated), "-i",
                         str(patch)], capture_output=True, text=True)
if result.returncode != 0:
    fail(f"{patch.name} does not apply to {SOURCE / 'rtl'}: {(result.stdout + result.stderr).strip()}")
changed = [path.name for path in sorted((SOURCE / "rtl").iterdir())
           if not filecmp.cmp(path, mutated / "rtl" / path.name, shallow=False)]
if not changed:
    fail(f"{patch.name} changes no RTL file")
print(f"mutant {patch.name}: {', '.join(changed)} changed")

# builds
binaries = {"rtl": build("rtl", SOURCE / "rtl"), "mutant": build("mutant", mutated / "rtl")}
build_seconds = time.monotonic() - started

# runs
differing = 0
for plusargs in runs:
    name = ",".join(word.lstrip("+") for word in plusargs[:-1])
    outcome = {}
    for build_name, binary in binaries.items():
        log = work / build_name / f"run.{name}.log"
        outcome[build_name] = simulate(binary, plusargs, log)

    code, expected, bench_lines = outcome["rtl"]
    if code is None:
        fail(f"{name} timed out on the RTL after {RUN_TIMEOUT} s")
    if code != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in bench_lines:
        fail(f"{name} does not end with BENCH PASS on the RTL, see {work / 'rtl' / f'run.{name}.log'}")
    if not expected or expected[-1][0] != "end":
        fail(f"{name} printed no last output hash on the RTL")

    code, found, bench_lines = outcome["mutant"]
    if code is None:
        differing += 1
        print(f"differ {name}: the mutant's run timed out after {RUN_TIMEOUT} s")
        continue
    if found == expected:
        print(f"equal {name}: {len(expected)} hash lines to {describe(expected[-1])}")
        continue
    differing += 1
    first = next((index for index, pair in enumerate(zip(expected, found)) if pair[0] != pair[1]), len(found))
    before = f"equal to {describe(expected[first - 1])}" if first else "unequal from the first line"
    verdict = bench_lines[-1] if bench_lines else "no line from the bench"
    if first == len(found):
        change = f"the mutant's run stopped (exit {code}) without its last hash"
    elif found[first][0] == "end":
        change = f"the mutant's run ended at {describe(found[first])}"
    elif expected[first][0] == "end":
        change = f"the mutant's run went on past {describe(expected[first])}"
    else:
        sides = [side for side, column in [("core", 4), ("ring", 5)] if expected[first][column] != found[first][column]]
        change = f"{' and '.join(sides) or 'edge count'} hash differs at {describe(expected[first])}"
    print(f"differ {name}: {before}, {change}; mutant: {verdict}")

print(f"wall time {time.monotonic() - started:.0f} s, of which builds {build_seconds:.0f} s")
if differing:
    fail(f"{differing} of {len(runs)} runs differ in an output")
print(f"PASS mutant outputs: {len(runs)} runs, every output equal at every core and ring edge")
