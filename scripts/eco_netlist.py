#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_netlist.py  Functional ECO plan from two synthesized netlists
# ----------------------------------------------------------------------------
import argparse
import gzip
import hashlib
import math
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_flush import CheckError, Parser  # noqa: E402

SIZE = re.compile(r"(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_[A-Z]+$")
REGISTER_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
BUFFER_PREFIXES = ("BUF", "HB")
CONSTANTS = {"1'b0": 0, "1'b1": 1}


def function_of(cell):
    base = SIZE.sub("", cell)
    return "SDFH" if base == "DFFHQN" else base


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return match.group(1) if match else None


def is_buffer(cell):
    return function_of(cell).startswith(BUFFER_PREFIXES)


# ----------------------------------------------------------------------------
# Masters of the routed database
# ----------------------------------------------------------------------------
class Masters:
    def __init__(self, path):
        self.pins = defaultdict(dict)   # master -> {pin: direction}
        self.kind = {}                  # master -> CORE, BLOCK, ...
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "master":
                    self.kind[fields[1]] = fields[2]
                elif fields[0] == "pin":
                    self.pins[fields[1]][fields[2]] = fields[3]

    def known(self, cell):
        return cell in self.kind

    def boundary(self, cell):
        return not self.kind.get(cell, "").startswith("CORE") or function_of(cell).startswith(REGISTER_PREFIXES)

    def tie(self, cell):
        return {"TIEHI": "1'b1", "TIELO": "1'b0"}.get(function_of(cell))

    def outputs(self, cell):
        return [pin for pin, direction in self.pins[cell].items() if direction == "OUTPUT"]

    def bus_bits(self, cell, pin):
        # Bus pins are stored bit by bit; the declaration runs from the
        # highest bit to the lowest.
        if pin in self.pins[cell]:
            return [pin]
        indices = sorted((int(m.group(1)) for p in self.pins[cell]
                          for m in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", p)] if m), reverse=True)
        if not indices:
            raise CheckError(f"cell {cell} has no pin {pin}")
        return [f"{pin}[{i}]" for i in indices]


# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------
WIDTH = 32768
ALL = (1 << WIDTH) - 1


class Functions:
    def __init__(self, paths):
        self.code = {}      # cell -> {output pin: compiled expression}
        cell = pin = None
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        self.code.setdefault(cell, {})[pin] = self.compile(match.group(1), cell)

    @staticmethod
    def compile(text, cell):
        if "!(" in text:
            raise CheckError(f"function of {cell} negates a group: {text}")
        expression = re.sub(r"!\s*([A-Za-z_]\w*)", r"(ALL ^ \1)", text)
        expression = expression.replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b1\b", "ALL", expression)
        return compile(expression, cell, "eval")


def leaf_value(name):
    # Random pattern of a leaf, the same in both netlists. Each quarter of
    # the patterns has its own bias for each leaf (1/2, 1/4 or 3/4 ones), so
    # that wide gates toggle too.
    rng = random.Random(hashlib.sha1(name.encode()).digest())
    quarter = WIDTH // 4
    value = 0
    for part in range(4):
        bits = rng.getrandbits(quarter)
        bias = rng.choice((0, 0, 1, 2))
        if bias == 1:
            bits &= rng.getrandbits(quarter)
        elif bias == 2:
            bits |= rng.getrandbits(quarter)
        value |= bits << (part * quarter)
    return value


# ----------------------------------------------------------------------------
# Flat view of a hierarchical netlist
# ----------------------------------------------------------------------------
class Flat:
    def __init__(self, path, top, masters, functions):
        self.functions = functions
        self.modules = Parser(path).modules()
        if top not in self.modules:
            raise CheckError(f"{path}: no module {top}")
        self.masters = masters
        self.parent  = {}
        self.insts   = {}       # name -> (cell, {pin: net})
        self.ports   = {}       # port bit -> direction
        top_module = self.modules[top]
        for name, (direction, msb, lsb) in top_module.ports.items():
            for bit in self.bits(name, msb, lsb):
                self.ports[bit] = direction
        self.expand(top_module, "", {})
        self.insts = {name: (cell, {pin: self.find(net) for pin, net in pins.items()})
                      for name, (cell, pins) in self.insts.items()}
        self.drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.find(port)] = ("port", port)
        for name, (cell, pins) in self.insts.items():
            for pin in masters.outputs(cell):
                if pin in pins:
                    self.drivers[pins[pin]] = ("pin", name, pin)
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.insts.items():
            outputs = masters.outputs(cell)
            for pin, net in pins.items():
                if pin not in outputs:
                    self.loads[net].append((name, pin))
        self.values = {}

    @staticmethod
    def bits(name, msb, lsb):
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # Constants and the upper level's names win
        if b in CONSTANTS or (a not in CONSTANTS and b.count("/") < a.count("/")):
            a, b = b, a
        self.parent[b] = a

    def expand(self, module, prefix, bound):
        def net(bit):
            if bit in CONSTANTS:
                return bit
            return bound.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.union(net(left), net(right))
        for name, (cell, connections) in module.insts.items():
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for port, nets in connections.items():
                    direction, msb, lsb = child.ports[port]
                    for bit, outer in zip(self.bits(port, msb, lsb), nets):
                        inner[bit] = net(outer)
                for port, (direction, msb, lsb) in child.ports.items():
                    for bit in self.bits(port, msb, lsb):
                        if bit not in inner:
                            inner[bit] = prefix + name + "/" + bit
                self.expand(child, prefix + name + "/", inner)
                continue
            if not self.masters.known(cell):
                raise CheckError(f"instance {prefix}{name} of unknown cell {cell}")
            pins = {}
            for pin, nets in connections.items():
                for bit, outer in zip(self.masters.bus_bits(cell, pin), nets):
                    pins[bit] = net(outer)
            self.insts[prefix + name] = (cell, pins)

    # Simulated value of a net over the leaf patterns: registers, macros and
    # ports are leaves by name, gates follow their Liberty functions.
    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in CONSTANTS:
                self.values[top] = ALL if CONSTANTS[top] else 0
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver is None:
                self.values[top] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                self.values[top] = leaf_value("port:" + driver[1])
                stack.pop()
                continue
            inst, pin = driver[1], driver[2]
            cell, pins = self.insts[inst]
            if self.masters.tie(cell):
                self.values[top] = ALL if self.masters.tie(cell) == "1'b1" else 0
                stack.pop()
                continue
            if self.masters.boundary(cell):
                self.values[top] = leaf_value(f"reg:{inst}/{pin}")
                stack.pop()
                continue
            code = self.functions.code.get(cell, {}).get(pin)
            if code is None:
                raise CheckError(f"no Liberty function for {cell} pin {pin}")
            inputs = {p: n for p, n in pins.items() if p not in self.masters.outputs(cell)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            env = {p: self.values[n] for p, n in inputs.items()}
            env["ALL"] = ALL
            self.values[top] = eval(code, {}, env)
            stack.pop()
        return self.values[net]


# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
class Routed:
    def __init__(self, path, masters):
        self.insts  = {}    # name -> [master, x, y, {pin: net}]
        self.loads  = defaultdict(list)
        self.driver = {}
        self.ports  = {}    # port -> net
        self.real   = {}    # name without escapes -> database name
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                for index in range(1, len(fields)):
                    plain = fields[index].replace("\\", "")
                    if plain != fields[index]:
                        self.real[plain] = fields[index]
                        fields[index] = plain
                if fields[0] == "inst":
                    self.insts[fields[1]] = [fields[2], float(fields[3]), float(fields[4]), {}]
                elif fields[0] == "iterm":
                    inst, pin, net = fields[1], fields[2], fields[3]
                    self.insts[inst][3][pin] = net
                    master = self.insts[inst][0]
                    if masters.pins[master].get(pin) == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "bterm":
                    self.ports[fields[1]] = fields[2]
        self.masters = masters

    def position(self, inst):
        return self.insts[inst][1], self.insts[inst][2]

    def distance(self, inst, point):
        x, y = self.position(inst)
        return math.hypot(x - point[0], y - point[1])

    def forward_buffers(self, net, limit=400):
        # Nets reached from net through buffers, net first
        found, queue = [net], [net]
        while queue and len(found) < limit:
            current = queue.pop(0)
            for inst, pin in self.loads.get(current, []):
                if function_of(self.insts[inst][0]) == "BUF":
                    out = self.insts[inst][3].get("Y")
                    if out and out not in found:
                        found.append(out)
                        queue.append(out)
        return found


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
class Plan:
    def __init__(self, old, new, routed, masters, clock_ports):
        self.old, self.new, self.routed, self.masters = old, new, routed, masters
        self.clock_ports = clock_ports
        self.port_nets = set(routed.ports.values())
        self.commands = []
        self.realized = {}
        self.count = 0
        self.added = []
        # Nets of the released netlist by value, for nets that toggle often
        # enough that an equal value means an equal function. The final
        # netlist's equivalence with the new netlist is proved at sign-off.
        self.index = {}
        for net in old.drivers:
            driver = old.drivers[net]
            if driver[0] == "pin" and is_buffer(old.insts[driver[1]][0]):
                continue
            value = old.value(net)
            if self.active(value):
                self.index.setdefault(value, net)
        self.inverters = 0

    @staticmethod
    def active(value):
        ones = bin(value).count("1")
        return 64 <= ones <= WIDTH - 64

    def real(self, name):
        # Hierarchical names keep their brackets escaped in the database
        if name in self.routed.real:
            return self.routed.real[name]
        return name.replace("[", "\\[").replace("]", "\\]") if "/" in name else name

    def emit_net(self, net):
        self.commands.append(f"eco_net {{{self.real(net)}}}")

    def emit_inst(self, inst, cell, point):
        self.commands.append(f"eco_inst {{{self.real(inst)}}} {cell} {point[0]:.3f} {point[1]:.3f}")

    def emit_connect(self, inst, pin, net):
        self.commands.append(f"eco_connect {{{self.real(inst)}}} {pin} {{{self.real(net)}}}")

    def name(self, kind):
        self.count += 1
        return f"eco_{kind}_{self.count}"

    def tap(self, net, point):
        # The existing net or a buffered copy of it, whichever is driven
        # nearest; a port's own net only where it has no input buffer.
        candidates = self.routed.forward_buffers(net)
        if net in self.port_nets and len(candidates) > 1:
            candidates = candidates[1:]
        return min(candidates, key=lambda n: self.routed.distance(self.routed.driver[n][0], point)
                   if n in self.routed.driver else float("inf"))

    def routed_net(self, old_net):
        driver = self.old.drivers.get(old_net)
        if driver is None:
            return None
        if driver[0] == "port":
            return self.routed.ports.get(driver[1])
        inst, pin = driver[1], driver[2]
        found = self.routed.insts.get(inst)
        if found is None or function_of(found[0]) != function_of(self.old.insts[inst][0]):
            return None
        return found[3].get(pin)

    def tie(self, value, point):
        cell = f"TIE{'HI' if value else 'LO'}x1_ASAP7_75t_R"
        inst, net = self.name("cell"), self.name("net")
        self.emit_net(net)
        self.emit_inst(inst, cell, point)
        self.emit_connect(inst, "H" if value else "L", net)
        self.added.append(inst)
        return net

    def realize(self, net, point):
        if net in CONSTANTS:
            return self.tie(CONSTANTS[net], point)
        if net in self.realized:
            return self.realized[net]
        driver = self.new.drivers.get(net)
        if driver is None:
            raise CheckError(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            found = self.routed.ports.get(driver[1])
            if found is None:
                raise CheckError(f"port {driver[1]} is not in the routed database")
            result = self.tap(found, point)
        else:
            inst, pin = driver[1], driver[2]
            cell, pins = self.new.insts[inst]
            if self.masters.tie(cell):
                return self.tie(CONSTANTS[self.masters.tie(cell)], point)
            if self.masters.boundary(cell):
                if inst not in self.routed.insts:
                    raise CheckError(f"register {inst} is neither in the database nor created")
                found = self.routed.insts[inst][3].get(pin)
                if found is None:
                    raise CheckError(f"register {inst} pin {pin} has no net in the database")
                result = self.tap(found, point)
            elif is_buffer(cell):
                result = self.realize(pins["A"], point)
            else:
                value = self.new.value(net)
                old_net = self.index.get(value) if self.active(value) else None
                found = self.routed_net(old_net) if old_net else None
                inverse = self.index.get(ALL ^ value) if self.active(value) else None
                found_inverse = self.routed_net(inverse) if inverse and found is None else None
                if found is not None:
                    result = self.tap(found, point)
                elif found_inverse is not None:
                    result = self.invert(self.tap(found_inverse, point), point)
                else:
                    result = self.copy(inst, point)
        self.realized[net] = result
        return result

    def invert(self, net, point):
        inst, out = self.name("cell"), self.name("net")
        self.emit_net(out)
        self.emit_inst(inst, "INVx1_ASAP7_75t_R", point)
        self.emit_connect(inst, "A", net)
        self.emit_connect(inst, "Y", out)
        self.added.append(inst)
        self.inverters += 1
        return out

    def copy(self, inst, point):
        cell, pins = self.new.insts[inst]
        copy, out = self.name("cell"), self.name("net")
        self.emit_net(out)
        self.emit_inst(copy, cell, point)
        self.added.append(copy)
        outputs = self.masters.outputs(cell)
        for pin in sorted(pins):
            if pin in outputs:
                continue
            self.emit_connect(copy, pin, self.realize(pins[pin], point))
        for pin in outputs:
            if pin in pins:
                self.emit_connect(copy, pin, out)
                self.realized[pins[pin]] = out
        return out

    # Clock of a new register: the leaf of the existing tree under the same
    # root that lies nearest.
    def clock_leaf(self, net, point):
        driver = self.new.drivers.get(net)
        if driver is None:
            raise CheckError(f"clock net {net} has no driver")
        root = (self.routed.ports.get(driver[1]) if driver[0] == "port"
                else self.routed.insts[driver[1]][3].get(driver[2]))
        if root is None:
            raise CheckError(f"clock root of {net} is not in the database")
        leaves = [n for n in self.routed.forward_buffers(root, limit=5000)
                  if any(p == "CLK" and function_of(self.routed.insts[i][0]).startswith(("SDF", "DFF"))
                         for i, p in self.routed.loads.get(n, []))]
        if not leaves:
            raise CheckError(f"no register leaf under {root}")
        return min(leaves, key=lambda n: self.routed.distance(self.routed.driver[n][0], point)
                   if n in self.routed.driver else float("inf"))

    def clock_port(self, inst):
        # Port behind a register's clock pin, through buffers, inverters and gates
        net = self.routed.insts[inst][3].get("CLK")
        for _ in range(200):
            if net in self.routed.ports.values():
                return [p for p, n in self.routed.ports.items() if n == net][0]
            driver = self.routed.driver.get(net)
            if driver is None:
                return None
            net = self.routed.insts[driver[0]][3].get("CLK" if function_of(self.routed.insts[driver[0]][0]).startswith("ICG") else "A")
        return None

    def new_register(self, inst, scan_enable):
        cell, pins = self.new.insts[inst]
        near = [self.routed.position(i) for i in self.neighbours(inst)]
        point = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near)) if near else (0.0, 0.0)
        scan_cell = f"SDFH{SIZE.search(cell).group(1)}_ASAP7_75t_{flavour_of(cell)}" if function_of(cell) == "SDFH" else cell
        self.emit_inst(inst, scan_cell, point)
        self.added.append(inst)
        self.routed.insts[inst] = [scan_cell, point[0], point[1], {}]
        out = self.name("net")
        self.emit_net(out)
        self.emit_connect(inst, "QN", out)
        self.routed.insts[inst][3]["QN"] = out
        self.routed.driver[out] = (inst, "QN")
        return point

    def neighbours(self, inst, depth=6, fanout=64):
        # Existing cells nearest in gates to a new register: the first shell,
        # walking through new cells only, that holds any existing cell. Clock
        # pins and nets with more loads than a fanout limit (clock, reset,
        # scan enable) are not followed: they reach every register of the
        # level and would put the register at the centre of the level
        # instead of beside its own logic.
        seen, frontier = {inst}, [inst]
        for _ in range(depth):
            found, following = [], []
            for current in frontier:
                cell, pins = self.new.insts[current]
                for pin, net in pins.items():
                    if pin == "CLK" or len(self.new.loads.get(net, [])) > fanout:
                        continue
                    driver = self.new.drivers.get(net)
                    others = [d[1] for d in [driver] if d and d[0] == "pin"] + [i for i, p in self.new.loads.get(net, [])]
                    for other in others:
                        if other in seen:
                            continue
                        seen.add(other)
                        if other in self.routed.insts:
                            found.append(other)
                        elif not self.masters.boundary(self.new.insts[other][0]):
                            following.append(other)
            if found:
                return found
            frontier = following
        return []

    def stitch(self, inst, point, scan_enable):
        clock = self.clock_port_new(inst)
        flops = [i for i, (m, x, y, p) in self.routed.insts.items()
                 if function_of(m) == "SDFH" and i not in self.added and "SI" in p
                 and self.clock_port(i) == clock]
        if not flops:
            raise CheckError(f"no scan flop on clock {clock} to stitch {inst} to")
        successor = min(flops, key=lambda i: self.routed.distance(i, point))
        pins = self.routed.insts[successor][3]
        self.emit_connect(inst, "SI", pins["SI"])
        self.emit_connect(inst, "SE", pins["SE"])
        self.emit_connect(successor, "SI", self.routed.insts[inst][3]["QN"])
        pins["SI"] = self.routed.insts[inst][3]["QN"]
        return successor

    def clock_port_new(self, inst):
        net = self.new.insts[inst][1]["CLK"]
        for _ in range(200):
            driver = self.new.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            cell, pins = self.new.insts[driver[1]]
            net = pins["CLK"] if function_of(cell).startswith("ICG") else pins.get("A")
        return None


def endpoints(flat):
    found = {}
    for inst, (cell, pins) in flat.insts.items():
        if flat.masters.boundary(cell):
            for pin, net in pins.items():
                if pin not in flat.masters.outputs(cell):
                    found[(inst, pin)] = net
    for port, direction in flat.ports.items():
        if direction == "output":
            found[("port", port)] = flat.find(port)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--routed", required=True, help="connectivity dump of the routed database")
    parser.add_argument("--masters", required=True, help="pin directions of the database's masters")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        masters = Masters(args.masters)
        functions = Functions(args.liberty)
        old = Flat(args.old, args.top, masters, functions)
        new = Flat(args.new, args.top, masters, functions)
        routed = Routed(args.routed, masters)
        plan = Plan(old, new, routed, masters, ["clk", "pclk"])

        old_ends, new_ends = endpoints(old), endpoints(new)
        added_regs = sorted({i for i, p in new_ends if i != "port" and i not in old.insts})
        removed_regs = sorted({i for i, p in old_ends if i != "port" and i not in new.insts})
        if removed_regs:
            raise CheckError(f"registers removed by the change, not handled: {' '.join(removed_regs[:5])}")
        changed = []
        for key, net in sorted(new_ends.items()):
            inst, pin = key
            if inst in added_regs:
                changed.append(key)
            elif key not in old_ends:
                changed.append(key)
            elif new.value(net) != old.value(old_ends[key]):
                changed.append(key)

        points = {}
        for inst in added_regs:
            points[inst] = plan.new_register(inst, args.scan_enable)
        for inst, pin in changed:
            if inst == "port":
                raise CheckError(f"output port {pin} changed, not handled")
            if pin in ("SE", "SI"):
                continue
            point = points.get(inst) or routed.position(inst)
            if pin == "CLK":
                if inst not in added_regs:
                    raise CheckError(f"clock of register {inst} changed, not handled")
                net = plan.clock_leaf(new.insts[inst][1]["CLK"], point)
            else:
                net = plan.realize(new.insts[inst][1][pin], point)
            if routed.insts[inst][3].get(pin) != net:
                plan.emit_connect(inst, pin, net)
        successors = {}
        for inst in added_regs:
            successors[inst] = plan.stitch(inst, points[inst], args.scan_enable)
    except CheckError as error:
        print(f"eco_netlist: {error}", file=sys.stderr)
        return 1

    with open(args.plan, "w") as handle:
        handle.write("\n".join(plan.commands) + "\n")
    with open(args.report, "w") as handle:
        handle.write(f"registers added      {len(added_regs)}\n")
        handle.write(f"endpoints changed    {len(changed)}\n")
        handle.write(f"cells copied         {len(plan.added) - len(added_regs)}\n")
        for inst in added_regs:
            handle.write(f"added register       {inst} before {successors[inst]}\n")
        for inst, pin in changed:
            handle.write(f"changed endpoint     {inst} {pin}\n")
    print(f"eco_netlist: {len(added_regs)} registers added, {len(changed)} endpoints changed, "
          f"{len(plan.added) - len(added_regs)} cells copied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
