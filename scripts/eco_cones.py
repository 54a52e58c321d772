#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dfrbp|dll|dlh|s?lgcp|sighold)|^RM_IHPSG13")
REGISTER = re.compile(r"^sg13g2_(s?dfr|dll|dlh)")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d)$")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE_N"}
# pins whose order does not matter, so that a swap of like pins keeps the signature
SYMMETRIC = {
    "sg13g2_nand2": [("A", "B")], "sg13g2_nor2": [("A", "B")], "sg13g2_and2": [("A", "B")],
    "sg13g2_or2": [("A", "B")], "sg13g2_xor2": [("A", "B")], "sg13g2_xnor2": [("A", "B")],
    "sg13g2_nand3": [("A", "B", "C")], "sg13g2_nor3": [("A", "B", "C")], "sg13g2_and3": [("A", "B", "C")],
    "sg13g2_or3": [("A", "B", "C")], "sg13g2_nand4": [("A", "B", "C", "D")], "sg13g2_nor4": [("A", "B", "C", "D")],
    "sg13g2_and4": [("A", "B", "C", "D")], "sg13g2_or4": [("A", "B", "C", "D")],
    "sg13g2_a21oi": [("A1", "A2")], "sg13g2_a21o": [("A1", "A2")], "sg13g2_o21ai": [("A1", "A2")],
    "sg13g2_a22oi": [("A1", "A2"), ("B1", "B2")], "sg13g2_a221oi": [("A1", "A2"), ("B1", "B2")],
}
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|\[(\d+)(?::(\d+))?\]|(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)|([{},])")


def register_name(instance):
    """the register's name without the suffix of Yosys's flip-flop type"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def stem(master):
    return re.sub(r"_\d+$", "", master)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def bits(self, name, select=None):
        if select is not None:
            return ["%s[%d]" % (name, select)]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, text):
        result = []
        tokens = list(TOKEN.finditer(text))
        index = 0
        while index < len(tokens):
            token = tokens[index]
            escaped, plain, select, select_low, size, base, digits, punctuation = token.groups()
            index += 1
            if punctuation:
                continue
            if size:
                value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
                result.extend(str((value >> bit) & 1) for bit in range(int(size) - 1, -1, -1))
                continue
            name = (escaped if escaped else plain).replace("\\[", "[").replace("\\]", "]")
            if index < len(tokens) and tokens[index].group(3) is not None:
                follower = tokens[index]
                if follower.group(4) is not None:
                    high, low = int(follower.group(3)), int(follower.group(4))
                    step = -1 if high >= low else 1
                    result.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
                else:
                    result.extend(self.bits(name, int(follower.group(3))))
                index += 1
            else:
                result.extend(self.bits(name))
        return result

    def read(self, path):
        with open(path) as stream:
            text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", "", stream.read(), flags=re.S)
        text = re.sub(r"^\s*module\b.*?;|\bendmodule\b", "", text, count=0, flags=re.M | re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if match:
                kind, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")
                    if msb is not None:
                        self.widths[name] = (int(msb), int(lsb))
                    if kind == "input":
                        self.inputs.append(name)
                    elif kind == "output":
                        self.outputs.append(name)
                continue
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if match:
                # an alias of nets, taken as a buffer
                for target, source in zip(self.expression(match.group(1)), self.expression(match.group(2))):
                    self.add_cell("sg13g2_buf_1", "assign_%d" % len(self.cells), {"A": [source], "X": [target]})
                continue
            match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit("eco_cones: %s: cannot read '%s'" % (path, statement[:200]))
            master, name, body = match.groups()
            name = name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")
            pins = {pin: self.expression(expression) for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            self.add_cell(master, name, pins)
        self.input_bits = {bit for name in self.inputs for bit in self.bits(name)}
        self.output_bits = [bit for name in self.outputs for bit in self.bits(name)]

    def add_cell(self, master, name, pins):
        self.cells[name] = (master, pins)
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                if bit in ("0", "1", "x", "z"):
                    continue
                if pin in OUTPUT_PINS:
                    if bit in self.driver:
                        raise SystemExit("eco_cones: %s has two drivers" % bit)
                    self.driver[bit] = (name, pin, position)
                else:
                    self.loads[bit].append((name, pin, position))

    def rename(self, name, new_name):
        """a cell under another name, in the drivers and loads that name it"""
        master, pins = self.cells.pop(name)
        self.cells[new_name] = (master, pins)
        for pin, bits in pins.items():
            for bit in bits:
                if bit in self.driver and self.driver[bit][0] == name:
                    self.driver[bit] = (new_name,) + self.driver[bit][1:]
                if bit in self.loads:
                    self.loads[bit] = [(new_name,) + load[1:] if load[0] == name else load for load in self.loads[bit]]

    def is_combinational(self, master):
        return not SEQUENTIAL.match(master) and master not in TIE

    def source(self, bit):
        """the net behind any chain of buffers"""
        while bit in self.driver:
            name, pin, position = self.driver[bit]
            master = self.cells[name][0]
            if not BUFFER.match(master):
                break
            bit = self.cells[name][1]["A"][0]
        return bit

    def leaf(self, bit):
        """a leaf of the cones as a tuple, or None for the output of a combinational gate"""
        if bit in ("0", "1", "x", "z"):
            return ("const", bit if bit in "01" else "0")
        if bit in self.input_bits and bit not in self.driver:
            return ("port", bit)
        if bit not in self.driver:
            return ("undriven", bit)
        name, pin, position = self.driver[bit]
        master = self.cells[name][0]
        if master in TIE:
            return ("const", TIE[master])
        if not self.is_combinational(master):
            suffix = "[%d]" % (len(self.cells[name][1][pin]) - 1 - position) if len(self.cells[name][1][pin]) > 1 else ""
            return ("output", register_name(name), pin + suffix)
        return None

    def signatures(self):
        signature = {}

        def digest(text):
            return hashlib.blake2b(text.encode(), digest_size=12).hexdigest()

        def gate_text(bit):
            name, pin, position = self.driver[bit]
            master, pins = self.cells[name]
            inputs = {p: self.source(bits[0]) for p, bits in pins.items() if p not in OUTPUT_PINS}
            return name, master, pin, inputs

        self.order = []
        for start in list(self.driver) + list(self.input_bits):
            start = self.source(start)
            if start in signature:
                continue
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in signature:
                    stack.pop()
                    continue
                leaf = self.leaf(bit)
                if leaf is not None:
                    signature[bit] = digest(":".join(leaf))
                    self.order.append(bit)
                    stack.pop()
                    continue
                name, master, pin, inputs = gate_text(bit)
                missing = [source for source in inputs.values() if source not in signature]
                if missing:
                    stack.extend(missing)
                    continue
                parts = {p: signature[source] for p, source in inputs.items()}
                for group in SYMMETRIC.get(stem(master), []):
                    values = sorted(parts[p] for p in group if p in parts)
                    for p, value in zip(group, values):
                        parts[p] = value
                text = stem(master) + "/" + pin + "(" + ",".join("%s=%s" % item for item in sorted(parts.items())) + ")"
                signature[bit] = digest(text)
                self.order.append(bit)
                stack.pop()
        return signature

    def endpoints(self, signature):
        """signature of every input of a register, macro or clock gate and of every output port"""
        result = {}
        for name, (master, pins) in self.cells.items():
            if self.is_combinational(master) or master in TIE:
                continue
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for position, bit in enumerate(bits):
                    label = pin + ("[%d]" % (len(bits) - 1 - position) if len(bits) > 1 else "")
                    source = self.source(bit)
                    value = signature.get(source) or hashlib.blake2b(":".join(self.leaf(source)).encode(),
                                                                     digest_size=12).hexdigest()
                    result[(register_name(name), label)] = (value, source, name, master)
        for bit in self.output_bits:
            source = self.source(bit)
            result[("port", bit)] = (signature[source], source, None, None)
        return result

    def cone(self, bit, stop=None):
        """combinational cells in the fan-in of a net, up to its leaves (and the nets that stop takes), and the
        leaves"""
        cells = set()
        leaves = set()
        stack = [self.source(bit)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            leaf = self.leaf(bit)
            if leaf is None and stop is not None and stop(bit):
                leaf = ("anchor", bit)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name = self.driver[bit][0]
            cells.add(name)
            for pin, bits in self.cells[name][1].items():
                if pin not in OUTPUT_PINS:
                    stack.append(self.source(bits[0]))
        return cells, leaves

    def simulate(self, values, mask):
        """bit-parallel value of every net from the values of the leaves"""
        value = {}
        for bit in self.order:
            leaf = self.leaf(bit)
            if leaf is not None:
                value[bit] = values(leaf)
                continue
            name = self.driver[bit][0]
            master, pins = self.cells[name]
            inputs = {p: value[self.source(bits[0])] for p, bits in pins.items() if p not in OUTPUT_PINS}
            value[bit] = logic(stem(master), inputs, mask)
        return value

    def blif(self, path, outputs):
        """the cones of the given nets as a combinational BLIF model, leaves as inputs"""
        cells = set()
        leaves = set()
        for bit in outputs:
            cone_cells, cone_leaves = self.cone(bit)
            cells |= cone_cells
            leaves |= cone_leaves
        label = lambda text: re.sub(r"[^A-Za-z0-9_]", "_", text)
        leaf_name = lambda leaf: "leaf_" + label("_".join(leaf))
        net_name = lambda bit: leaf_name(self.leaf(bit)) if self.leaf(bit) is not None else "net_" + label(bit)
        with open(path, "w") as stream:
            stream.write(".model cones\n.inputs %s\n" % " ".join(sorted(leaf_name(leaf) for leaf in leaves
                                                                         if leaf[0] != "const")))
            stream.write(".outputs %s\n" % " ".join("endpoint_%d" % index for index in range(len(outputs))))
            for name in sorted(cells):
                master, pins = self.cells[name]
                inputs = sorted(p for p in pins if p not in OUTPUT_PINS)
                output = next(bits[0] for p, bits in pins.items() if p in OUTPUT_PINS)
                stream.write(".names %s %s\n" % (" ".join(net_name(self.source(pins[p][0])) for p in inputs),
                                                 net_name(output)))
                stream.write(truth_table(stem(master), inputs))
            for index, bit in enumerate(outputs):
                stream.write(".names %s endpoint_%d\n1 1\n" % (net_name(self.source(bit)), index))
            for leaf in leaves:
                if leaf[0] == "const":
                    stream.write(".names %s\n%s" % (leaf_name(leaf), "1\n" if leaf[1] == "1" else ""))
            stream.write(".end\n")
        return {leaf_name(leaf): leaf for leaf in leaves}


def logic(function, v, mask):
    n = lambda x: mask ^ x
    table = {
        "sg13g2_inv": lambda: n(v["A"]),
        "sg13g2_buf": lambda: v["A"],
        "sg13g2_nand2": lambda: n(v["A"] & v["B"]),
        "sg13g2_nand2b": lambda: n(n(v["A_N"]) & v["B"]),
        "sg13g2_nor2": lambda: n(v["A"] | v["B"]),
        "sg13g2_nor2b": lambda: n(v["A"] | n(v["B_N"])),
        "sg13g2_and2": lambda: v["A"] & v["B"],
        "sg13g2_or2": lambda: v["A"] | v["B"],
        "sg13g2_xor2": lambda: v["A"] ^ v["B"],
        "sg13g2_xnor2": lambda: n(v["A"] ^ v["B"]),
        "sg13g2_nand3": lambda: n(v["A"] & v["B"] & v["C"]),
        "sg13g2_nand3b": lambda: n(n(v["A_N"]) & v["B"] & v["C"]),
        "sg13g2_nor3": lambda: n(v["A"] | v["B"] | v["C"]),
        "sg13g2_and3": lambda: v["A"] & v["B"] & v["C"],
        "sg13g2_or3": lambda: v["A"] | v["B"] | v["C"],
        "sg13g2_nand4": lambda: n(v["A"] & v["B"] & v["C"] & v["D"]),
        "sg13g2_nor4": lambda: n(v["A"] | v["B"] | v["C"] | v["D"]),
        "sg13g2_and4": lambda: v["A"] & v["B"] & v["C"] & v["D"],
        "sg13g2_or4": lambda: v["A"] | v["B"] | v["C"] | v["D"],
        "sg13g2_a21oi": lambda: n((v["A1"] & v["A2"]) | v["B1"]),
        "sg13g2_a21o": lambda: (v["A1"] & v["A2"]) | v["B1"],
        "sg13g2_o21ai": lambda: n((v["A1"] | v["A2"]) & v["B1"]),
        "sg13g2_a22oi": lambda: n((v["A1"] & v["A2"]) | (v["B1"] & v["B2"])),
        "sg13g2_a221oi": lambda: n((v["A1"] & v["A2"]) | (v["B1"] & v["B2"]) | v["C1"]),
        "sg13g2_mux2": lambda: (v["A0"] & n(v["S"])) | (v["A1"] & v["S"]),
    }
    if function not in table:
        raise SystemExit("eco_cones: no logic function for %s" % function)
    return table[function]() & mask


def truth_table(function, inputs):
    """the on-set of a cell as BLIF cover lines"""
    size = 1 << len(inputs)
    mask = (1 << size) - 1
    patterns = {}
    for index, pin in enumerate(inputs):
        patterns[pin] = sum(1 << row for row in range(size) if (row >> index) & 1)
    result = logic(function, patterns, mask)
    lines = []
    for row in range(size):
        if (result >> row) & 1:
            lines.append("".join(str((row >> index) & 1) for index in range(len(inputs))) + " 1\n")
    return "".join(lines)


def leaf_values(width, seed):
    def values(leaf):
        if leaf[0] == "const":
            return (1 << width) - 1 if leaf[1] == "1" else 0
        return random.Random("%d:%s" % (seed, ":".join(leaf))).getrandbits(width)
    return values


def proved_equal(old, new, pairs, folder):
    """ABC's combinational equivalence check of the old and new cones over the same named leaves; on a mismatch, the
    leaf values of its counterexample"""
    old_path = folder + "/cones_old.blif"
    new_path = folder + "/cones_new.blif"
    names = old.blif(old_path, [pair[0] for pair in pairs])
    names.update(new.blif(new_path, [pair[1] for pair in pairs]))
    # a leaf that one side does not read is an input of the other alone, which cec takes as a mismatch of the
    # interfaces, so both models declare the union
    union = sorted(name for name, leaf in names.items() if leaf[0] != "const")
    for path in (old_path, new_path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"^[.]inputs .*$", lambda match: ".inputs " + " ".join(union), text, count=1, flags=re.M)
        with open(path, "w") as stream:
            stream.write(text)
    result = subprocess.run(["yosys-abc", "-c", "cec -v -T 3600 -C 10000000 %s %s" % (old_path, new_path)],
                            capture_output=True, text=True, timeout=7200)
    output = result.stdout + result.stderr
    if "Networks are equivalent" in output:
        return True, None
    pattern = re.search(r"^INPUT: (.*?)\.\s+OUTPUT:", output, re.M)
    if "NOT EQUIVALENT" not in output or not pattern:
        raise SystemExit("eco_cones: no verdict or counterexample from ABC's cec:\n" + output[-2000:])
    values = {}
    for name, value in re.findall(r"(\S+) = 1'h([01])", pattern.group(1)):
        values[names[name]] = int(value)
    return False, values


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="release synthesis netlist")
    parser.add_argument("new", help="synthesis netlist of the patched RTL")
    parser.add_argument("--patch", help="patch for flow/eco_patch.tcl")
    parser.add_argument("--report", help="register list and counts")
    parser.add_argument("--modules", default="u_farrow*,u_cancel*",
                        help="instances that the RTL patch changes, for the counts")
    parser.add_argument("--rounds", type=int, default=8, help="rounds of random vectors")
    parser.add_argument("--width", type=int, default=1024, help="vectors a round")
    parser.add_argument("--work", default="/tmp", help="folder for the equivalence check's models")
    parser.add_argument("--released", help="names of the cells of the start database, whose gates the new cones may "
                                              "read")
    parser.add_argument("--centres", help="name and centre in um of each cell of the start database (with --released)")
    parser.add_argument("--reach", type=float, default=150.0,
                        help="largest distance in um from a released gate's net to the registers that a new cone's "
                             "net serves, for the net to be taken from that gate")
    parser.add_argument("--check", action="store_true",
                        help="compare a layout's netlist (new) with a synthesis (old) on every functional endpoint and "
                             "fail on a difference")
    arguments = parser.parse_args()

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    old_ends = old.endpoints(old.signatures())
    new_signature = new.signatures()
    new_ends = new.endpoints(new_signature)
    patterns = [re.compile(re.escape(p).replace(r"\*", ".*") + r"(\..*)?$") for p in arguments.modules.split(",")]

    inside = lambda name: any(p.match(name) for p in patterns)

    # Yosys merges two registers with the same inputs and keeps either name, so a register found in one netlist
    # alone is taken under the other netlist's name where a register found there alone has the same function on
    # every input pin but its clock and scan pins, over the random vectors below
    def registers_alone(ends, others):
        names = {key[0] for key, value in ends.items() if value[2] is not None} - \
            {key[0] for key, value in others.items() if value[2] is not None}
        inputs = defaultdict(dict)
        for key, value in ends.items():
            if key[0] in names and key[1] not in CLOCK_PINS and key[1] not in ("SCD", "SCE"):
                inputs[key[0]][key[1]] = value[1]
        return inputs

    def cell_of(ends, register):
        return next(value[2] for key, value in ends.items() if key[0] == register and value[2])

    old_alone = registers_alone(old_ends, new_ends)
    new_alone = registers_alone(new_ends, old_ends)
    candidates = [(new_name, old_name) for new_name in sorted(new_alone) for old_name in sorted(old_alone)
                  if set(new_alone[new_name]) == set(old_alone[old_name])]
    if len(candidates) > 20:
        raise SystemExit("eco_cones: %d pairs of registers found in one netlist alone" % len(candidates))
    mask = (1 << arguments.width) - 1
    pairs = []
    for new_name, old_name in candidates:
        # the register's own output reads the same in both, as a hold loop feeds it back
        equal = True
        for round_index in range(arguments.rounds):
            values = leaf_values(arguments.width, round_index)
            same = lambda leaf: values(("output", old_name) + leaf[2:] if leaf[:2] == ("output", new_name) else leaf)
            old_values = old.simulate(values, mask)
            new_values = new.simulate(same, mask)
            equal = all(old_values[old_alone[old_name][pin]] == new_values[bit]
                        for pin, bit in new_alone[new_name].items())
            del old_values, new_values
            if not equal:
                break
        if equal:
            pairs.append((new_name, old_name))
    renamed = []
    for new_name, old_name in pairs:
        if [pair[0] for pair in pairs].count(new_name) == 1 and [pair[1] for pair in pairs].count(old_name) == 1:
            new.rename(cell_of(new_ends, new_name), cell_of(old_ends, old_name))
            renamed.append((new_name, old_name))
    if renamed:
        new_signature = new.signatures()
        new_ends = new.endpoints(new_signature)

    if arguments.check:
        # scan inputs, clocks and the scan ports are the layout's own
        functional = lambda key: key[1] not in CLOCK_PINS and key[1] not in ("SCD", "SCE") \
            and not key[1].startswith("scan_out")
        missing = sorted(key for key in old_ends if key not in new_ends and functional(key))
        for key in missing[:10]:
            print("eco_cones: %s %s of the synthesis is not in the layout" % key)
        old_ends = {key: value for key, value in old_ends.items() if key in new_ends and functional(key)}
        new_ends = {key: value for key, value in new_ends.items() if key in old_ends}
        if missing:
            raise SystemExit("eco_cones: FAIL, %d endpoints missing in the layout" % len(missing))

    old_registers = {key[0] for key, value in old_ends.items() if value[2] is not None}
    new_registers = {key[0] for key, value in new_ends.items() if value[2] is not None}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    lines = []
    say = lambda text: (print(text), lines.append(text))

    # endpoints whose cone differs in structure; random vectors show most functional changes, and ABC's equivalence
    # check proves the rest unchanged, so that a cone that ABC restructured alone is left as released
    structural = [key for key in sorted(new_ends)
                  if key[0] not in added and key in old_ends and old_ends[key][0] != new_ends[key][0]]
    differs = set()
    mask = (1 << arguments.width) - 1
    for round_index in range(arguments.rounds):
        values = leaf_values(arguments.width, round_index)
        old_values = old.simulate(values, mask)
        new_values = new.simulate(values, mask)
        for key in structural:
            if old_values[old_ends[key][1]] != new_values[new_ends[key][1]]:
                differs.add(key)
        del old_values, new_values
    # a counterexample of the equivalence check is simulated on every remaining candidate, and each one that it
    # tells apart joins the changed ones before the next check
    simulated = set(differs)
    candidates = [key for key in structural if key not in differs]
    checks = 0
    while candidates:
        equal, counterexample = proved_equal(old, new, [(old_ends[key][1], new_ends[key][1]) for key in candidates],
                                             arguments.work)
        checks += 1
        if equal:
            break
        # the first vector is the counterexample itself, the others flip each of its leaves with a chance of 1/32,
        # so that one check tells apart the neighbours of the endpoint that it found too
        flips = [leaf_values(arguments.width, 1000 + 5 * checks + index) for index in range(5)]
        def pick(leaf):
            if leaf not in counterexample:
                return flips[0](leaf)
            flip = flips[0](leaf) & flips[1](leaf) & flips[2](leaf) & flips[3](leaf) & flips[4](leaf) & (mask - 1)
            return (mask if counterexample[leaf] else 0) ^ flip
        old_values = old.simulate(pick, mask)
        new_values = new.simulate(pick, mask)
        found = {key for key in candidates if old_values[old_ends[key][1]] != new_values[new_ends[key][1]]}
        if not found:
            raise SystemExit("eco_cones: the counterexample of ABC's cec tells no endpoint apart")
        differs |= found
        candidates = [key for key in candidates if key not in found]
    changed = [key for key in structural if key in differs]
    restructured = [key for key in structural if key not in differs]
    clock_changes = [key for key in changed if key[1] in CLOCK_PINS]
    for new_name, old_name in renamed:
        say("eco_cones: %s of %s taken as %s, an equal register under the name that %s keeps" %
            (new_name, arguments.new, old_name, arguments.old))
    if removed:
        say("eco_cones: registers removed by the patch, which the database script does not take: %s" % " ".join(removed))
    if clock_changes:
        say("eco_cones: clock pins changed, which the database script does not take: %s" % clock_changes)

    # a net of a new cone that a released register pin already reads (the reset behind its test-mode gate, say) is
    # taken from that pin's net in the database, since the release's own buffering serves it there
    anchors = defaultdict(list)
    changed_keys = set(changed)
    for key, (value, source, name, master) in old_ends.items():
        if name is None or key in changed_keys or key[1] in CLOCK_PINS or not REGISTER.match(master):
            continue
        if key in new_ends and new_ends[key][0] == value:
            anchors[value].append((name, key[1]))
    anchored = lambda bit: new_signature.get(bit) in anchors

    roots = [key for key in changed] + [key for key in new_ends if key[0] in added and key[1] not in CLOCK_PINS]
    old_cone_cells = set()
    for key in changed:
        old_cone_cells |= old.cone(old_ends[key][1])[0]

    # released gates that the new cones can read
    # A net of a new cone whose function a gate of the start database already computes is taken from that gate's
    # output, and the cone stops there, so that the patch adds and removes fewer cells and reroutes fewer nets.
    # Candidates are paired on the random vectors and each pair is proved by ABC's cec. A gate serves only if its net
    # comes within the reach of every released register that the new net feeds, since a far gate would take a long
    # wire into a path of the new cone (run r22). Among those, gates of the old cones come first, since their nets
    # change anyway, then the nearest.
    reused = {}
    if arguments.released:
        with open(arguments.released) as stream:
            in_database = {line.strip() for line in stream if line.strip()}
        centre = {}
        with open(arguments.centres) as stream:
            for line in stream:
                name, x, y = line.split()
                centre[name] = (float(x), float(y))
        searched = set()
        served = defaultdict(list)
        for key in roots:
            cells = new.cone(new_ends[key][1], anchored)[0]
            searched |= cells
            if key[0] == "port" or key[0] in added or database_name(old_ends[key][2]) not in centre:
                continue
            place = centre[database_name(old_ends[key][2])]
            for name in cells:
                for pin, bits in new.cells[name][1].items():
                    if pin in OUTPUT_PINS:
                        served[new.source(bits[0])].append(place)
        new_bits = sorted({new.source(bits[0]) for name in searched
                           for pin, bits in new.cells[name][1].items() if pin in OUTPUT_PINS})
        old_bits = [bit for bit in old.order if old.leaf(bit) is None and bit in old.driver
                    and database_name(old.driver[bit][0]) in in_database]
        old_keys = dict.fromkeys(old_bits, 0)
        new_keys = dict.fromkeys(new_bits, 0)
        mask = (1 << arguments.width) - 1
        flat = set()
        for round_index in range(arguments.rounds):
            values = leaf_values(arguments.width, round_index)
            old_values = old.simulate(values, mask)
            new_values = new.simulate(values, mask)
            for bit in old_bits:
                old_keys[bit] = hash((old_keys[bit], old_values[bit]))
            for bit in new_bits:
                new_keys[bit] = hash((new_keys[bit], new_values[bit]))
                if new_values[bit] in (0, mask):
                    flat.add(bit)
            del old_values, new_values
        by_key = defaultdict(list)
        for bit in old_bits:
            by_key[old_keys[bit]].append(bit)

        def net_points(bit):
            names = [old.driver[bit][0]] + [load[0] for load in old.loads[bit]]
            return [centre[database_name(name)] for name in names if database_name(name) in centre]

        def choice(bit):
            places = served.get(bit)
            if not places:
                return None
            best = None
            for old_bit in by_key[new_keys[bit]]:
                points = net_points(old_bit)
                if not points:
                    continue
                far = max(min(abs(point[0] - place[0]) + abs(point[1] - place[1]) for point in points)
                          for place in places)
                rank = (old.driver[old_bit][0] not in old_cone_cells, far, old_bit)
                if far <= arguments.reach and (best is None or rank < best):
                    best = rank
            return best[2] if best else None

        pending = {}
        for bit in new_bits:
            if bit not in flat and new_keys[bit] in by_key:
                old_bit = choice(bit)
                if old_bit is not None:
                    pending[bit] = old_bit
        reuse_checks = 0
        while pending:
            order = sorted(pending)
            equal, counterexample = proved_equal(old, new, [(pending[bit], bit) for bit in order], arguments.work)
            reuse_checks += 1
            if equal:
                reused = pending
                break
            old_values = old.simulate(lambda leaf: mask if counterexample.get(leaf, 0) else 0, mask)
            new_values = new.simulate(lambda leaf: mask if counterexample.get(leaf, 0) else 0, mask)
            found = {bit for bit in order if old_values[pending[bit]] != new_values[bit]}
            del old_values, new_values
            if not found:
                raise SystemExit("eco_cones: the counterexample of ABC's cec tells no reused net apart")
            for bit in found:
                del pending[bit]
    stop = lambda bit: anchored(bit) or bit in reused

    # the new cones, each cell once
    cone_cells = set()
    for key in roots:
        cells, leaves = new.cone(new_ends[key][1], stop)
        cone_cells |= cells

    say("eco_cones: %d registers in the release, %d in the patched synthesis" % (len(old_registers), len(new_registers)))
    say("eco_cones: %d endpoints with a changed cone, on %d registers, macros or ports" %
        (len(changed), len({key[0] for key in changed})))
    say("eco_cones: %d new registers, %d removed" % (len(added), len(removed)))
    say("eco_cones: %d endpoints differ in structure (%d outside %s), %d of them in function on %d random vectors,"
        " %d more on the counterexamples of the equivalence check"
        % (len(structural), len([key for key in structural if not inside(key[0])]), arguments.modules,
           len(simulated), arguments.rounds * arguments.width, len(differs) - len(simulated)))
    say("eco_cones: %d restructured endpoints proved equal by ABC's cec and left as released (%d outside %s), %d"
        " equivalence checks" % (len(restructured), len([key for key in restructured if not inside(key[0])]),
                                 arguments.modules, checks))
    outside = [key for key in changed if not inside(key[0])]
    if outside:
        say("eco_cones: %d changed endpoints outside %s" % (len(outside), arguments.modules))
    if arguments.released:
        say("eco_cones: %d nets of the new cones taken from released gates of the same function within %.0f um, %d"
            " equivalence checks" % (len(reused), arguments.reach, reuse_checks))
    say("eco_cones: %d cells in the new cones (buffers aside), %d in the old cones of the changed endpoints" %
        (len(cone_cells), len(old_cone_cells)))
    say("")
    say("changed endpoints:")
    for key in changed:
        say("  %s %s" % key)
    say("new registers:")
    for name in added:
        say("  %s (%s)" % (name, new_ends[(name, "D")][3] if (name, "D") in new_ends else "?"))
    by_module = defaultdict(int)
    for key in changed:
        by_module[key[0].split(".")[0]] += 1
    say("changed endpoints by instance: " + ", ".join("%s %d" % item for item in sorted(by_module.items())))

    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    if arguments.check:
        print("eco_cones: %s, %d endpoints compared, %d differ in function, %d new registers in the synthesis"
              % ("PASS" if not changed and not added else "FAIL", len(old_ends), len(changed), len(added)))
        sys.exit(1 if changed or added else 0)
    if not arguments.patch:
        return

    # patch records, one a line:
    #   cell NAME MASTER                      a new combinational cell
    #   register NAME MASTER                  a new register (a scan flop in the database)
    #   connect INSTANCE PIN SOURCE...        a pin of a new cell or a changed endpoint on a source
    # sources: net NAME (a new net), output INSTANCE PIN, port NAME, const 0|1, clock NET (a clock net of the
    # synthesis, for a new register's clock pin)
    new_names = {name: "eco_" + name.strip("_") for name in cone_cells}
    old_full = {register_name(name): name for name, (master, pins) in old.cells.items()
                if not old.is_combinational(master) and master not in TIE}

    used_anchors = {}

    def source_record(bit):
        bit = new.source(bit)
        leaf = new.leaf(bit)
        if leaf is None and anchored(bit):
            used_anchors.setdefault(new_signature[bit], len(used_anchors))
            return "anchor %d" % used_anchors[new_signature[bit]]
        if leaf is None and bit in reused:
            name, pin, position = old.driver[reused[bit]]
            return "output %s %s" % (database_name(name), pin)
        if leaf is None:
            driver = new.driver[bit][0]
            return "net eco_net_" + driver.strip("_")
        if leaf[0] == "output":
            instance = leaf[1]
            full = new.driver[bit][0]
            if instance in added:
                return "output %s %s" % (database_name(full), leaf[2])
            return "output %s %s" % (database_name(old_full[instance]), leaf[2])
        if leaf[0] == "const":
            return "const " + leaf[1]
        if leaf[0] == "port":
            return "port " + leaf[1]
        raise SystemExit("eco_cones: undriven net %s in a new cone" % bit)

    with open(arguments.patch + ".body", "w") as stream:
        for name in added:
            full = next(value[2] for key, value in new_ends.items() if key[0] == name and value[2])
            stream.write("register %s %s\n" % (database_name(full), new.cells[full][0]))
        for name in sorted(cone_cells):
            stream.write("cell %s %s\n" % (new_names[name], new.cells[name][0]))
        for name in sorted(cone_cells):
            master, pins = new.cells[name]
            for pin, bits in sorted(pins.items()):
                if pin in OUTPUT_PINS:
                    stream.write("connect %s %s net eco_net_%s\n" % (new_names[name], pin, name.strip("_")))
                else:
                    stream.write("connect %s %s %s\n" % (new_names[name], pin, source_record(bits[0])))
        for name in added:
            full = next(value[2] for key, value in new_ends.items() if key[0] == name and value[2])
            for pin, bits in sorted(new.cells[full][1].items()):
                if pin in OUTPUT_PINS:
                    continue
                if pin in CLOCK_PINS:
                    stream.write("connect %s %s clock %s\n" % (database_name(full), pin, new.source(bits[0])))
                else:
                    stream.write("connect %s %s %s\n" % (database_name(full), pin, source_record(bits[0])))
        # the released registers on each new register's clock net, whose leaf drivers can take the new one
        clocks = set()
        for name in added:
            full = next(value[2] for key, value in new_ends.items() if key[0] == name and value[2])
            for pin, bits in new.cells[full][1].items():
                if pin in CLOCK_PINS:
                    clocks.add(new.source(bits[0]))
        for clock in sorted(clocks):
            siblings = sorted(database_name(old_full[register_name(load)]) for load, pin, position in new.loads[clock]
                              if pin in CLOCK_PINS and register_name(load) in old_full
                              and REGISTER.match(new.cells[load][0]))
            stream.write("domain %s %s\n" % (clock, " ".join(siblings)))
        for key in changed:
            instance, pin = key
            if instance == "port":
                stream.write("connect port %s %s\n" % (pin, source_record(new_ends[key][1])))
            else:
                full = old_ends[key][2]
                stream.write("connect %s %s %s\n" % (database_name(full), pin, source_record(new_ends[key][1])))
    with open(arguments.patch, "w") as stream:
        for value, index in sorted(used_anchors.items(), key=lambda item: item[1]):
            stream.write("anchors %d %s\n" % (index, " ".join("%s/%s" % (database_name(name), pin)
                                                              for name, pin in sorted(anchors[value]))))
        with open(arguments.patch + ".body") as body:
            stream.write(body.read())
    os.remove(arguments.patch + ".body")
    say_count = "eco_cones: %d nets of the new cones taken from released register pins" % len(used_anchors)
    print(say_count)
    if arguments.report:
        with open(arguments.report, "a") as stream:
            stream.write(say_count + "\n")


if __name__ == "__main__":
    main()
