#!/usr/bin/env python3
# Scan chain tracer for the top level
import argparse
import os
import re
import sys

from chains import PASS_CELL, SCAN_FLOP, build_loads, parse, trace, write_fault

HANDLER = "dtu_handler"
HANDLER_FAULT = "dtu_handler_fault"
TOP_CHAINS = 20
HANDLERS = 8
HANDLER_CHAINS = 2
ASSIGN = re.compile(r"^ assign (\\\S+ |\S+) = (\\\S+ |\S+);", re.M)


def say(text):
    print(f"top_chains: {text}", flush=True)


def bus_bits(connection):
    # Split a bus connection into its bit nets, least significant first
    connection = connection.strip()
    if connection.startswith("{") and connection.endswith("}"):
        bits = [bit.strip() for bit in connection[1:-1].split(",")]
        return list(reversed(bits))
    return [connection] if connection else []


def read_stitch_report(path):
    lengths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) > 2 and fields[0] == "chain":
            lengths[int(fields[1])] = int(fields[2])
    return lengths


class Top:
    def __init__(self, text):
        self.text = text
        self.instances = parse(text)
        self.loads = build_loads(self.instances)
        self.aliases = {}
        for target, source in ASSIGN.findall(text):
            self.aliases.setdefault(source.strip(), []).append(target.strip())
        self.handler_loads = {}
        self.handlers = {}
        for index, inst in enumerate(self.instances):
            if inst["master"] != HANDLER:
                continue
            self.handlers[inst["name"]] = index
            for bit, net in enumerate(bus_bits(inst["pins"].get("scan_in", ""))):
                self.handler_loads.setdefault(net, []).append((index, bit))

    def next_stops(self, net, out_port):
        # Follow buffers, inverters and assignments from a net to the scan
        # inputs of flops and handlers and to the scan output port
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == out_port:
                stops.append(("out", None, None, inverters))
            for alias in self.aliases.get(net, []):
                pending.append((alias, inverters))
            for index, bit in self.handler_loads.get(net, []):
                stops.append(("handler", index, bit, inverters))
            for index in self.loads.get(net, []):
                inst = self.instances[index]
                if SCAN_FLOP.match(inst["master"]):
                    stops.append(("flop", index, None, inverters))
                elif PASS_CELL.match(inst["master"]):
                    output = inst["pins"].get("Y")
                    if output:
                        step = 1 if inst["master"].startswith("INV") else 0
                        pending.append((output, inverters + step))
        return stops

    def trace(self, chain):
        # Walk one chain, returning its links and the inverters between them
        out_port = f"scan_out[{chain}]"
        links = []
        inverters = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            stops = self.next_stops(net, out_port)
            if len(stops) != 1:
                kind = "no" if not stops else f"{len(stops)}"
                raise ValueError(f"chain {chain}: {kind} scan successors after {self.where(links, chain)}")
            kind, index, bit, step = stops[0]
            inverters += step
            if kind == "out":
                return links, inverters
            if (index, bit) in visited:
                raise ValueError(f"chain {chain}: loop at {self.instances[index]['name']}")
            visited.add((index, bit))
            links.append((kind, index, bit))
            if kind == "flop":
                net = self.instances[index]["pins"].get("QN")
            else:
                outputs = bus_bits(self.instances[index]["pins"].get("scan_out", ""))
                net = outputs[bit] if bit < len(outputs) else None
            if not net:
                raise ValueError(f"chain {chain}: {self.where(links, chain)} drives nothing")

    def where(self, links, chain):
        if not links:
            return f"scan_in[{chain}]"
        kind, index, bit = links[-1]
        name = self.instances[index]["name"]
        return name if kind == "flop" else f"{name}.scan_out[{bit}]"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the top level and its handlers")
    parser.add_argument("top_netlist")
    parser.add_argument("handler_netlist")
    parser.add_argument("--top-stitch-report", required=True)
    parser.add_argument("--handler-stitch-report", required=True)
    parser.add_argument("--report", required=True, help="chain table to write")
    parser.add_argument("--plusargs", required=True, help="testbench arguments to write")
    parser.add_argument("--netlists", required=True, help="list of netlists to simulate")
    parser.add_argument("--fault", choices=("cut", "swap"))
    parser.add_argument("--fault-chain", type=int)
    parser.add_argument("--fault-dir", help="folder for the damaged copies")
    args = parser.parse_args()
    if args.fault and (args.fault_chain is None or not 0 <= args.fault_chain < TOP_CHAINS or not args.fault_dir):
        parser.error("--fault needs --fault-chain 0 to 19 and --fault-dir")

    for path in (args.top_netlist, args.handler_netlist, args.top_stitch_report, args.handler_stitch_report):
        if not os.path.isfile(path):
            say(f"FAIL missing input {path}")
            return 1

    # Trace the handler's own chains
    handler_text = open(args.handler_netlist).read()
    handler_instances = parse(handler_text)
    handler_loads = build_loads(handler_instances)
    handler_flops = sum(1 for inst in handler_instances if SCAN_FLOP.match(inst["master"]))
    say(f"{len(handler_instances)} instances, {handler_flops} scan flops in {args.handler_netlist}")
    handler_chains = []
    try:
        for chain in range(HANDLER_CHAINS):
            order, inverters = trace(handler_instances, handler_loads, chain)
            handler_chains.append((order, inverters))
            say(f"handler chain {chain}: {len(order)} flops, {inverters} inverters")
    except ValueError as error:
        say(f"FAIL handler {error}")
        return 1
    on_chains = {index for order, _ in handler_chains for index in order}
    if len(on_chains) != sum(len(order) for order, _ in handler_chains):
        say("FAIL a handler scan flop sits on two chains")
        return 1
    if len(on_chains) != handler_flops:
        say(f"FAIL {handler_flops - len(on_chains)} handler scan flops are on no chain")
        return 1

    # Trace the top's chains through its flops and the handler instances
    top = Top(open(args.top_netlist).read())
    top_flops = sum(1 for inst in top.instances if SCAN_FLOP.match(inst["master"]))
    say(f"{len(top.instances)} instances, {top_flops} scan flops, "
        f"{len(top.handlers)} handler instances in {args.top_netlist}")
    if len(top.handlers) != HANDLERS:
        say(f"FAIL {len(top.handlers)} handler instances, {HANDLERS} expected")
        return 1
    chains = []
    try:
        for chain in range(TOP_CHAINS):
            chains.append(top.trace(chain))
    except ValueError as error:
        say(f"FAIL {error}")
        return 1

    # Count the flops and the inverting links of each chain
    top_stitched = read_stitch_report(args.top_stitch_report)
    handler_stitched = read_stitch_report(args.handler_stitch_report)
    summary = []
    handler_uses = {}
    top_on_chains = []
    for chain, (links, inverters) in enumerate(chains):
        length = 0
        inverting = inverters
        segments = []
        expected = top_stitched.get(chain)
        for kind, index, bit in links:
            if kind == "flop":
                length += 1
                inverting += 1
                top_on_chains.append(index)
                continue
            name = top.instances[index]["name"]
            handler_uses.setdefault((name, bit), []).append(chain)
            order, handler_inverters = handler_chains[bit]
            length += len(order)
            inverting += len(order) + handler_inverters
            segments.append(f"{name} chain {bit}")
            if expected is None:
                expected = handler_stitched.get(bit)
        top_count = sum(1 for kind, _, _ in links if kind == "flop")
        route = ", ".join(segments) if segments else "top"
        say(f"chain {chain}: {length} flops ({top_count} in the top), {inverters} inverters in the top, "
            f"through {route}")
        if expected is None:
            say(f"FAIL chain {chain}: no length in the stitch reports")
            return 1
        if length != expected:
            say(f"FAIL chain {chain}: {length} flops traced, {expected} stitched")
            return 1
        summary.append((chain, length, inverting % 2, route, links))

    # Each handler chain must lie on exactly one top chain, through its own handler
    for handler, index in sorted(top.handlers.items()):
        number = int(re.sub(r"\D", "", handler))
        for bit in range(HANDLER_CHAINS):
            used = handler_uses.get((handler, bit), [])
            if len(used) != 1:
                say(f"FAIL {handler} chain {bit} lies on {len(used)} top chains")
                return 1
            if used[0] // HANDLER_CHAINS != number:
                say(f"FAIL {handler} chain {bit} lies on top chain {used[0]}")
                return 1
    if len(set(top_on_chains)) != len(top_on_chains):
        say("FAIL a top scan flop sits on two chains")
        return 1
    if len(top_on_chains) != top_flops:
        say(f"FAIL {top_flops - len(top_on_chains)} top scan flops are on no chain")
        return 1
    say(f"lengths agree with {args.top_stitch_report} and {args.handler_stitch_report}")

    # Write the table and the testbench arguments
    with open(args.report, "w") as report, open(args.plusargs, "w") as plusargs:
        report.write("chain flops output_inverted route\n")
        plusargs.write(f"+chains={TOP_CHAINS}\n")
        for chain, length, inverted, route, _ in summary:
            report.write(f"{chain} {length} {inverted} {route.replace(', ', ';').replace(' ', '_')}\n")
            plusargs.write(f"+length{chain}={length}\n+inverted{chain}={inverted}\n")

    # Damage a copy of the top, or of one handler instance, for a fault trial
    netlists = [args.top_netlist, args.handler_netlist]
    if args.fault:
        links = summary[args.fault_chain][4]
        top_links = [index for kind, index, _ in links if kind == "flop"]
        top_copy = os.path.join(args.fault_dir, f"dtu_top_{args.fault}.v")
        if top_links:
            middle = write_fault(top.text, top.instances, top.loads, top_links, args.fault, top_copy)
            say(f"fault placed after top flop {middle + 1} of {len(top_links)} on chain {args.fault_chain}")
            netlists = [top_copy, args.handler_netlist]
        else:
            _, index, bit = next(link for link in links if link[0] == "handler")
            name = top.instances[index]["name"]
            handler_copy = os.path.join(args.fault_dir, f"dtu_handler_{args.fault}.v")
            order = handler_chains[bit][0]
            middle = write_fault(handler_text, handler_instances, handler_loads, order, args.fault, handler_copy)
            renamed = re.sub(rf"^module {HANDLER} ", f"module {HANDLER_FAULT} ", open(handler_copy).read(),
                             count=1, flags=re.M)
            with open(handler_copy, "w") as handle:
                handle.write(renamed)
            retargeted, count = re.subn(rf"^ {HANDLER} {re.escape(name)} ", f" {HANDLER_FAULT} {name} ",
                                        top.text, count=1, flags=re.M)
            if count != 1:
                say(f"FAIL {name} not found in {args.top_netlist}")
                return 1
            with open(top_copy, "w") as handle:
                handle.write(retargeted)
            say(f"fault placed after flop {middle + 1} of {len(order)} on chain {bit} of {name} only "
                f"(top chain {args.fault_chain}), as {HANDLER_FAULT}")
            netlists = [top_copy, args.handler_netlist, handler_copy]
    with open(args.netlists, "w") as handle:
        handle.write("".join(f"{path}\n" for path in netlists))
    return 0


if __name__ == "__main__":
    sys.exit(main())
