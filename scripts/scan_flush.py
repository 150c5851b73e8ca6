#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py  Scan chain trace and shift flush of a netlist
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time

SCAN_FLOP = "SDFH*"
BUFFERS   = ("BUF*", "HB*")
INVERTERS = ("INV*", "CKINV*")
CLOCKS    = ("clk", "pclk")


class CheckError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$")


class Module:
    def __init__(self, name):
        self.name    = name
        self.ports   = {}    # port -> (direction, msb, lsb), msb None for a scalar
        self.insts   = {}    # instance -> (cell, {pin: [net bits]})
        self.assigns = []    # (net bit, net bit or constant)


def bits_of(name, declared):
    if name in declared and declared[name][0] is not None:
        msb, lsb = declared[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def constant_bits(text):
    match = CONSTANT.match(text)
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    if "x" in digits or "z" in digits:
        raise CheckError(f"unknown constant {text} in the netlist")
    value = int(digits, radix)
    width = int(width) if width else 32
    return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.raw    = TOKEN.findall(text)
        self.tokens = [t[1:] if t.startswith("\\") else t for t in self.raw]
        self.pos    = 0
        self.path   = path

    def peek(self):
        return self.raw[self.pos] if self.pos < len(self.raw) else None

    def take(self, expected=None):
        if self.pos >= len(self.raw):
            raise CheckError(f"{self.path}: unexpected end of file")
        raw = self.raw[self.pos]
        token = self.tokens[self.pos]
        if expected is not None and raw != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{raw}' at token {self.pos}")
        self.pos += 1
        return token

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, declared):
        raw = self.peek()
        if raw == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(declared)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if raw == ")":
            return []
        if CONSTANT.match(raw):
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return bits_of(name, declared)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            declared = {}
            while self.peek() != "endmodule":
                word = self.take()
                if word in ("input", "output", "inout", "wire"):
                    msb = lsb = None
                    if self.peek() == "[":
                        msb, lsb = self.range_()
                    while True:
                        name = self.take()
                        declared[name] = (msb, lsb)
                        if word != "wire":
                            module.ports[name] = (word, msb, lsb)
                        if self.peek() == ",":
                            self.take(",")
                            continue
                        self.take(";")
                        break
                elif word == "assign":
                    left = self.expression(declared)
                    self.take("=")
                    right = self.expression(declared)
                    self.take(";")
                    if len(left) != len(right):
                        raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                    module.assigns += list(zip(left, right))
                else:
                    cell = word
                    name = self.take()
                    self.take("(")
                    pins = {}
                    while self.peek() != ")":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.expression(declared)
                        self.take(")")
                        if self.peek() == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                    module.insts[name] = (cell, pins)
            self.take("endmodule")
            found[module.name] = module
        return found


def read_directions(paths):
    # Port directions and widths of cells and macro models, from their
    # declarations only. Bodies are not parsed.
    directions = {}
    header = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
    port   = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_][\w, \t]*)")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for name, body in header.findall(text):
            ports = {}
            for direction, msb, lsb, names in port.findall(body):
                for item in names.split(","):
                    item = item.strip().split()
                    if not item:
                        continue
                    ports[item[-1]] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            directions[name] = ports
    return directions


def pin_bits(pin, ports):
    direction, msb, lsb = ports[pin]
    if msb is None:
        return [pin]
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, module, directions):
        self.module  = module
        self.drivers = {}
        self.pins    = {}    # instance -> {pin bit: net bit}
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in bits_of(name, {name: (msb, lsb)}):
                    self.add_driver(bit, ("port", bit))
        for left, right in module.assigns:
            self.add_driver(left, ("assign", right))
        for inst, (cell, connections) in module.insts.items():
            if cell not in directions:
                raise CheckError(f"instance {inst} of unknown cell {cell}")
            ports = directions[cell]
            pins = {}
            for pin, nets in connections.items():
                if pin not in ports:
                    raise CheckError(f"instance {inst} ({cell}) has no pin {pin}")
                names = pin_bits(pin, ports)
                if nets and len(nets) != len(names):
                    raise CheckError(f"instance {inst} pin {pin}: {len(nets)} nets for {len(names)} bits")
                for bit, net in zip(names, nets):
                    pins[bit] = net
                    if ports[pin][0] == "output":
                        self.add_driver(net, ("pin", inst, bit))
            self.pins[inst] = pins

    def add_driver(self, net, driver):
        self.drivers.setdefault(net, []).append(driver)

    def cell(self, inst):
        return self.module.insts[inst][0]

    def driver(self, net):
        if net.startswith("1'b"):
            raise CheckError(f"tied to {net}")
        found = self.drivers.get(net, [])
        if not found:
            raise CheckError(f"net {net} has no driver")
        if len(found) > 1:
            raise CheckError(f"net {net} has {len(found)} drivers")
        return found[0]

    def source(self, net, through_gates=False):
        # The port or cell output behind buffers, inverters and assigns, with
        # the inversion on the way; with through_gates, clock gates too.
        inversion = 0
        for _ in range(10000):
            if net.startswith("1'b"):
                return ("constant", net), inversion
            found = self.driver(net)
            if found[0] == "port":
                return found, inversion
            if found[0] == "assign":
                net = found[1]
                continue
            inst, pin = found[1], found[2]
            cell = self.cell(inst)
            if matches(cell, BUFFERS):
                net = self.pins[inst]["A"]
            elif matches(cell, INVERTERS):
                net = self.pins[inst]["A"]
                inversion ^= 1
            elif through_gates and fnmatch.fnmatchcase(cell, "ICG*") and pin == "GCLK":
                net = self.pins[inst]["CLK"]
            else:
                return found, inversion
        raise CheckError(f"buffer loop behind {net}")


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index     = index
        self.length    = 0
        self.inversion = 0
        self.clock     = None
        self.blocks    = []
        self.errors    = []


def scan_width(module, name):
    if name not in module.ports or module.ports[name][1] is None:
        raise CheckError(f"{module.name} has no port bus {name}")
    direction, msb, lsb = module.ports[name]
    return abs(msb - lsb) + 1


# Chains of one module, traced back from each scan output. blocks holds the
# chains of each hardened block, which a chain of the top passes whole.
def trace_level(design, blocks, options):
    module  = design.module
    width   = scan_width(module, options.scan_out)
    if scan_width(module, options.scan_in) != width:
        raise CheckError(f"{module.name}: {options.scan_in} and {options.scan_out} differ in width")
    chains  = []
    visited = {}
    used_blocks = {}

    def is_scan_enable(net):
        found, inversion = design.source(net)
        return found == ("port", options.scan_enable) and inversion == 0

    def clock_of(net):
        found, inversion = design.source(net, through_gates=True)
        if found[0] != "port" or found[1] not in CLOCKS:
            raise CheckError(f"clock from {found}")
        return ("~" if inversion else "") + found[1]

    for index in range(width):
        chain = Chain(index)
        chains.append(chain)
        net    = f"{options.scan_out}[{index}]"
        clocks = set()
        try:
            for _ in range(1000000):
                found = design.driver(net)
                if found[0] == "assign":
                    net = found[1]
                    continue
                if found[0] == "port":
                    head = found[1]
                    if head != f"{options.scan_in}[{index}]":
                        raise CheckError(f"starts at port {head}")
                    break
                inst, pin = found[1], found[2]
                cell = design.cell(inst)
                if matches(cell, BUFFERS):
                    net = design.pins[inst]["A"]
                elif matches(cell, INVERTERS):
                    chain.inversion ^= 1
                    net = design.pins[inst]["A"]
                elif fnmatch.fnmatchcase(cell, "AND2*"):
                    a, b = design.pins[inst]["A"], design.pins[inst]["B"]
                    if is_scan_enable(b):
                        net = a
                    elif is_scan_enable(a):
                        net = b
                    else:
                        raise CheckError(f"passes gate {inst} ({cell}) without the scan enable")
                elif fnmatch.fnmatchcase(cell, SCAN_FLOP) and pin == "QN":
                    if inst in visited:
                        raise CheckError(f"flop {inst} reached twice (chains {visited[inst]} and {index})")
                    visited[inst] = index
                    chain.length += 1
                    chain.inversion ^= 1
                    if not is_scan_enable(design.pins[inst]["SE"]):
                        chain.errors.append(f"flop {inst} has SE from another source than {options.scan_enable}")
                    clocks.add(clock_of(design.pins[inst]["CLK"]))
                    net = design.pins[inst]["SI"]
                elif cell in blocks and pin.startswith(options.scan_out):
                    bit = int(re.search(r"\[(\d+)\]$", pin).group(1))
                    inner = blocks[cell][bit]
                    key = (inst, bit)
                    if key in used_blocks:
                        raise CheckError(f"block chain {inst} {pin} reached twice")
                    used_blocks[key] = index
                    if inner.errors or inner.clock is None:
                        raise CheckError(f"passes faulty chain {bit} of {inst}")
                    chain.blocks.insert(0, f"{inst} chain {bit}")
                    chain.length += inner.length
                    chain.inversion ^= inner.inversion
                    clocks.add(clock_of(design.pins[inst][inner.clock]))
                    net = design.pins[inst][f"{options.scan_in}[{bit}]"]
                else:
                    raise CheckError(f"passes cell {inst} ({cell}) pin {pin}")
            else:
                raise CheckError("no scan input within a million steps")
        except CheckError as error:
            chain.errors.append(f"{error} (after {chain.length} flops)")
        except KeyError as error:
            chain.errors.append(f"open pin {error} (after {chain.length} flops)")
        if len(clocks) > 1:
            chain.errors.append(f"mixes clocks {' '.join(sorted(clocks))}")
        if len(clocks) == 1:
            chain.clock = clocks.pop()
            if chain.clock.startswith("~"):
                chain.errors.append(f"shifts on the falling edge of {chain.clock[1:]}")
        elif not chain.errors:
            chain.errors.append("holds no flop")

    # Coverage: every scan flop and every block chain exactly once, and no
    # other flop but the excluded ones
    stray = []
    spares = []
    for inst, (cell, _) in design.module.insts.items():
        # A spare register (release 1.2) stays off the chains, with every
        # input on a tie net of its group, which is named with the same prefix
        if options.spare and inst.startswith(options.spare) and re.match(r"(SDF|DFF)", cell):
            for pin, net in sorted(design.pins.get(inst, {}).items()):
                if pin not in ("Q", "QN") and not str(net).startswith(options.spare):
                    stray.append(f"spare register {inst} has {pin} on {net}, not on a spare tie net")
            spares.append(inst)
            continue
        if fnmatch.fnmatchcase(cell, SCAN_FLOP):
            if inst not in visited:
                stray.append(f"scan flop {inst} is on no chain")
        elif re.match(r"(DFF|DHL|DLL|SDFL)", cell) and not matches(cell, options.exclude):
            stray.append(f"flop {inst} ({cell}) is not a scan flop")
        elif cell in blocks:
            for bit in range(len(blocks[cell])):
                if (inst, bit) not in used_blocks:
                    stray.append(f"chain {bit} of block {inst} is on no chain")
    for inst, (cell, _) in design.module.insts.items():
        if fnmatch.fnmatchcase(cell, "ICG*"):
            try:
                se = design.pins[inst]["SE"]
                found, inversion = design.source(se)
                if not (found == ("port", options.scan_enable) and inversion == 0) and found != ("constant", "1'b1"):
                    stray.append(f"clock gate {inst} is not opened by {options.scan_enable}")
            except (CheckError, KeyError) as error:
                stray.append(f"clock gate {inst}: {error}")
    if spares:
        print(f"{len(spares)} spare registers off the chains, every input on a spare tie net or listed above")
    return chains, stray, len(visited)


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join("    " + line for line in tail))
        raise CheckError(f"{os.path.basename(command[0])} failed (status {result.returncode}), see {log}")
    return time.time() - start


def cell_models(libs, out, timeout):
    script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
    script += f"write_verilog -noattr {out}\n"
    path = out + ".ys"
    with open(path, "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", path], out + ".log", timeout)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace and flush the scan chains of a netlist")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--block-netlist", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of standard cells")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or clock gate")
    parser.add_argument("--testbench", default="tb/scan_flush_tb.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--exclude", action="append", default=["DFFASRHQN*"], help="flops allowed off the chains")
    parser.add_argument("--spare", help="name prefix of spare registers, which stay off the chains with every input on a net of that prefix")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            print(f"SCAN FLUSH FAIL: {tool} not found")
            return 1
    for path in [options.netlist, options.testbench] + options.block_netlist + options.lib + options.model:
        if not os.path.isfile(path):
            print(f"SCAN FLUSH FAIL: missing file {path}")
            return 1
    if not options.lib:
        print("SCAN FLUSH FAIL: no Liberty files given")
        return 1
    os.makedirs(options.out, exist_ok=True)
    failures = []
    chains   = []
    results  = {}

    try:
        # Cell models
        start = time.time()
        cells = os.path.join(options.out, "cells.v")
        cell_models(options.lib, cells, options.timeout)
        directions = read_directions([cells] + options.model)

        # Trace, blocks first
        blocks = {}
        for path in options.block_netlist:
            for name, module in Parser(path).modules().items():
                inner, stray, flops = trace_level(Design(module, directions), {}, options)
                for chain in inner:
                    for error in chain.errors:
                        failures.append(f"{name} chain {chain.index}: {error}")
                failures += [f"{name}: {item}" for item in stray]
                blocks[name] = inner
                directions[name] = module.ports
                print(f"block {name}: {len(inner)} chains, {flops} scan flops")
        modules = Parser(options.netlist).modules()
        if options.top not in modules:
            raise CheckError(f"{options.netlist} holds no module {options.top}")
        chains, stray, _ = trace_level(Design(modules[options.top], directions), blocks, options)
        failures += [f"{options.top}: {item}" for item in stray]
        for chain in chains:
            for error in chain.errors:
                failures.append(f"chain {chain.index}: {error}")
        print(f"trace: {time.time() - start:.1f} s")

        chain_file = os.path.join(options.out, "chains.txt")
        with open(chain_file, "w") as handle:
            for chain in chains:
                clock = CLOCKS.index(chain.clock) if chain.clock in CLOCKS else 0
                handle.write(f"{chain.index} {max(chain.length, 1)} {chain.inversion} {clock}\n")

        # Build and run. The C++ is compiled at -O0, since the run takes well
        # under a second and the optimized compile several times longer.
        build = os.path.join(options.out, "obj")
        shutil.rmtree(build, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", "4", "--Mdir", build,
                   "--top-module", "scan_flush_tb", "-o", "flush",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                   "-Wno-PINMISSING", "-Wno-TIMESCALEMOD", "-CFLAGS", "-O0"]
        if options.top == "prach_top":
            command.append("+define+LEVEL_TOP")
        command += [cells] + options.model + options.block_netlist + [options.netlist, options.testbench]
        seconds = run(command, os.path.join(options.out, "verilator.log"), options.timeout)
        print(f"build: {seconds:.1f} s")

        log = os.path.join(options.out, "flush.log")
        seconds = run([os.path.join(build, "flush"), f"+chains={chain_file}"], log, options.timeout)
        print(f"flush: {seconds:.1f} s")

        done = False
        with open(log) as handle:
            for line in handle:
                match = re.match(r"FLUSH chain (\d+) length (\d+) inversion (\d+) clock (\d+) compared (\d+) errors (\d+) first (-?\d+)", line)
                if match:
                    results[int(match.group(1))] = [int(x) for x in match.groups()[1:]]
                elif line.startswith("FLUSH DONE"):
                    done = True
                elif line.startswith("FLUSH ERROR"):
                    failures.append(line.strip())
        if not done:
            failures.append(f"flush did not finish, see {log}")

    except CheckError as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"{type(error).__name__}: {error}")

    # Report
    if chains:
        print()
        print(f"{'chain':>5}  {'through':<15}  {'flops':>6}  {'inverts':>7}  {'clock':<5}  {'compared':>8}  {'errors':>6}  result")
    for chain in chains:
        result = results.get(chain.index)
        if result is None:
            verdict = "not simulated"
            compared = errors = "-"
            failures.append(f"chain {chain.index}: no flush result")
        else:
            length, inversion, clock, compared, errors, first = result
            verdict = "pass" if errors == 0 and compared > chain.length and not chain.errors else "FAIL"
            if length != max(chain.length, 1) or inversion != chain.inversion:
                failures.append(f"chain {chain.index}: testbench read {length} flops, inversion {inversion}")
                verdict = "FAIL"
            if errors:
                failures.append(f"chain {chain.index}: {errors} bits wrong, first in cycle {first}")
                verdict = "FAIL"
            elif compared <= chain.length:
                failures.append(f"chain {chain.index}: only {compared} bits compared")
        if chain.errors:
            verdict = "FAIL"
        through = ", ".join(chain.blocks) if chain.blocks else "own flops"
        print(f"{chain.index:>5}  {through:<15}  {chain.length:>6}  {'yes' if chain.inversion else 'no':>7}  {str(chain.clock):<5}  {compared:>8}  {errors:>6}  {verdict}")

    print()
    if failures:
        for item in failures[:40]:
            print(f"  {item}")
        if len(failures) > 40:
            print(f"  ... and {len(failures) - 40} more")
        print(f"SCAN FLUSH FAIL: {options.top}, {len(failures)} problems")
        return 1
    print(f"SCAN FLUSH PASS: {options.top}, {len(chains)} chains, {sum(c.length for c in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
