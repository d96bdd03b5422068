#!/usr/bin/env python3
"""Carry the routed base's scan chains into a synthesized ECO netlist.

usage: eco_scan_netlist.py BASE_ROUTED_V ECO_SYNTH_V OUT_V [BASE_STITCH ECO_STITCH]

Every register of the ECO netlist with a namesake in the base takes the
base's scan flop and its scan input, traced back through the base's
buffers to the register or port that feeds it. A register that is new in
the ECO becomes a scan flop at the head of its nearest neighbour's link:
it takes that neighbour's scan input, and the neighbour takes its output.
The scan outputs are driven from the chains' last registers again. The
netlist update then finds the chains, buffers and all, where they stand.
"""

import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFERS = ("BUF", "HB")


def read_netlist(path):
    """Return the text and a list of (master, name, {pin: net}, span)."""
    text = open(path).read()
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((master, name, pins, match.span()))
    return text, instances


def clean(name):
    return name[1:] if name.startswith("\\") else name


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def main(base_path, eco_path, out_path, base_stitch=None, eco_stitch=None):
    _, base = read_netlist(base_path)
    eco_text, eco = read_netlist(eco_path)

    # Index the base: drivers by net, registers by name
    driver = {}
    base_registers = {}
    for master, name, pins, _ in base:
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                driver[pins[pin]] = (master, clean(name), pins)
        if is_register(master):
            base_registers[clean(name)] = (master, pins)

    def source(net):
        """Trace a scan net back through buffers and inverter pairs: ('reg', name) or ('port', net)."""
        first = net
        inversions = 0
        for _ in range(64):
            if net not in driver:
                end = ("port", net)
                break
            master, name, pins = driver[net]
            if is_register(master):
                end = ("reg", name)
                break
            if not master.startswith(BUFFERS + ("INV",)) or "A" not in pins:
                sys.exit(f"eco_scan_netlist: scan net {net} is driven by {name} ({master})")
            inversions += master.startswith("INV")
            net = pins["A"]
        else:
            sys.exit(f"eco_scan_netlist: no end behind {first}")
        if inversions % 2:
            sys.exit(f"eco_scan_netlist: scan net {first} is the inverse of its source {end[1]}")
        return end

    # Index the ECO netlist's registers and their outputs
    eco_registers = {}
    for master, name, pins, span in eco:
        if is_register(master):
            eco_registers[clean(name)] = (master, name, pins, span)

    def eco_net(end):
        kind, name = end
        if kind == "port":
            return name
        if name not in eco_registers:
            sys.exit(f"eco_scan_netlist: scan source {name} has no namesake in the ECO netlist")
        return eco_registers[name][2]["QN"]

    # Find each base register's scan input
    scan_in = {}
    for name, (master, pins) in base_registers.items():
        if "SI" in pins:
            scan_in[name] = source(pins["SI"])

    # Walk each base chain back from its scan output
    chain_of = {}
    for master, name, pins in driver.values():
        port = pins.get("Y", "")
        if not port.startswith("scan_out[") or "A" not in pins:
            continue
        chain = int(port[len("scan_out["):-1])
        end = source(pins["A"])
        while end[0] == "reg":
            if end[1] in chain_of:
                sys.exit(f"eco_scan_netlist: {end[1]} is on two chains")
            chain_of[end[1]] = chain
            end = scan_in.get(end[1], ("port", None))

    # Put each new register at the head of its neighbour's link
    new = [name for name in eco_registers if name not in base_registers]
    extra = {}
    for name in new:
        stem = name.rsplit(".", 1)[0]
        neighbours = sorted(other for other in scan_in if other.rsplit(".", 1)[0] == stem)
        if not neighbours:
            sys.exit(f"eco_scan_netlist: new register {name} has no scan neighbour")
        neighbour = neighbours[0]
        # A new register that a spare flop will stand for stays off the
        # chains, which the spare is on already
        if os.environ.get("ECO_SCAN_NEW_OFF_CHAIN") == "1":
            extra[name] = (base_registers[neighbour][0], ("port", "1'b0"))
            chain_of[name] = None
            print(f"eco_scan_netlist: new register {name} stays off the chains", flush=True)
            continue
        extra[name] = (base_registers[neighbour][0], scan_in[neighbour])
        scan_in[neighbour] = ("reg", name)
        chain_of[name] = chain_of.get(neighbour)
        print(f"eco_scan_netlist: new register {name} joins chain {chain_of[name]} ahead of {neighbour}", flush=True)

    # Rewrite the registers
    edits = []
    for name, (master, escaped, pins, span) in eco_registers.items():
        if name in base_registers:
            scan_master = base_registers[name][0]
            if name not in scan_in:
                continue
        else:
            scan_master = extra[name][0]
            scan_in.setdefault(name, extra[name][1])
        body = ",\n".join([f"    .{pin}({net})" for pin, net in pins.items()]
                          + [f"    .SE(scan_en)", f"    .SI({eco_net(scan_in[name])})"])
        edits.append((span, f"  {scan_master} {escaped} (\n{body}\n  );"))

    # Drive the scan outputs from the chains' ends again
    for master, name, pins, _ in base:
        if pins.get("Y", "").startswith("scan_out["):
            port = pins["Y"]
            end = eco_net(source(pins["A"]))
            found = [item for item in eco if item[2].get("Y") == port]
            if len(found) != 1:
                sys.exit(f"eco_scan_netlist: {port} has no single driver in the ECO netlist")
            eco_master, eco_name, eco_pins, span = found[0]
            edits.append((span, f"  {eco_master} {eco_name} (\n    .Y({port}),\n    .A({end})\n  );"))
            print(f"eco_scan_netlist: {port} from {end}")

    # Write the netlist
    out = eco_text
    for (start, end), replacement in sorted(edits, reverse=True):
        out = out[:start] + replacement + out[end:]
    with open(out_path, "w") as netlist:
        netlist.write(out)
    print(f"eco_scan_netlist: {len(edits)} cells rewritten, {len(new)} new registers, "
          f"{len(scan_in)} scan inputs, written to {out_path}")

    # Lengthen the base's stitch report by the new registers
    if base_stitch:
        added = {}
        for name in new:
            if chain_of[name] is None:
                sys.exit(f"eco_scan_netlist: new register {name} is on no chain")
            added[chain_of[name]] = added.get(chain_of[name], 0) + 1
        with open(base_stitch) as report, open(eco_stitch, "w") as out:
            for line in report:
                fields = line.split(" ", 3)
                if len(fields) > 2 and fields[0] == "chain":
                    chain = int(fields[1])
                    length = int(fields[2]) + added.get(chain, 0)
                    line = " ".join([fields[0], fields[1], str(length)] + fields[3:])
                    print(f"eco_scan_netlist: chain {chain} has {length} flops", flush=True)
                out.write(line)


if __name__ == "__main__":
    if len(sys.argv) not in (4, 6):
        sys.exit(__doc__.strip().splitlines()[2])
    main(*sys.argv[1:])
