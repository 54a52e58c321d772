#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests/four_state/four_state_tb.sv"
SRAM_VERILOG = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CELL_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
SRAM_MODELS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe",
              "$sdffce", "$dlatch", "$adlatch"}
RESET_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch"}
CONTROL_OUTPUTS = ["ref_tready", "cancel0_valid", "cancel1_valid", "ring_out_frame", "ring_out_data", "scan_out"]
DATA_OUTPUTS = ["cancel0_data", "cancel1_data"]

# registers left without reset on purpose, each with its reason
WITHOUT_RESET = [
    (r"u_lane\d\.storage\[\d+\]", "lane FIFO storage, read only behind the synchronised write pointer"),
    (r"u_lane\d\.read_word", "lane FIFO read register, qualified by read_valid"),
    (r"u_lane\d\.delay_word\[\d+\]", "deskew delay line, qualified by its valid bits"),
    (r"u_align\d\.fifo_word\[\d+\]\[\d+\]", "alignment FIFO storage, qualified by the FIFO counts"),
    (r"u_window\d\.u_(even|odd)\.[ab]_read_data", "window SRAM capture row, follows the macro output, unknown until read"),
    (r"u_lag\d\.u_ram\.read_data", "lag SRAM capture row, follows the macro output, unknown until a lag word is read back"),
    (r"u_ring\.hold_(write|address|data)", "ring access fields, kept through a ring reset for an access in flight"),
    (r"u_ring\.read_(data|hold)", "ring read data, qualified by read_data_valid"),
    (r"u_regs\.request_(write|address|data)", "core copy of the access fields, loaded when an access starts"),
    (r"u_regs\.(global|low|high)_word", "read data of the register bank, qualified by the access done pulse"),
]

# the bad input removes the reset of the slot phase counter
BAD_FILE = "reg_bank.sv"
BAD_LINE = "      slot_phase <= 2'd0;\n"


def fail(message):
    print(f"ERROR {message}")
    print("FAIL")
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s: {' '.join(map(str, command[:2]))}")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def make_bad_input(source, out):
    bad = out / "bad_rtl"
    shutil.rmtree(bad, ignore_errors=True)
    shutil.copytree(source, bad)
    text = (bad / BAD_FILE).read_text()
    if text.count(BAD_LINE) != 1:
        fail(f"bad input: expected one '{BAD_LINE.strip()}' in {BAD_FILE}")
    (bad / BAD_FILE).write_text(text.replace(BAD_LINE, ""))
    print(f"bad input: {BAD_FILE} without '{BAD_LINE.strip()}', in {bad}")
    return bad


def array_dimensions(source):
    # yosys gives the source line of a memory; read its unpacked dimensions there
    match = re.match(r"(.+):(\d+)\.", source or "")
    if not match:
        return None
    lines = Path(match.group(1)).read_text().splitlines()
    declaration = lines[int(match.group(2)) - 1]
    found = re.search(r"\b\w+\s*((\[\s*\d+\s*\])+)\s*;", declaration)
    if not found:
        return None
    return [int(size) for size in re.findall(r"\d+", found.group(1))]


def list_registers(files, out, timeout):
    script = out / "registers.ys"
    libs = [CELL_LIB / "sg13g2_stdcell_typ_1p20V_25C.lib",
            SRAM_LIB / "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
            SRAM_LIB / "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]
    for path in libs:
        if not path.is_file():
            fail(f"missing {path}")
    script.write_text(
        f"read_liberty -lib {' '.join(map(str, libs))}\n"
        f"read_slang {' '.join(map(str, files))} --top aude_pct\n"
        "hierarchy -top aude_pct\nproc\nflatten\nopt_clean\n"
        f"write_json {out / 'registers.json'}\n")
    run(["yosys", "-q", "-s", str(script)], out / "yosys.log", timeout)
    module = json.loads((out / "registers.json").read_text())["modules"]["aude_pct"]

    names_of_bit = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                names_of_bit.setdefault(bit, []).append(name)

    registers = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        if cell_name.startswith("$driver$"):
            name = cell_name[len("$driver$"):]
        else:
            candidates = names_of_bit.get(cell["connections"]["Q"][0], [])
            if not candidates:
                fail(f"register cell {cell_name} has no named output")
            name = min(candidates, key=lambda n: (-n.count("."), len(n)))
        # a packed struct member is checked through its whole variable
        for candidate in names_of_bit.get(cell["connections"]["Q"][0], []):
            if name.startswith(candidate + ".") and "[" not in name[len(candidate):]:
                name = candidate
        reset = cell["type"] in RESET_TYPES
        registers[name] = registers.get(name, False) or reset

    for name, memory in module.get("memories", {}).items():
        if name.startswith("$"):
            continue
        dimensions = array_dimensions(memory.get("attributes", {}).get("src", "").split("|")[0])
        if not dimensions or dimensions[0] != int(memory["size"]):
            fail(f"cannot find the dimensions of memory {name}")
        indices = [[]]
        for dimension in dimensions:
            indices = [index + [i] for index in indices for i in range(dimension)]
        for index in indices:
            registers[name + "".join(f"[{i}]" for i in index)] = False

    lines = ["task automatic check_registers(input string stage);"]
    for name in sorted(registers):
        lines.append(f"  $display(\"REGISTER %s {name} %0d\", stage, $isunknown(dut.{name}));")
    lines.append("endtask")
    (out / "registers.svh").write_text("\n".join(lines) + "\n")
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/four_state")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for a modified copy")
    parser.add_argument("--bad-input", action="store_true", help="run on a copy with one control reset removed")
    parser.add_argument("--start-pos", type=lambda text: int(text, 0), default=None,
                        help="chain 0's START_POS, for example 0x00200000 for a start below one sample")
    parser.add_argument("--traffic-cycles", type=int, default=4000)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl = (ROOT / args.rtl).resolve()
    if args.bad_input:
        rtl = make_bad_input(rtl, out)

    design = json.loads((ROOT / "design.json").read_text())
    files = [rtl / Path(name).name for name in design["files"]]
    models = [SRAM_VERILOG / name for name in SRAM_MODELS]
    for path in files + models + [TESTBENCH]:
        if not path.is_file():
            fail(f"missing {path}")
    for tool in ["yosys", "iverilog", "vvp"]:
        if not shutil.which(tool):
            fail(f"{tool} not on PATH")

    registers = list_registers(files, out, args.timeout)
    with_reset = sum(registers.values())
    print(f"registers: {len(registers)} ({with_reset} with asynchronous reset, "
          f"{len(registers) - with_reset} without, memory words included)")

    image = out / "four_state.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "four_state_tb", f"-I{out}",
         str(TESTBENCH), *map(str, models), *map(str, files)], out / "iverilog.log", args.timeout)
    plusargs = [f"+traffic_cycles={args.traffic_cycles}"]
    if args.start_pos is not None:
        if not 0 <= args.start_pos <= 0xFFFFFFFF:
            fail(f"START_POS 0x{args.start_pos:x} is not a 32-bit value")
        plusargs.append(f"+start_pos0={args.start_pos:08x}")
        print(f"chain 0 starts at START_POS 0x{args.start_pos:08x}")
    output = run(["vvp", "-n", str(image), *plusargs], out / "vvp.log", args.timeout)

    outputs = {}
    windows = {}
    unknown_registers = {"settle": [], "end": []}
    seen_registers = {"settle": 0, "end": 0}
    done = False
    for line in output.splitlines():
        if match := re.fullmatch(r"OUTPUT (\w+) samples (\d+) unknown (\d+) first (-?[\d.]+)", line):
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
        elif match := re.fullmatch(r"WINDOW ([01]) farrow_unwritten (\d+) first (-?[\d.]+) lag_unwritten (\d+)", line):
            windows[int(match.group(1))] = (int(match.group(2)), float(match.group(3)), int(match.group(4)))
        elif match := re.fullmatch(r"REGISTER (settle|end) (\S+) ([01])", line):
            seen_registers[match.group(1)] += 1
            if match.group(3) == "1":
                unknown_registers[match.group(1)].append(match.group(2))
        elif re.fullmatch(r"DONE [\d.]+", line):
            done = True
        elif re.fullmatch(r"\S+: \$finish called at \d+ \(\d+\w?s\)", line):
            pass
        else:
            fail(f"unparsed simulator line: {line}")
    if not done:
        fail("simulation ended before its summary")

    passed = True
    for name in CONTROL_OUTPUTS:
        if name not in outputs:
            print(f"FAIL output {name}: never sampled")
            passed = False
            continue
        samples, unknown, first = outputs[name]
        verdict = "PASS" if unknown == 0 and samples > 0 else "FAIL"
        passed &= verdict == "PASS"
        where = f", first at {first:.3f} ns" if unknown else ""
        print(f"{verdict} output {name}: {samples} samples after reset acted, {unknown} unknown{where}")
    for index, name in enumerate(DATA_OUTPUTS):
        samples, unknown, first = outputs.get(name, (0, 0, -1.0))
        verdict = "PASS" if unknown == 0 and samples > 0 else "FAIL"
        passed &= verdict == "PASS"
        where = f", first at {first:.3f} ns" if unknown else ""
        print(f"{verdict} output {name}: {samples} beats with valid high, {unknown} unknown{where}")

    # the lag engine's reads are not held back by the written count, and this stimulus keeps the window delay far
    # below the lag engine's range, so its reads of unwritten words are reported and not judged
    for chain in [0, 1]:
        if chain not in windows:
            print(f"FAIL window {chain}: reads never reported")
            passed = False
            continue
        farrow, first, lag = windows[chain]
        verdict = "PASS" if farrow == 0 else "FAIL"
        passed &= verdict == "PASS"
        where = f", first at {first:.3f} ns" if farrow else ""
        print(f"{verdict} window {chain}: {farrow} Farrow reads of a word not written since the core reset{where}")
        print(f"INFO window {chain}: {lag} lag engine reads of a word not written since the core reset")

    for stage in ["settle", "end"]:
        if seen_registers[stage] != len(registers):
            fail(f"{stage}: {seen_registers[stage]} registers reported, {len(registers)} expected")
        waived = {}
        for name in unknown_registers[stage]:
            reason = next((why for pattern, why in WITHOUT_RESET if re.fullmatch(pattern, name)), None)
            if (stage == "settle" and registers[name]) or reason is None:
                kind = "with reset" if registers[name] else "without reset and without a stated reason"
                print(f"FAIL register {name} unknown at {stage} ({kind})")
                passed = False
            else:
                waived.setdefault(reason, []).append(name)
        for reason, names in waived.items():
            shown = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
            print(f"INFO {stage}: {len(names)} unknown as intended ({reason}): {shown}")
        bad = [n for n in unknown_registers[stage] if (stage == "settle" and registers[n]) or not any(
            re.fullmatch(p, n) for p, _ in WITHOUT_RESET)]
        verdict = "FAIL" if bad else "PASS"
        print(f"{verdict} registers at {stage}: {len(unknown_registers[stage])} of {len(registers)} unknown, "
              f"{len(bad)} not explained")

    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
