#!/usr/bin/env python3
"""Write a damaged copy of a netlist, the equivalence check's bad input.

usage: netlist_fault.py [--tie-low | --gate] NETLIST REGISTER|GATE DAMAGED_NETLIST

The two-input gate that drives the named register's D input is turned into
another kind (an XOR into an XNOR, an AND into an OR, a NAND into a NOR,
and back),
so the register's next state differs from the RTL's. With --tie-low the
register's D input is taken from a tie-low cell instead, which leaves its
whole cone out. With --gate the named two-input gate itself is turned into
the other kind."""
import re
import sys

SWAP = {'XOR': 'XNOR', 'XNOR': 'XOR', 'AND': 'OR', 'OR': 'AND', 'NAND': 'NOR', 'NOR': 'NAND'}


def main():
    tie_low = sys.argv[1] == '--tie-low'
    by_gate = sys.argv[1] == '--gate'
    source, register, path = sys.argv[1 + (tie_low or by_gate):4 + (tie_low or by_gate)]
    text = open(source).read()
    if by_gate:
        gate = re.search(r'^\s*([A-Z]+?)(2x\w*_ASAP7_75t_\w+)\s+' + re.escape(register) + r'\s*\(', text, re.M)
        if not gate or gate.group(1) not in SWAP:
            sys.exit(f'netlist_fault: no two-input gate {register} with a complement kind in {source}')
        text = text[:gate.start(1)] + SWAP[gate.group(1)] + text[gate.end(1):]
        open(path, 'w').write(text)
        print(f'netlist_fault: {register} made {SWAP[gate.group(1)]}{gate.group(2)} from {gate.group(1)}{gate.group(2)}')
        return
    flop = re.search(r'\\' + re.escape(register) + r'\$\S*\s*\((.*?)\);', text, re.S)
    if not flop:
        sys.exit(f'netlist_fault: no register {register} in {source}')
    net = re.search(r'\.D\(([^)]*)\)', flop.group(1)).group(1).strip()
    if tie_low:
        low = re.search(r'^\s*TIELO\w*\s+\S+\s*\(\s*\.L\(([^)]*)\)', text, re.M)
        if not low:
            sys.exit(f'netlist_fault: no tie-low cell in {source}')
        body = flop.group(1).replace(f'.D({net})', f'.D({low.group(1).strip()})', 1)
        text = text[:flop.start(1)] + body + text[flop.end(1):]
        open(path, 'w').write(text)
        print(f'netlist_fault: the D input of {register} taken from tie-low net {low.group(1).strip()} in place of {net}')
        return
    gate = re.search(r'^\s*([A-Z]+?)(2x\w*_ASAP7_75t_\w+)\s+\S+\s*\([^;]*?\.Y\(' + re.escape(net) + r'\)',
                     text, re.M | re.S)
    if not gate or gate.group(1) not in SWAP:
        sys.exit(f'netlist_fault: the gate before {register} has no complement kind here')
    text = text[:gate.start(1)] + SWAP[gate.group(1)] + text[gate.end(1):]
    open(path, 'w').write(text)
    print(f'netlist_fault: {gate.group(1)}{gate.group(2)} before {register} made {SWAP[gate.group(1)]}{gate.group(2)}')


if __name__ == '__main__':
    main()
