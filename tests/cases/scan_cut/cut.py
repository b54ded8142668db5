#!/usr/bin/env python3
import re
import sys

CHAIN = 6
POSITION = 40   # the 41st flop loses its scan input

netlist_in, chain_list, netlist_out = sys.argv[1:4]

flops = []
current = None
with open(chain_list) as listing:
    for line in listing:
        fields = line.split()
        if fields and fields[0] == "chain":
            current = int(fields[1])
        elif fields and current == CHAIN:
            flops.append(fields[0])
victim = flops[POSITION]

with open(netlist_in) as netlist:
    text = netlist.read()
instance = re.compile(r"(\\" + re.escape(victim) + r" \s*\(.*?)\.SCD\((\\\S+ |[^()]*)\)", re.S)
text, count = instance.subn(r"\1.SCD()", text, count=1)
if count != 1:
    sys.exit(f"{victim} not found in {netlist_in}")
with open(netlist_out, "w") as netlist:
    netlist.write(text)
print(f"chain {CHAIN} cut ahead of {victim}")
