#!/usr/bin/env python3
"""Assign a patch mapped onto the spares' functions to the base's spares.

usage: eco_spare_map.py PATCH_TSV PORTS_TSV PATCH_V BASE_DEF PLAN_TSV REPORT [SLACK_TSV ASSIGNMENT]...
"""
import os
import re
import sys
from collections import defaultdict

# Spare that stands in for a function: {function: [(spare function, {pin: pin or tie})]}
STAND_INS = {
    "NAND2x1": [("AOI21x1", {"A": "A1", "B": "A2", "~B": "lo"}),
                ("AOI22x1", {"A": "A1", "B": "A2", "~B1": "lo", "~B2": "lo"})],
    "NOR2x1": [("OAI21x1", {"A": "A1", "B": "A2", "~B": "hi"}),
               ("OAI22x1", {"A": "A1", "B": "A2", "~B1": "hi", "~B2": "hi"})],
    "INVx2": [("NAND2x1", {"A": "A", "~B": "hi"}), ("NOR2x1", {"A": "A", "~B": "lo"})],
    "AOI21x1": [("AOI22x1", {"A1": "A1", "A2": "A2", "B": "B1", "~B2": "hi"})],
    "OAI21x1": [("OAI22x1", {"A1": "A1", "A2": "A2", "B": "B1", "~B2": "lo"})],
}
STAND_IN_COST = 2.0  # um, so that a spare of the same function is preferred
KEEP_SLACK = 20.0  # ps
SLEW_TARGET = float(os.environ.get("ECO_SLEW_TARGET", "290"))  # ps, below sign-off's 320 ps limit at SS
SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+.*?\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def function_of(master):
    return master.split("_ASAP7")[0]


def read_def(path):
    """Return {instance: (master, x, y)} in um, and the DEF's units."""
    places = {}
    units = 1000
    section = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                places[re.sub(r"\\(.)", r"\1", name)] = (master, int(x) / units, int(y) / units)
    if not places:
        sys.exit(f"eco_spare_map: no placed components in {path}")
    return places


def read_patch(path):
    moves, registers, dead = [], [], []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "move":
            moves.append((fields[1], fields[2], tuple(fields[3:6])))
        elif fields[0] == "register":
            registers.append((fields[1], tuple(fields[2:5])))
        elif fields[0] == "dead":
            dead.append(fields[1])
        elif fields[0] not in ("cell", "pin"):
            sys.exit(f"eco_spare_map: unread line: {line.strip()}")
    return moves, registers, dead


# A net's extra weight for each 100 ps by which its gates missed setup. At 4
# the late cone drew together but the next latest one spread out.
LATE_WEIGHT = float(os.environ.get("ECO_LATE_WEIGHT", "1.5"))


def read_lateness(slack_path, assignment_path):
    """Return {patch gate or register: ps by which its spare missed setup}, {(gate, spare pin): slew in ps}
    and {gate: spare} from an earlier try."""
    worst = {}
    slews = {}
    for line in open(slack_path):
        spare, pin, slack, slew = line.split()
        if slack not in ("INF", "-INF"):
            worst[spare] = min(worst.get(spare, float("inf")), float(slack))
        slews[(spare, pin)] = float(slew)
    late = {}
    earlier = {}
    buffered = []
    for line in open(assignment_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 2 and fields[0] == "buffered":
            buffered.append(fields[1])
        if len(fields) == 4 and fields[2].startswith("spare_c"):
            earlier[fields[0]] = fields[2]
            if fields[2] in worst:
                late[fields[0]] = -worst[fields[2]]
    if not late:
        sys.exit(f"eco_spare_map: no slack in {slack_path} for the gates of {assignment_path}")
    return late, slews, earlier, buffered


def main(patch_path, ports_path, netlist_path, def_path, plan_path, report_path, *earlier_tries):
    places = read_def(def_path)
    moves, registers, dead = read_patch(patch_path)

    # Ports of the patch: an input stands for a base driver, an output for a patch net
    port_ref = {}
    output_of_net = {}
    for line in open(ports_path):
        port, direction, kind, first, second = line.rstrip("\n").split("\t")
        if direction == "in":
            port_ref[port] = (kind, first, second)
        else:
            output_of_net[first] = port

    # Gates of the mapped patch; a tie cell's net becomes a tie of the cluster used
    text = open(netlist_path).read()
    gates = {}
    tie_nets = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        function = function_of(master)
        if function in ("TIELOx1", "TIEHIx1"):
            tie_nets[next(iter(pins.values()))] = "lo" if function == "TIELOx1" else "hi"
        else:
            gates[name] = (function, pins)
    for match in re.finditer(r"assign\s+(\S+)\s*=\s*([^;]+);", text):
        sys.exit(f"eco_spare_map: the mapped patch assigns {match.group(1)} = {match.group(2)}; not handled")

    # Free spares, their clusters' tie nets and spare flops
    spares = defaultdict(list)
    clusters = {}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match:
            spares[function_of(master)].append(name)
            clusters.setdefault(match.group(1), (x, y))
    # Serve an excess of XOR2 or XNOR2 by the other with an inverter behind it
    for function, other in (("XNOR2x1", "XOR2x1"), ("XOR2x1", "XNOR2x1")):
        wanted = sorted(name for name, (kind, _) in gates.items() if kind == function)
        for name in wanted[len(spares.get(function, [])):]:
            pins = dict(gates[name][1])
            inverted = f"{name}_inverted"
            gates[name] = (other, dict(pins, Y=inverted))
            gates[f"{name}_inverter"] = ("INVx2", {"A": inverted, "Y": pins["Y"]})
            print(f"eco_spare_map: {name} ({function}) becomes {other} and an inverter")

    # Buffer the nets that an earlier try left over the slew target
    # With KEEP, the gates of the earlier try keep their spares, and only
    # these buffers are placed.
    # Each gate counts as late as it was in any earlier try; the last try
    # gives the spares to keep and the slews
    late, slews, earlier, buffered = {}, {}, {}, []
    for slack_path, assignment_path in zip(earlier_tries[0::2], earlier_tries[1::2]):
        try_late, slews, earlier, buffered = read_lateness(slack_path, assignment_path)
        for name, lateness in try_late.items():
            late[name] = max(late.get(name, -float("inf")), lateness)
    # Gates within KEEP_SLACK of missing setup in the last try are placed again
    tight = {name for name, lateness in try_late.items() if -lateness < KEEP_SLACK} if earlier_tries else set()
    late = {name: max(0.0, lateness) for name, lateness in late.items()}
    keep = os.environ.get("ECO_KEEP_EARLIER") == "1" and bool(earlier)

    def insert_buffer(net):
        buffer = f"buffer_{net.strip('_')}"
        while buffer in gates:
            buffer += "_next"
        if net in port_ref:
            for name, (function, pins) in gates.items():
                gates[name] = (function, {pin: (buffer if other == net else other) for pin, other in pins.items()})
            gates[buffer] = ("BUFx4", {"A": net, "Y": buffer})
        else:
            driver = [name for name, (function, pins) in gates.items() if pins.get("Y") == net]
            if not driver:
                return False
            function, pins = gates[driver[0]]
            gates[driver[0]] = (function, dict(pins, Y=buffer))
            gates[buffer] = ("BUFx4", {"A": buffer, "Y": net})
        print(f"eco_spare_map: net {net} gets a spare buffer against its slew")
        return True

    # Put back the buffers of earlier rounds, then buffer what is still slow
    slow_nets = [net for net in buffered if keep and insert_buffer(net)]
    found = set()
    for name, (function, pins) in list(gates.items()):
        spare = earlier.get(name)
        if spare is None or not keep:
            continue
        spare_function = function_of(places[spare][0])
        pin_map = {}
        for stand_in, stand_in_pins in STAND_INS.get(function, []):
            if stand_in == spare_function:
                pin_map = stand_in_pins
        for pin, net in pins.items():
            if slews.get((spare, pin_map.get(pin, pin)), 0.0) > SLEW_TARGET and net not in tie_nets:
                found.add(net)
    slow_nets += [net for net in sorted(found - set(slow_nets)) if insert_buffer(net)]

    for name in dead:
        if name not in places:
            sys.exit(f"eco_spare_map: dead cell {name} is not in the base")

    # Fixed points: where a base driver or a moved load stands
    register_names = {register for register, _ in registers}

    def place_of(reference):
        kind, first, second = reference
        if kind == "pin" and first in register_names:
            return None
        if kind == "pin":
            if first not in places:
                sys.exit(f"eco_spare_map: {first} is not in the base")
            return places[first][1:]
        return None

    # Nets of the patch: each net's fixed points and the gates on it
    fixed = defaultdict(list)
    members = defaultdict(list)
    new_registers = {}
    for name, (function, pins) in gates.items():
        for pin, net in pins.items():
            if net in port_ref:
                point = place_of(port_ref[net])
                if point:
                    fixed[("in", net)].append(point)
                members[("in", net)].append(name)
            elif net not in tie_nets:
                members[("net", net)].append(name)
    for name, pin, reference in moves + [(register, "D", reference) for register, reference in registers]:
        point = places[name][1:] if name in places else None
        if reference[0] == "net":
            port = output_of_net[reference[1]]
            if point:
                fixed[("net", port)].append(point)
    for register, reference in registers:
        if reference[0] != "net":
            sys.exit(f"eco_spare_map: register {register} is fed from the base straight; not handled")
        new_registers[register] = ("net", output_of_net[reference[1]])
        members[("net", output_of_net[reference[1]])].append(register)
        for port, ref in port_ref.items():
            if ref == ("pin", register, "QN"):
                members[("in", port)].append(register)
    for name, pin, reference in moves:
        for port, ref in port_ref.items():
            if ref == ("pin", reference[1], reference[2]) and reference[1] in new_registers:
                fixed[("in", port)].append(places[name][1:])

    # Find each gate's place by pulling it to its nets' middles
    # With an earlier try's slack, each net pulls the harder the later its
    # gates were, so that a late cone draws together.
    movable = list(gates) + list(new_registers)
    anchors = [point for points in fixed.values() for point in points]
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    where = {name: centre for name in movable}
    nets_of = defaultdict(list)
    for net, names in members.items():
        for name in names:
            nets_of[name].append(net)
    weight = {net: 1.0 + LATE_WEIGHT * max([late.get(name, 0.0) for name in names] + [0.0]) / 100.0
              for net, names in members.items()}
    for _ in range(200):
        for name in movable:
            # A buffer stands halfway between its driver and its loads' middle
            if name.startswith("buffer_"):
                middles = []
                for net in nets_of[name]:
                    net_points = fixed[net] + [where[other] for other in members[net] if other != name]
                    if net_points:
                        middles.append((sum(x for x, _ in net_points) / len(net_points),
                                        sum(y for _, y in net_points) / len(net_points)))
                if middles:
                    where[name] = (sum(x for x, _ in middles) / len(middles), sum(y for _, y in middles) / len(middles))
                continue
            # A new register follows its data input, which ends a cone, since
            # its output has a whole period ahead of it
            points = []
            for net in nets_of[name]:
                if name in new_registers and net != new_registers[name]:
                    continue
                count = max(1, round(weight[net]))
                points += count * (fixed[net] + [where[other] for other in members[net] if other != name])
            if points:
                where[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Give each gate the nearest free spare that serves
    def options(function):
        found = [(function, None)]
        found += STAND_INS.get(function, [])
        return found

    free = {function: set(names) for function, names in spares.items()}
    assigned = {}
    order = sorted(movable, key=lambda name: (-late.get(name, 0.0), -len([net for net in nets_of[name] if fixed[net]])))

    def distance(name, spare):
        x, y = where[name]
        return abs(places[spare][1] - x) + abs(places[spare][2] - y)

    kept = set()
    if keep:
        for name in order:
            spare = earlier.get(name)
            if spare is None or name in tight:
                continue
            kept.add(name)
            function = "SDFHx1" if name in new_registers else gates[name][0]
            spare_function = function_of(places[spare][0])
            pins = None if spare_function == function or name in new_registers else \
                dict(STAND_INS[function])[spare_function]
            free[spare_function].discard(spare)
            assigned[name] = (spare, pins)
    for name in order:
        if name in assigned:
            continue
        function = "SDFHx1" if name in new_registers else gates[name][0]
        best = None
        for spare_function, pins in options(function):
            for spare in free.get(spare_function, ()):
                if spare_function == "SDFHx1" and not places[spare][0].startswith("SDFH"):
                    continue
                cost = distance(name, spare) + (STAND_IN_COST if pins else 0.0)
                if best is None or cost < best[0]:
                    best = (cost, spare, spare_function, pins)
        if best is None and function == "SDFHx1":
            for spare_function in [key for key in free if key.startswith("SDFH")]:
                for spare in free[spare_function]:
                    cost = distance(name, spare)
                    if best is None or cost < best[0]:
                        best = (cost, spare, spare_function, None)
        if best is None:
            sys.exit(f"eco_spare_map: no free spare serves {name} ({function})")
        free[best[2]].discard(best[1])
        assigned[name] = (best[1], best[3])

    # Shorten the wires by moving gates to free spares and swapping them
    def spot(name):
        return places[assigned[name][0]][1:]

    def net_length(net):
        points = fixed[net] + [spot(other) for other in members[net]]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return weight[net] * (max(xs) - min(xs) + max(ys) - min(ys))

    def cost_of(names):
        nets = {net for name in names for net in nets_of[name]}
        return sum(net_length(net) for net in nets)

    for _ in range(4):
        for name in [name for name in movable if name not in kept]:
            function = "SDFHx1" if name in new_registers else gates[name][0]
            for spare_function, pins in options(function):
                for spare in sorted(free.get(spare_function, ())):
                    before = cost_of([name]) + (STAND_IN_COST if assigned[name][1] else 0.0)
                    old = assigned[name]
                    assigned[name] = (spare, pins)
                    after = cost_of([name]) + (STAND_IN_COST if pins else 0.0)
                    if after < before - 1e-9:
                        free[function_of(places[old[0]][0])].add(old[0])
                        free[spare_function].discard(spare)
                    else:
                        assigned[name] = old
        for first in movable:
            for second in movable:
                if first >= second or first in kept or second in kept or assigned[first][1] or assigned[second][1]:
                    continue
                if places[assigned[first][0]][0] != places[assigned[second][0]][0]:
                    continue
                before = cost_of([first, second])
                assigned[first], assigned[second] = assigned[second], assigned[first]
                if cost_of([first, second]) >= before - 1e-9:
                    assigned[first], assigned[second] = assigned[second], assigned[first]

    # Name the nets that each spare pin joins
    def cluster_of(spare):
        return SPARE.match(spare).group(1)

    def reference_of(net, near_spare):
        if net in port_ref:
            kind, first, second = port_ref[net]
            if kind == "pin" and first in new_registers:
                return ("pin", assigned[first][0], "QN")
            return (kind, first, second)
        if net in tie_nets:
            return (tie_nets[net], cluster_of(near_spare), "-")
        return ("new", f"eco_spare_{net.strip('_')}", "-")

    plan = []
    for name, (function, pins) in sorted(gates.items()):
        spare, stand_in = assigned[name]
        for pin, net in sorted(pins.items()):
            spare_pin = stand_in.get(pin, pin) if stand_in else pin
            plan.append(("connect", spare, spare_pin) + reference_of(net, spare))
        for pin, tie in sorted((stand_in or {}).items()):
            if pin.startswith("~"):
                plan.append(("connect", spare, pin[1:], tie, cluster_of(spare), "-"))
    for register, (kind, port) in sorted(new_registers.items()):
        spare = assigned[register][0]
        driven = [gate for gate, (function, pins) in gates.items() if pins.get("Y") == port]
        if not driven:
            sys.exit(f"eco_spare_map: no gate drives {port}, the data input of {register}")
        plan.append(("connect", spare, "D", "new", f"eco_spare_{port}", "-"))
    for name, pin, reference in moves:
        if reference[0] == "net":
            port = output_of_net[reference[1]]
            driven = [gate for gate, (function, pins) in gates.items() if pins.get("Y") == port]
            if port in tie_nets or not driven:
                sys.exit(f"eco_spare_map: output {port} of the patch is not driven by a gate")
            target = ("new", f"eco_spare_{port}", "-")
        elif reference[0] == "pin" and reference[1] in new_registers:
            target = ("pin", assigned[reference[1]][0], "QN")
        else:
            target = reference
        plan.append(("move", name, pin) + target)
    for name in dead:
        plan.append(("dead", name, "-", "-", "-", "-"))
    with open(plan_path, "w") as stream:
        for row in plan:
            stream.write("\t".join(row) + "\n")

    # Report the spares used and left, and the patch's wire length
    used = defaultdict(int)
    for name in movable:
        used[function_of(places[assigned[name][0]][0])] += 1
    used["TIEHIx1"] = len({row[4] for row in plan if row[0] == "connect" and row[3] == "hi"})
    total = sum(net_length(net) for net in members)
    with open(report_path, "w") as report:
        report.write("Spares used and left by function\n\n")
        report.write(f"{'Function':<12} {'Spares':>6} {'Used':>5} {'Left':>5}\n")
        for function in sorted(spares):
            count = len(spares[function])
            report.write(f"{function:<12} {count:>6} {used[function]:>5} {count - used[function]:>5}\n")
        stand_ins = sum(1 for name in gates if assigned[name][1])
        report.write(f"\n{len(gates)} gates and {len(new_registers)} registers on spares, {stand_ins} of the gates on a larger gate with inputs tied\n")
        report.write(f"{len(moves)} base inputs move, {len(dead)} base cells left dead\n")
        report.write(f"Patch wire length by bounding box: {total:.1f} um\n\n")
        for net in slow_nets:
            report.write(f"buffered\t{net}\n")
        report.write("\nAssignment\n")
        for name in sorted(movable):
            spare, stand_in = assigned[name]
            function = "register" if name in new_registers else gates[name][0]
            report.write(f"{name}\t{function}\t{spare}\t{distance(name, spare):.1f} um from its pull point\n")
    print(f"eco_spare_map: {len(gates)} gates and {len(new_registers)} registers assigned, "
          f"patch wires {total:.1f} um, plan in {plan_path}")


if __name__ == "__main__":
    if len(sys.argv) < 7 or len(sys.argv) % 2 == 0:
        sys.exit(__doc__)
    main(*sys.argv[1:])
