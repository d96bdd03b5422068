#!/usr/bin/env python3
# Walk forms summary
import argparse
import filecmp
import sys
from pathlib import Path

FORMS = ("serial", "restructured")


def read_pairs(path, separator):
    pairs = {}
    for line in path.read_text().splitlines():
        if line and not line.startswith("#"):
            name, _, value = line.partition(separator)
            pairs[name] = value.strip()
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Summary of the walk forms in the base's floorplan")
    parser.add_argument("folder", type=Path, help="the walk forms' build folder")
    parser.add_argument("base_netlist", type=Path, help="the base handler's synthesized netlist")
    args = parser.parse_args()

    # Read each form's synthesis and timing, and the base's timing
    columns = {}
    for form in FORMS:
        synth = args.folder / form / "dtu_handler" / "synth"
        try:
            columns[form] = {
                "synth": read_pairs(synth / "results.txt", " "),
                "timing": read_pairs(args.folder / form / "timing.tsv", "\t"),
                "netlist": synth / "dtu_handler.v",
            }
        except OSError as error:
            print(f"walk_forms_summary: FAIL {form}: {error}")
            return 1
    try:
        base_timing = read_pairs(args.folder / "base" / "timing.tsv", "\t")
    except OSError as error:
        print(f"walk_forms_summary: FAIL base: {error}")
        return 1

    # Lay out the table
    names = ["serial", "restructured", "base 3_place"]
    timings = [columns["serial"]["timing"], columns["restructured"]["timing"], base_timing]
    rows = [
        ("synthesized cells", [columns[form]["synth"]["cells"] for form in FORMS] + ["-"]),
        ("synthesized area, um2", [columns[form]["synth"]["area"] for form in FORMS] + ["-"]),
        ("walk registers: worst slack, ps", [timing["walk_slack"] for timing in timings]),
        ("  logic levels", [timing["walk_levels"] for timing in timings]),
        ("  SLVT cells of the path", [f'{timing["walk_slvt_count"]} of {timing["walk_cells"]}' for timing in timings]),
        ("step registers: worst slack, ps", [timing["step_slack"] for timing in timings]),
        ("  logic levels", [timing["step_levels"] for timing in timings]),
        ("  SLVT cells of the path", [f'{timing["step_slvt_count"]} of {timing["step_cells"]}' for timing in timings]),
        ("handler worst slack, ps", [timing["worst_slack"] for timing in timings]),
    ]
    lines = [
        "Walk forms in the base handler's floorplan, after placement",
        "Slow corner alone, functional constraints, placement parasitic estimate, ideal clock of 1250 ps.",
        "Walk registers: any register under u_walk. Step registers: u_walk.block_addr, block_offset,",
        "row_addr and position, which must keep 100 ps of setup slack after placement.",
        "",
        f'{"":34}' + "".join(f"{name:>16}" for name in names),
    ]
    for label, values in rows:
        lines.append(f"{label:34}" + "".join(f"{value:>16}" for value in values))

    # List each worst path's ends and SLVT cells
    for name, timing in zip(names, timings):
        lines.append("")
        lines.append(f"{name}:")
        for prefix, label in (("walk", "walk registers"), ("step", "step registers")):
            lines.append(f'  {label}: {timing[f"{prefix}_start"]} -> {timing[f"{prefix}_end"]}')
            slvt = timing.get(f"{prefix}_slvt") or "none"
            lines.append(f"    SLVT: {slvt}")
        lines.append(f'  handler worst slack at {timing["worst_end"]}')

    # Say whether the restructured form's netlist is the base's
    lines.append("")
    if args.base_netlist.is_file():
        same = filecmp.cmp(columns["restructured"]["netlist"], args.base_netlist, shallow=False)
        verdict = "is" if same else "is not"
        lines.append(f"The restructured form's synthesized netlist {verdict} the same file as {args.base_netlist}.")
    else:
        lines.append(f"The base's synthesized netlist {args.base_netlist} was not found, so it was not compared.")

    summary = "\n".join(lines) + "\n"
    (args.folder / "summary.txt").write_text(summary)
    sys.stdout.write(summary)
    print(f"walk_forms_summary: wrote {args.folder / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
