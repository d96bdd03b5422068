#!/usr/bin/env python3
"""Compare two SPEF files net by net: total capacitance and resistance."""

import re
import sys


def read_spef(path):
    """Return {net: (total cap, summed resistance, resistor count)} and the units."""
    names = {}
    nets = {}
    units = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                parts = line.split()
                units[parts[0]] = (float(parts[1]), parts[2])
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*"):
                match = re.match(r"\*(\d+)\s+(\S+)", line)
                if match and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                    names["*" + match.group(1)] = match.group(2)
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, name, cap = line.split()[:3]
                net = names.get(name, name)
                nets[net] = [float(cap), 0.0, 0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None:
                parts = line.split()
                if len(parts) >= 4:
                    nets[net][1] += float(parts[3])
                    nets[net][2] += 1
    return nets, units


def main(flow_path, signoff_path, out_path):
    flow, flow_units = read_spef(flow_path)
    signoff, signoff_units = read_spef(signoff_path)
    if flow_units != signoff_units:
        sys.exit(f"spef_compare: units differ: {flow_units} against {signoff_units}")
    common = sorted(set(flow) & set(signoff))
    only = len(set(flow) ^ set(signoff))
    print(f"spef_compare: {len(flow)} and {len(signoff)} nets, {len(common)} in both, {only} in one only")
    with open(out_path, "w") as out:
        out.write("net\tflow_cap\tsignoff_cap\tflow_res\tsignoff_res\tflow_resistors\tsignoff_resistors\n")
        for net in common:
            a, b = flow[net], signoff[net]
            out.write(f"{net}\t{a[0]:.6g}\t{b[0]:.6g}\t{a[1]:.6g}\t{b[1]:.6g}\t{a[2]}\t{b[2]}\n")
    total = lambda nets, index: sum(nets[n][index] for n in common)
    print(f"spef_compare: capacitance {total(flow, 0):.6g} against {total(signoff, 0):.6g}"
          f" ({flow_units.get('*C_UNIT')}), resistance {total(flow, 1):.6g} against {total(signoff, 1):.6g}"
          f" ({flow_units.get('*R_UNIT')})")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_compare.py FLOW_SPEF SIGNOFF_SPEF OUT_TSV")
    main(*sys.argv[1:])
