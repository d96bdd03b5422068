#!/usr/bin/env python3
# Scan chain tracer
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB[1-4]|INV)x")
STATEMENT = re.compile(r"^ (\S+) (\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def say(text):
    print(f"chains: {text}", flush=True)


def parse(text):
    instances = []
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances.append({"master": master, "name": name.strip(), "pins": pins,
                          "span": match.span(3)})
    return instances


def build_loads(instances):
    loads = {}
    for index, inst in enumerate(instances):
        master = inst["master"]
        if SCAN_FLOP.match(master):
            pin = "SI"
        elif PASS_CELL.match(master):
            pin = "A"
        else:
            continue
        net = inst["pins"].get(pin)
        if net:
            loads.setdefault(net, []).append(index)
    return loads


def next_stops(net, instances, loads, out_port):
    # Follow buffers and inverters from a net to the scan inputs and the
    # scan output port that it reaches, counting inverters on the way
    stops = []
    pending = [(net, 0, [])]
    seen = set()
    while pending:
        net, inverters, path = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == out_port:
            stops.append(("out", None, inverters, path))
        for index in loads.get(net, []):
            inst = instances[index]
            if SCAN_FLOP.match(inst["master"]):
                stops.append(("flop", index, inverters, path))
            else:
                output = inst["pins"].get("Y")
                if output:
                    step = 1 if inst["master"].startswith("INV") else 0
                    pending.append((output, inverters + step, path + [index]))
    return stops


def trace(instances, loads, chain):
    in_port = f"scan_in[{chain}]"
    out_port = f"scan_out[{chain}]"
    order = []
    inverters = 0
    net = in_port
    while True:
        stops = next_stops(net, instances, loads, out_port)
        if len(stops) != 1:
            where = instances[order[-1]]["name"] if order else in_port
            kind = "no" if not stops else f"{len(stops)}"
            raise ValueError(f"chain {chain}: {kind} scan successors after {where}")
        kind, index, step, _ = stops[0]
        inverters += step
        if kind == "out":
            return order, inverters
        if index in order:
            raise ValueError(f"chain {chain}: loop at {instances[index]['name']}")
        order.append(index)
        net = instances[index]["pins"].get("QN")
        if not net:
            raise ValueError(f"chain {chain}: {instances[index]['name']} drives nothing")


def write_fault(text, instances, loads, order, fault, path):
    # Damage the middle of the chain in a copy of the netlist
    middle = len(order) // 2
    first = instances[order[middle]]
    second = instances[order[middle + 1]]
    edits = []
    if fault == "cut":
        edits.append((second, "SI", ""))
        say(f"fault cut: scan input of {second['name']} left open")
    else:
        edits.append((first, "SI", second["pins"]["SI"]))
        edits.append((second, "SI", first["pins"]["SI"]))
        say(f"fault swap: {first['name']} and {second['name']} exchange scan inputs")
    edits.sort(key=lambda edit: edit[0]["span"][0], reverse=True)
    for inst, pin, net in edits:
        if net.startswith("\\"):
            net += " "
        start, end = inst["span"]
        body = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
        text = text[:start] + body + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    return middle


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", required=True, help="chain table to write")
    parser.add_argument("--plusargs", required=True, help="testbench arguments to write")
    parser.add_argument("--stitch-report", help="chain lengths written by the stitch step")
    parser.add_argument("--fault", choices=("cut", "swap"))
    parser.add_argument("--fault-netlist", help="damaged copy to write")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = parse(text)
    loads = build_loads(instances)
    scan_flops = sum(1 for inst in instances if SCAN_FLOP.match(inst["master"]))
    say(f"{len(instances)} instances, {scan_flops} scan flops in {args.netlist}")

    # Trace every chain from its input port to its output port
    chains = []
    try:
        for chain in range(args.chains):
            order, inverters = trace(instances, loads, chain)
            chains.append((order, inverters))
            say(f"chain {chain}: {len(order)} flops, {inverters} inverters between them, "
                f"first {instances[order[0]]['name']}, last {instances[order[-1]]['name']}")
    except ValueError as error:
        say(f"FAIL {error}")
        return 1

    # Every scan flop must sit on exactly one chain
    on_chains = sum(len(order) for order, _ in chains)
    if len({index for order, _ in chains for index in order}) != on_chains:
        say("FAIL a scan flop sits on two chains")
        return 1
    if on_chains != scan_flops:
        say(f"FAIL {scan_flops - on_chains} scan flops are on no chain")
        return 1

    # Compare with the lengths that the stitch step reported
    if args.stitch_report:
        stitched = {}
        for line in open(args.stitch_report):
            fields = line.split()
            if len(fields) > 2 and fields[0] == "chain":
                stitched[int(fields[1])] = int(fields[2])
        for chain, (order, _) in enumerate(chains):
            if stitched.get(chain) != len(order):
                say(f"FAIL chain {chain}: {len(order)} flops traced, {stitched.get(chain)} stitched")
                return 1
        say(f"lengths agree with {args.stitch_report}")

    # Write the table and the testbench arguments
    with open(args.report, "w") as report, open(args.plusargs, "w") as plusargs:
        report.write("chain flops inverters output_inverted first last\n")
        plusargs.write(f"+chains={args.chains}\n")
        for chain, (order, inverters) in enumerate(chains):
            inverted = (len(order) + inverters) % 2
            report.write(f"{chain} {len(order)} {inverters} {inverted} "
                         f"{instances[order[0]]['name']} {instances[order[-1]]['name']}\n")
            plusargs.write(f"+length{chain}={len(order)}\n+inverted{chain}={inverted}\n")

    if args.fault:
        order = chains[0][0]
        middle = write_fault(text, instances, loads, order, args.fault, args.fault_netlist)
        say(f"fault placed after flop {middle + 1} of {len(order)} on chain 0, in {args.fault_netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
