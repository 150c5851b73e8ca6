#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chain_fault.py  Netlist copy with two chains crossed
# ----------------------------------------------------------------------------
# Input for the scan flush check's own test: it must fail on this netlist.
# Flops are grouped into chains by QN-to-SI links, and the SI nets of one
# flop in each of the two longest groups are swapped, so each scan input
# then reaches the other chain's scan output.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

cell = re.compile(r"\b((?:SDFH|BUF|HB)\w*_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.S)
pin = re.compile(r"\.(SI|QN|A|Y)\(([^()]*)\)")

# Flops with their SI span and QN net, and buffers by output
flops = []
buffers = {}
for match in cell.finditer(text):
    nets = {}
    for connection in pin.finditer(match.group(3)):
        nets[connection.group(1)] = (connection.group(2).strip(), match.start(3) + connection.start(2),
                                     match.start(3) + connection.end(2))
    if match.group(1).startswith("SDFH"):
        if "SI" in nets and "QN" in nets and nets["SI"][0]:
            flops.append((match.group(2), nets["SI"], nets["QN"][0]))
    elif "A" in nets and "Y" in nets:
        buffers[nets["Y"][0]] = nets["A"][0]
if len(flops) < 2:
    sys.exit(f"fewer than two scan flops in {source}")

# Groups by QN-to-SI links
group = list(range(len(flops)))

def root(index):
    while group[index] != index:
        group[index] = group[group[index]]
        index = group[index]
    return index

by_output = {qn: index for index, (_, _, qn) in enumerate(flops)}
for index, (_, (si, _, _), _) in enumerate(flops):
    while si in buffers:
        si = buffers[si]
    if si in by_output:
        group[root(index)] = root(by_output[si])

members = {}
for index in range(len(flops)):
    members.setdefault(root(index), []).append(index)
longest = sorted(members.values(), key=len, reverse=True)
print("longest groups: " + ", ".join(f"{len(entry)} flops" for entry in longest[:4]))
if len(longest) < 2:
    sys.exit(f"only one chain found in {source}")

# One flop from the middle of each of the two longest groups
first = flops[longest[0][len(longest[0]) // 2]]
second = flops[longest[1][len(longest[1]) // 2]]
one, two = sorted([first, second], key=lambda entry: entry[1][1])
one_text = text[one[1][1]:one[1][2]]
two_text = text[two[1][1]:two[1][2]]
text = text[:one[1][1]] + two_text + text[one[1][2]:two[1][1]] + one_text + text[two[1][2]:]
with open(target, "w") as handle:
    handle.write(text)
print(f"SI swapped between {first[0]} ({first[1][0]}) and {second[0]} ({second[1][0]})")
