#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slvt.py  SLVT share of the cells of each level
# ----------------------------------------------------------------------------
"""Counts the standard cells of a level by threshold flavour, from its
final DEF or netlist.

Fill, tap and decap cells are physical only and are left out. Macros and
hardened blocks are listed but are not cells of the level. The flow's final
netlist holds no fill or taps, so only the DEF shows what is left out.
"""
import argparse
import collections
import re
import sys

LIMIT_PCT = 35.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|'[\w]+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign"}


class NetlistError(Exception):
    pass


def statements(text):
    """Token lists of each statement, with module and endmodule apart."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for token in TOKEN.findall(text):
        if token == "endmodule":
            if current:
                raise NetlistError(f"unterminated statement before endmodule: {' '.join(current[:6])}")
            yield ["endmodule"]
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError(f"unterminated statement at the end: {' '.join(current[:6])}")


def instance_of(tokens):
    """(type, name) of an instance statement."""
    index = 1
    if len(tokens) > 1 and tokens[1] == "#":
        depth = 0
        for index in range(2, len(tokens)):
            depth += {"(": 1, ")": -1}.get(tokens[index], 0)
            if depth == 0:
                break
        index += 1
    if len(tokens) < index + 2 or tokens[index + 1] != "(":
        raise NetlistError(f"unparsed statement: {' '.join(tokens[:8])}")
    return tokens[0], tokens[index]


def read_modules(path):
    modules = {}
    name = None
    for tokens in statements(open(path).read()):
        if not tokens:
            continue
        if tokens[0] == "module":
            name = tokens[1]
            modules[name] = collections.Counter()
        elif tokens[0] == "endmodule":
            name = None
        elif name is None:
            raise NetlistError(f"statement outside a module: {' '.join(tokens[:6])}")
        elif tokens[0] not in DECLARATIONS:
            modules[name][instance_of(tokens)[0]] += 1
    if not modules:
        raise NetlistError("no module")
    return modules


def read_def(path):
    """{design: instance types} from the COMPONENTS section of a DEF."""
    design = None
    counts = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[0] == "COMPONENTS":
                counts = collections.Counter()
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif counts is not None and words[0] == "-":
                if len(words) < 3:
                    raise NetlistError(f"unparsed component: {line.strip()}")
                counts[words[2]] += 1
            elif counts is not None and not words[0].startswith("+"):
                raise NetlistError(f"unparsed line in COMPONENTS: {line.strip()}")
        else:
            raise NetlistError("no complete COMPONENTS section")
    if design is None:
        raise NetlistError("no DESIGN statement")
    return {design: counts}


def flatten(modules, name, seen=()):
    """Instance types of a module with its submodules expanded."""
    if name in seen:
        raise NetlistError(f"module {name} instantiates itself")
    total = collections.Counter()
    for kind, count in modules[name].items():
        if kind in modules:
            for inner, number in flatten(modules, kind, seen + (name,)).items():
                total[inner] += count * number
        else:
            total[kind] += count
    return total


def judge(path, limit):
    """PASS or FAIL lines for one netlist, and whether it passed."""
    try:
        modules = read_def(path) if path.endswith(".def") else read_modules(path)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        return [f"SLVT FAIL {path}: cannot read it ({error})"], False
    used = {kind for counts in modules.values() for kind in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        return [f"SLVT FAIL {path}: expected one top module, found {', '.join(tops) or 'none'}"], False
    top = tops[0]

    flavours = collections.Counter()
    physical = collections.Counter()
    others = collections.Counter()
    unknown = collections.Counter()
    for kind, count in flatten(modules, top).items():
        match = CELL.search(kind)
        if not match:
            others[kind] += count
        elif kind.startswith(PHYSICAL):
            physical[kind.split("_")[0]] += count
        elif match[1] in FLAVOURS:
            flavours[FLAVOURS[match[1]]] += count
        else:
            unknown[kind] += count

    lines = []
    cells = sum(flavours.values())
    if unknown:
        lines.append(f"SLVT FAIL {top}: cells of no known flavour: "
                     + ", ".join(f"{kind} {count}" for kind, count in sorted(unknown.items())))
    if not cells:
        lines.append(f"SLVT FAIL {top}: no standard cell in {path}")
        return lines, False

    share = 100.0 * flavours["SLVT"] / cells
    counts = ", ".join(f"{name} {flavours[name]:,} ({100.0 * flavours[name] / cells:.1f}%)" for name in FLAVOURS.values())
    left_out = ", ".join(f"{kind} {count:,}" for kind, count in sorted(physical.items())) or f"none in {path}"
    blocks = ", ".join(f"{kind} {count}" for kind, count in sorted(others.items())) or "none"
    verdict = "PASS" if share <= limit and not unknown else "FAIL"
    lines.append(f"SLVT {verdict} {top}: {share:.1f}% of {cells:,} cells are SLVT (limit {limit:g}%)")
    lines.append(f"  {counts}")
    lines.append(f"  physical cells left out (fill, tap, decap): {left_out}")
    lines.append(f"  macros and blocks, not counted: {blocks}")
    return lines, verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="final DEF (.def) or netlist of each level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = 0
    for path in args.netlists:
        lines, passed = judge(path, args.limit)
        print("\n".join(lines))
        failed += not passed
    if failed:
        print(f"SLVT FAIL: {failed} of {len(args.netlists)} levels failed")
        return 1
    print(f"SLVT PASS: {len(args.netlists)} levels within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
