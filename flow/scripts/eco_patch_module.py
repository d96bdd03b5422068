#!/usr/bin/env python3
"""Patch cells as a module of their own.

usage: eco_patch_module.py PATCH_TSV MODULE_V PORTS_TSV LIBERTY...
"""
import gzip
import re
import sys


def read_functions(paths, masters):
    """Return {master: {output pin: Verilog expression}} for the masters named."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            master = match.group(1)
            if master not in masters or master in functions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bfunction\s*:\s*\"([^\"]*)\"", body, re.S):
                if "pin (" in pin.group(2):
                    continue
                outputs[pin.group(1)] = to_verilog(pin.group(3))
            functions[master] = outputs
    missing = sorted(set(masters) - set(functions))
    if missing:
        sys.exit(f"eco_patch_module: no Liberty function for {', '.join(missing)}")
    return functions


def to_verilog(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def main(patch_path, module_path, ports_path, liberty):
    cells = {}
    order = []
    reads = []
    for line in open(patch_path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cell":
            cells[fields[1]] = (fields[2], [])
            order.append(fields[1])
        elif fields[0] == "pin":
            cells[fields[1]][1].append(fields[2:])
        elif fields[0] in ("move", "register"):
            reads.append(fields)
        elif fields[0] != "dead":
            sys.exit(f"eco_patch_module: unread line: {line.strip()}")
    functions = read_functions(liberty, {master for master, _ in cells.values()})

    # Name the module's ports
    inputs = {}
    outputs = {}
    wires = {}
    for name in order:
        for pin, direction, kind, first, second in cells[name][1]:
            if direction == "out" and first != "-":
                if first in wires:
                    sys.exit(f"eco_patch_module: {first} has two drivers in the patch")
                wires[first] = f"w{len(wires)}"
            elif direction == "out":
                continue
            elif kind in ("pin", "port") and (kind, first, second) not in inputs:
                inputs[(kind, first, second)] = f"in{len(inputs)}"
            elif kind == "none":
                sys.exit(f"eco_patch_module: input {pin} of {name} has no driver")
    for fields in reads:
        kind, first = fields[-3], fields[-2]
        if kind == "net":
            if first not in wires:
                sys.exit(f"eco_patch_module: {' '.join(fields[:3])} reads {first}, which no patch cell drives")
            outputs.setdefault(first, f"out{len(outputs)}")

    # Write each cell as its Liberty function, so that synthesis can map it again
    with open(module_path, "w") as module:
        module.write("module eco_patch (\n")
        ports = [f"  input {port}" for port in inputs.values()] + [f"  output {port}" for port in outputs.values()]
        module.write(",\n".join(ports) + "\n);\n")
        for wire in wires.values():
            module.write(f"  wire {wire};\n")
        for name in order:
            master, pins = cells[name]
            names = {}
            for pin, direction, kind, first, second in pins:
                if direction == "out" and first == "-":
                    continue
                if direction == "out":
                    names[pin] = wires[first]
                elif kind == "net":
                    names[pin] = wires[first]
                else:
                    names[pin] = inputs[(kind, first, second)]
            for pin, expression in functions[master].items():
                if pin not in names or pin not in [entry[0] for entry in pins if entry[1] == "out"]:
                    continue
                body = re.sub(r"\b([A-Za-z_]\w*)\b",
                              lambda match: names.get(match.group(1), match.group(1)), expression)
                module.write(f"  assign {names[pin]} = {body};  // {name} {master}\n")
        for net, port in outputs.items():
            module.write(f"  assign {port} = {wires[net]};\n")
        module.write("endmodule\n")

    # Write what each port stands for
    with open(ports_path, "w") as ports:
        for (kind, first, second), port in inputs.items():
            ports.write(f"{port}\tin\t{kind}\t{first}\t{second}\n")
        for net, port in outputs.items():
            ports.write(f"{port}\tout\tnet\t{net}\t-\n")
    print(f"eco_patch_module: {len(order)} cells, {len(inputs)} inputs, {len(outputs)} outputs, written to {module_path}")


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
