#!/usr/bin/env python3
"""Copy an RTL file with its clock gates read as enables.

Each dtu_clock_gate instance gates one always_ff block. In the copy that
block runs on the gate's input clock, under the condition that opens the
gate (enable, reset or scan enable), which is what an ideal latch-based gate
does at each rising edge. The gate instance stays, driving nothing."""
import re
import sys


def pins_of(body):
    """Map each named port of an instance to its connection."""
    pins = {}
    start = 0
    port = re.compile(r'\.(\w+)\s*\(')
    while True:
        found = port.search(body, start)
        if not found:
            return pins
        depth = 1
        end = found.end()
        while depth:
            depth += {'(': 1, ')': -1}.get(body[end], 0)
            end += 1
        pins[found.group(1)] = body[found.end():end - 1].strip()
        start = end


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    gates = list(re.finditer(r'dtu_clock_gate\s+(\w+)\s*\(', text))
    pieces = []
    done = 0
    for number, gate in enumerate(gates):
        close = text.index(');', gate.end())
        pins = pins_of(text[gate.end():close + 1])
        end = gates[number + 1].start() if number + 1 < len(gates) else len(text)
        segment = text[close:end]
        block = f"always_ff @(posedge {pins['gclk']}) begin"
        if segment.count(block) != 1:
            sys.exit(f"ungate: {source}: {gate.group(1)} gates {segment.count(block)} blocks, not one")
        opens = f"({pins['enable']}) | ({pins['rst']}) | ({pins['scan_en']})"
        segment = segment.replace(block, f"always_ff @(posedge {pins['clk']}) if ({opens}) begin")
        pieces += [text[done:close], segment]
        done = end
    pieces.append(text[done:])
    open(target, 'w').write(''.join(pieces))
    print(f"ungate: {source}: {len(gates)} clock gates read as enables")


if __name__ == '__main__':
    main()
