#!/usr/bin/env python3
"""Write a damaged copy of a netlist, the equivalence check's bad input.

usage: netlist_fault.py NETLIST REGISTER DAMAGED_NETLIST

The two-input gate that drives the named register's D input is turned into
another kind (an XOR into an XNOR, an AND into an OR, a NAND into a NOR,
and back),
so the register's next state differs from the RTL's."""
import re
import sys

SWAP = {'XOR': 'XNOR', 'XNOR': 'XOR', 'AND': 'OR', 'OR': 'AND', 'NAND': 'NOR', 'NOR': 'NAND'}


def main():
    source, register, path = sys.argv[1:4]
    text = open(source).read()
    flop = re.search(r'\\' + re.escape(register) + r'\$\S*\s*\((.*?)\);', text, re.S)
    if not flop:
        sys.exit(f'netlist_fault: no register {register} in {source}')
    net = re.search(r'\.D\(([^)]*)\)', flop.group(1)).group(1).strip()
    gate = re.search(r'^\s*([A-Z]+?)(2x\w*_ASAP7_75t_\w+)\s+\S+\s*\([^;]*?\.Y\(' + re.escape(net) + r'\)',
                     text, re.M | re.S)
    if not gate or gate.group(1) not in SWAP:
        sys.exit(f'netlist_fault: the gate before {register} has no complement kind here')
    text = text[:gate.start(1)] + SWAP[gate.group(1)] + text[gate.end(1):]
    open(path, 'w').write(text)
    print(f'netlist_fault: {gate.group(1)}{gate.group(2)} before {register} made {SWAP[gate.group(1)]}{gate.group(2)}')


if __name__ == '__main__':
    main()
