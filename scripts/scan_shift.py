#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py: gate-level flush through every scan chain
# -----------------------------------------------------------------------------

import argparse
import fcntl
import hashlib
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref")
CELL_MODELS = [os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "primitives.v"),
               os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v")]
SRAM_MODELS = [os.path.join(KIT, "sky130_sram_macros", "verilog", f"{name}.v")
               for name in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")]
TESTBENCH = os.path.join(ROOT, "tests", "gate", "gate_tb.sv")
DEFAULT_NETLIST = os.path.join(ROOT, "build", "btk", "6_final.v")
DEFAULT_BUILD = os.path.join(ROOT, "build", "gate")

CHAIN_CLOCKS = ["clk_trk"] * 7 + ["clk_cfg"]
SHIFT_PERIOD_NS = 40.0
# clk_cfg rises 13 ns after clk_trk, since the tester runs the clocks apart
SHIFT_CFG_PHASE_NS = 33.0
FLUSH_BITS = 128
SIM_TIMEOUT_S = 900
SRAMS = 7
SELECT_PINS = ("csb0", "csb1")
SELECTS_FILE = "sram_selects.vh"

FLOP = re.compile(r"__s?e?df\w*_\d+$")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|lpflow_clkbufkapwr)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")

SRAM_INSTANCE = re.compile(r"^[ \t]*sky130_sram_\w+[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class CannotRun(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

def cell_pins(paths):
    """Pin directions of every module in the kit's models."""
    pins = defaultdict(dict)
    module = None
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    continue
                match = re.match(r"\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)", line)
                if match and module:
                    pins[module][match.group(2)] = match.group(1)
    return pins


def constant_bits(text):
    width, base, digits = re.match(r"(\d*)'([bBhH])(\S+)", text).groups()
    digits = digits.replace("_", "").lower()
    if base in "hH":
        digits = "".join(c * 4 if c in "xz" else f"{int(c, 16):04b}" for c in digits)
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in digits]


class Netlist:
    def __init__(self, path, pins):
        self.path = path
        self.pins = pins
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ranges = {}
        self.alias = {}
        with open(path, errors="replace") as handle:
            self.tokens = [next(value for value in match.groups() if value is not None)
                           for match in TOKEN.finditer(handle.read())]
        self.position = 0
        self.parse()
        del self.tokens
        self.connect()

    # Tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CannotRun(f"{self.path}: expected {expected or 'more text'}, found {token}")
        self.position += 1
        return token

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() != "[":
            return self.bits(token)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{token}[{index}]" for index in range(high, low + step, step)]

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if kind == "input":
                self.inputs.update(self.bits(name))
            elif kind == "output":
                self.outputs.update(self.bits(name))
            if self.take() == ";":
                return

    def parse(self):
        modules = 0
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                modules += 1
                if modules > 1:
                    raise CannotRun(f"{self.path}: more than one module, the netlist must be flat")
                while self.take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise CannotRun(f"{self.path}: assign of unequal widths to {left[0]}")
                self.alias.update(zip(left, right))
            elif token == "endmodule":
                continue
            elif re.match(r"[A-Za-z_]", token) and self.peek() not in ("(", "=", ";"):
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() == ".":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.cells[name] = (token, connections)
            else:
                raise CannotRun(f"{self.path}: cannot read the statement at '{token}'")
        if modules != 1:
            raise CannotRun(f"{self.path}: no module")

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 64:
            name = self.alias[name]
            seen += 1
        return name

    def connect(self):
        pins = self.pins
        for port in self.inputs:
            self.drivers[self.net(port)] = ("", port)
        for name, (kind, connections) in self.cells.items():
            if kind not in pins:
                raise CannotRun(f"{self.path}: cell {kind} ({name}) has no model in the kit")
            for pin, nets in connections.items():
                direction = pins[kind].get(pin)
                if direction is None:
                    raise CannotRun(f"{self.path}: {kind} has no pin {pin} ({name})")
                resolved = [self.net(net) for net in nets]
                connections[pin] = resolved
                for net in resolved:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    elif direction == "input":
                        self.loads[net].append((name, pin))
        self.output_nets = defaultdict(list)
        for port in self.outputs:
            self.output_nets[self.net(port)].append(port)

    def pin(self, cell, pin):
        nets = self.cells[cell][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def output_pin(self, cell):
        kind = self.cells[cell][0]
        return next(pin for pin, direction in self.pins[kind].items() if direction == "output")


# =============================================================================
# Chains
# =============================================================================

def forward(netlist, net):
    """Scan data pins and scan_out ports that a net reaches through buffers
    and inverters, each with its inversion."""
    found, pending, seen = [], [(net, 0)], set()
    while pending:
        current, parity = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for port in netlist.output_nets.get(current, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for cell, pin in netlist.loads.get(current, []):
            kind = netlist.cells[cell][0]
            if pin == "SCD" and FLOP.search(kind):
                found.append(("flop", cell, parity))
            elif BUFFER.search(kind) or INVERTER.search(kind):
                output = netlist.pin(cell, netlist.output_pin(cell))
                pending.append((output, parity ^ bool(INVERTER.search(kind))))
    return found


def clock_root(netlist, cell):
    """Port behind a flop's clock pin, through buffers, inverters and clock gates."""
    net = netlist.pin(cell, "CLK") or netlist.pin(cell, "CLK_N")
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return "no driver"
        source, pin = driver
        if source == "":
            return pin
        kind = netlist.cells[source][0]
        if CLOCK_GATE.search(kind):
            net = netlist.pin(source, "CLK")
        elif BUFFER.search(kind) or INVERTER.search(kind):
            net = netlist.pin(source, "A")
        else:
            return f"{kind} {source}"
    return "no end"


def trace_chain(netlist, index):
    """Flops from scan_in[index] to scan_out[index], the inversion on the way,
    and the fault that stopped the trace, if any."""
    chain, parity, seen = [], 0, set()
    starts = [(netlist.net(f"scan_in[{index}]"), 0)]
    last = f"scan_in[{index}]"
    while True:
        found = [(kind, item, step ^ inverted) for start, inverted in starts if start is not None
                 for kind, item, step in forward(netlist, start)]
        if not found:
            return chain, parity, f"ends after {len(chain)} flops at {last}, with no path to scan_out[{index}]"
        if len(found) > 1:
            names = ", ".join(item for _, item, _ in found[:3])
            return chain, parity, f"forks after {len(chain)} flops at {last} into {names}"
        kind, item, step = found[0]
        parity ^= step
        if kind == "port":
            if item != f"scan_out[{index}]":
                return chain, parity, f"reaches {item} after {len(chain)} flops"
            return chain, parity, None
        if item in seen:
            return chain, parity, f"loops back to {item} after {len(chain)} flops"
        seen.add(item)
        chain.append(item)
        last = item
        starts = [(netlist.pin(item, "Q"), 0), (netlist.pin(item, "Q_N"), 1)]


# =============================================================================
# Simulation
# =============================================================================

def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def sram_models(build):
    """Copies of the kit's SRAM models in the build folder that Icarus can read.

    Icarus cannot bind the memory array in the access messages, which come
    ahead of its declaration, so the declaration moves to the top. The messages
    print every access and are switched off."""
    folder = os.path.join(build, "models")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for source in SRAM_MODELS:
        if not os.path.exists(source):
            raise CannotRun(f"no SRAM model {source}")
        with open(source) as handle:
            text = handle.read()
        declaration = re.search(r"^[ \t]*reg\s+\[DATA_WIDTH-1:0\]\s+mem\s*\[0:RAM_DEPTH-1\]\s*;[ \t]*\n", text, re.M)
        anchor = re.search(r"^[ \t]*parameter T_HOLD\b.*\n", text, re.M)
        if not declaration or not anchor or anchor.end() > declaration.start():
            raise CannotRun(f"{source}: memory declaration or T_HOLD parameter not found")
        text = text[:declaration.start()] + text[declaration.end():]
        text = text[:anchor.end()] + declaration.group(0) + text[anchor.end():]
        text = re.sub(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text)
        path = os.path.join(folder, os.path.basename(source))
        with open(path + ".new", "w") as handle:
            handle.write(f"`timescale 1ns/1ps\n`line 1 \"{source}\" 0\n{text}")
        os.replace(path + ".new", path)
        paths.append(path)
    return paths


def sram_instances(netlist_path):
    """Names of the SRAM instances of a netlist, in order."""
    with open(netlist_path, errors="replace") as handle:
        names = sorted(match.group(1).lstrip("\\") for match in SRAM_INSTANCE.finditer(handle.read()))
    if len(names) != SRAMS:
        raise CannotRun(f"{netlist_path}: {len(names)} SRAM instances, {SRAMS} expected")
    return names


def write_selects(folder, names):
    """Testbench lines that gather every SRAM chip select of the netlist, in
    the order of sram_instances and SELECT_PINS."""
    pins = [f"dut.\\{name} .{pin}" for name in names for pin in SELECT_PINS]
    text = "// Written by scripts/scan_shift.py for one netlist.\n" \
           f"wire [{len(pins) - 1}:0] sram_select_n = {{\n  " + ",\n  ".join(pins) + "\n};\n"
    path = os.path.join(folder, SELECTS_FILE)
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)
    return path


def compile_netlist(netlist_path, build):
    """The simulation of a netlist, compiled once for both gate-level runs."""
    if not os.path.exists(netlist_path):
        raise CannotRun(f"no netlist {netlist_path}")
    for path in CELL_MODELS + [TESTBENCH]:
        if not os.path.exists(path):
            raise CannotRun(f"no file {path}")
    folder = os.path.join(build, os.path.splitext(os.path.basename(netlist_path))[0])
    os.makedirs(folder, exist_ok=True)
    program = os.path.join(folder, "gate_tb.vvp")
    with open(os.path.join(folder, "compile.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        models = sram_models(build)
        selects = write_selects(folder, sram_instances(netlist_path))
        sources = [TESTBENCH] + CELL_MODELS + models + [netlist_path]
        signature = digest(sources + [selects, __file__])
        stamp = os.path.join(folder, "compile.sha")
        if os.path.exists(program) and os.path.exists(stamp):
            with open(stamp) as handle:
                if handle.read() == signature:
                    return program
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", folder, "-s", "gate_tb",
                   "-o", program] + sources
        started = time.time()
        with open(os.path.join(folder, "compile.log"), "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S)
            except FileNotFoundError:
                raise CannotRun("iverilog is not on PATH")
            except subprocess.TimeoutExpired:
                raise CannotRun(f"compile timed out after {SIM_TIMEOUT_S} s")
        if result.returncode != 0:
            raise CannotRun(f"compile failed, see {folder}/compile.log")
        with open(stamp, "w") as handle:
            handle.write(signature)
        print(f"compiled {netlist_path} in {time.time() - started:.0f} s")
    return program


def simulate(program, folder, plusargs):
    """Runs the compiled testbench and returns its sample lines by clock."""
    os.makedirs(folder, exist_ok=True)
    sample_path = os.path.join(folder, "samples.txt")
    if os.path.exists(sample_path):
        os.remove(sample_path)
    command = ["vvp", "-n", program, f"+samples={sample_path}"] + plusargs
    started = time.time()
    with open(os.path.join(folder, "sim.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"simulation timed out after {SIM_TIMEOUT_S} s")
    if result.returncode != 0 or not os.path.exists(sample_path):
        raise CannotRun(f"simulation failed, see {folder}/sim.log")
    samples = {"trk": [], "cfg": []}
    finished = False
    with open(sample_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in samples:
                samples[fields[0]].append(fields[1:])
            elif fields and fields[0] == "end":
                finished = True
            else:
                raise CannotRun(f"unexpected sample line: {line.strip()}")
    if not finished:
        raise CannotRun(f"simulation ended early, see {folder}/sim.log")
    print(f"simulated {os.path.basename(folder)} in {time.time() - started:.0f} s")
    return samples


# =============================================================================
# Flush
# =============================================================================

def flush(program, folder, chains, seed):
    """Observed scan_out bits of each chain for one pseudo-random pattern, and
    the clk_trk sample lines of the shift."""
    longest = max([len(flops) for flops, _, fault in chains if fault is None] or [0])
    words = longest + FLUSH_BITS
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(8)] for _ in range(words)]
    os.makedirs(folder, exist_ok=True)
    pattern_path = os.path.join(folder, "pattern.txt")
    with open(pattern_path, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bits[7 - index]) for index in range(8)) + "\n")

    run_ns = (words + 1) * SHIFT_PERIOD_NS + SHIFT_CFG_PHASE_NS
    samples = simulate(program, folder, [
        "+shift=1", f"+trk_period={SHIFT_PERIOD_NS}", f"+cfg_period={SHIFT_PERIOD_NS}",
        f"+cfg_phase={SHIFT_CFG_PHASE_NS}", f"+pattern={pattern_path}", f"+words={words}", f"+run={run_ns}"])

    observed = []
    for index in range(8):
        if index < 7:
            lines = samples["trk"]
            bits = [line[3][6 - index] for line in lines]
            inputs = [line[2][6 - index] for line in lines]
        else:
            lines = samples["cfg"]
            bits = [line[3] for line in lines]
            inputs = [line[2] for line in lines]
        if len(bits) < words:
            raise CannotRun(f"chain {index}: {len(bits)} samples, {words} needed")
        expected = "".join(str(bits_of[index]) for bits_of in pattern)
        if "".join(inputs[:words]) != expected:
            raise CannotRun(f"chain {index}: the testbench did not apply the pattern")
        observed.append(("".join(bits[:words]), expected))
    return observed, samples["trk"][:words]


def judge(length, parity, observed, expected):
    """PASS when scan_out is scan_in delayed by the chain's length."""
    if parity:
        expected = expected.translate(str.maketrans("01", "10"))
    window = observed[length:]
    reference = expected[:len(window)]
    if window == reference:
        return True, f"{len(window)} bits flushed"
    wrong = [cycle for cycle, (seen, wanted) in enumerate(zip(window, reference)) if seen != wanted]
    unknown = sum(1 for bit in window if bit not in "01")
    detail = f"{len(wrong)} of {len(window)} bits wrong from cycle {length + wrong[0]}"
    if unknown:
        detail += f", {unknown} unknown"
    for delay in range(1, len(observed) - FLUSH_BITS // 2):
        if observed[delay:] == expected[:len(observed) - delay]:
            return False, detail + f", scan_out follows scan_in after {delay} cycles"
    return False, detail


def judge_selects(names, lines):
    """One result per SRAM: both chip selects at 1 ahead of every clk_trk
    edge of the shift, or where they were not."""
    if not lines:
        raise CannotRun("no clk_trk samples of the shift")
    width = len(names) * len(SELECT_PINS)
    for line in lines:
        if len(line) < 8 or len(line[7]) != width:
            raise CannotRun(f"clk_trk sample without {width} chip selects: {' '.join(line)}")
    results = []
    for position, name in enumerate(names):
        faults = []
        for offset, pin in enumerate(SELECT_PINS):
            column = position * len(SELECT_PINS) + offset
            wrong = [line for line in lines if line[7][column] != "1"]
            if wrong:
                values = "/".join(sorted(set(line[7][column] for line in wrong)))
                faults.append(f"{pin} {values} at {len(wrong)} of {len(lines)} edges from {float(wrong[0][1]):.1f} ns")
        if faults:
            results.append((False, f"{name} selects in shift: " + ", ".join(faults)))
        else:
            results.append((True, f"{name} selects in shift: {' and '.join(SELECT_PINS)} at 1 on {len(lines)} "
                                  f"clk_trk edges"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Scan flush through every chain of a gate netlist")
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST)
    parser.add_argument("--build", default=DEFAULT_BUILD)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    failures = 0

    try:
        netlist = Netlist(arguments.netlist, cell_pins(CELL_MODELS + SRAM_MODELS))

        # Chains from the netlist
        chains = [trace_chain(netlist, index) for index in range(len(CHAIN_CLOCKS))]
        flops = [name for name, (kind, _) in netlist.cells.items() if FLOP.search(kind)]
        chained = set(flop for chain, _, _ in chains for flop in chain)
        loose = [flop for flop in flops if flop not in chained]
        print(f"{'chain':<6} {'clock':<8} {'flops':>6}  {'inverted':<8}  end")
        clock_faults = {}
        for index, (chain, parity, fault) in enumerate(chains):
            clocks = defaultdict(int)
            for flop in chain:
                clocks[clock_root(netlist, flop)] += 1
            wrong = {clock: count for clock, count in clocks.items() if clock != CHAIN_CLOCKS[index]}
            if wrong:
                clock, count = max(wrong.items(), key=lambda item: item[1])
                clock_faults[index] = f"{sum(wrong.values())} flops not on {CHAIN_CLOCKS[index]}, {count} on {clock}"
            print(f"{index:<6} {CHAIN_CLOCKS[index]:<8} {len(chain):>6}  {'yes' if parity else 'no':<8}  "
                  f"{'scan_out[' + str(index) + ']' if fault is None else 'broken'}")

        # Flush through every chain at once
        program = compile_netlist(arguments.netlist, arguments.build)
        folder = os.path.join(arguments.build, os.path.splitext(os.path.basename(arguments.netlist))[0], "scan")
        observed, lines = flush(program, folder, chains, arguments.seed)

        # Chip selects through the shift
        selects = judge_selects(sram_instances(arguments.netlist), lines)
    except (CannotRun, OSError) as error:
        print(f"FAIL  scan shift could not run: {error}")
        return 1

    status = "PASS" if not loose else "FAIL"
    detail = f"{len(loose)} of {len(flops)}"
    if loose:
        detail += ", " + ", ".join(loose[:3]) + (" and more" if len(loose) > 3 else "")
    print(f"{status}  flops on no chain: {detail}")
    failures += bool(loose)

    for index, (chain, parity, fault) in enumerate(chains):
        label = f"chain {index}"
        if fault is not None:
            print(f"FAIL  {label}: {fault}")
            failures += 1
            continue
        if index in clock_faults:
            print(f"FAIL  {label}: {clock_faults[index]}")
            failures += 1
            continue
        passed, detail = judge(len(chain), parity, *observed[index])
        print(f"{'PASS' if passed else 'FAIL'}  {label}: {len(chain)} flops on {CHAIN_CLOCKS[index]}, {detail}")
        failures += not passed

    for passed, detail in selects:
        print(f"{'PASS' if passed else 'FAIL'}  {detail}")
        failures += not passed
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
