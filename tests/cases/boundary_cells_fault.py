#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# boundary_cells_fault.py  Partition netlist with a deep input path
# ----------------------------------------------------------------------------
"""Input for the flat timing check's boundary cell rule: it must fail on this copy.

Every load of the partition input cfg_arm is moved behind a chain of three
inverters, so that input passes at least three cells before a register.
"""
import re
import sys

PORT = "cfg_arm"
CHAIN = 3


def main():
    if len(sys.argv) != 3:
        print("usage: boundary_cells_fault.py NETLIST COPY", file=sys.stderr)
        return 2
    source, copy = sys.argv[1:]
    text = open(source).read()

    loads = re.compile(r"\(%s\)" % PORT)
    end = text.index("endmodule")
    body, count = loads.subn("(%s_deep_%d)" % (PORT, CHAIN), text[:end])
    if count == 0:
        print("boundary_cells_fault.py: no load of %s in %s" % (PORT, source), file=sys.stderr)
        return 1

    chain = []
    for index in range(1, CHAIN + 1):
        chain.append(" wire %s_deep_%d;\n" % (PORT, index))
    for index in range(1, CHAIN + 1):
        driver = PORT if index == 1 else "%s_deep_%d" % (PORT, index - 1)
        chain.append(" INVx1_ASAP7_75t_R %s_fault_%d (.A(%s),\n    .Y(%s_deep_%d));\n"
                     % (PORT, index, driver, PORT, index))
    open(copy, "w").write(body + "".join(chain) + text[end:])
    print("boundary_cells_fault.py: %d loads of %s behind %d inverters" % (count, PORT, CHAIN))
    return 0


if __name__ == "__main__":
    sys.exit(main())
