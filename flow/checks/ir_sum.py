#!/usr/bin/env python3
# Summed IR drop of the top and a handler
import argparse
import csv
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LOG_FIELDS = {
    "net": re.compile(r"^Net\s*:\s*(\S+)\s*$", re.M),
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", re.M),
    "worst": re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V\s*$", re.M),
}
SRAM_CELL = re.compile(r"^(fakeram|fakeregfile)")
WATTS_LINE = re.compile(r"^set ::so::watts \[list (.*)\]$", re.M)
WATTS_PAIR = re.compile(r'"((?:[^"\\]|\\.)*)" "([^"]*)"')


class Failure(Exception):
    pass


def read_log(path, rail):
    # Read the net, supply and worst drop from the rail's report
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    found = {}
    for key, pattern in LOG_FIELDS.items():
        match = pattern.search(text)
        if not match:
            raise Failure(f"{path} has no '{pattern.pattern}' line")
        found[key] = match.group(1)
    if found["net"] != rail:
        raise Failure(f"{path} reports net {found['net']}, not {rail}")
    try:
        return float(found["supply"]), float(found["worst"])
    except ValueError:
        raise Failure(f"{path} holds an unreadable supply or drop: {found['supply']}, {found['worst']}")


def read_voltages(path):
    # Read every row of the voltage map, and refuse the file at a row that does not parse
    try:
        stream = path.open(newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    rows = []
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise Failure(f"{path} starts with {header}, expected {','.join(HEADER)}")
        for line, fields in enumerate(reader, start=2):
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                rows.append((fields[0], float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise Failure(f"{path} line {line} is not understood: {','.join(fields)}")
    if not rows:
        raise Failure(f"{path} holds no voltages")
    return rows


def worst_row(rows, supply):
    return max(rows, key=lambda row: abs(row[3] - supply))


def sram_extra(folder, rail):
    # Find the power in W that the IR run gave each SRAM beyond its Liberty power
    table = folder / "power" / "instances.tsv"
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {table}: {error.strerror}")
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "cell" not in header or "total_w" not in header:
        raise Failure(f"{table} has no instance, cell and total_w columns")
    liberty = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = dict(zip(header, line.split("\t")))
        if len(fields) != len(header):
            raise Failure(f"{table} line {number} is not understood")
        if SRAM_CELL.match(fields["cell"]):
            try:
                liberty[fields["instance"]] = float(fields["total_w"])
            except ValueError:
                raise Failure(f"{table} line {number} has no power figure")
    if not liberty:
        return {}
    script = folder / "ir" / f"{rail}.tcl"
    try:
        match = WATTS_LINE.search(script.read_text())
    except OSError as error:
        raise Failure(f"cannot read {script}: {error.strerror}")
    if not match:
        raise Failure(f"{script} lists no instance power")
    drawn = {name.replace("\\", ""): value for name, value in WATTS_PAIR.findall(match.group(1))}
    extra = {}
    for name, power in liberty.items():
        if name not in drawn:
            raise Failure(f"{script} gives no power for SRAM {name}")
        extra[name] = float(drawn[name]) - power
    return extra


def main():
    parser = argparse.ArgumentParser(description="Add the worst IR drop of the top and of a handler per rail")
    parser.add_argument("top", type=Path, help="the top's sign-off output folder")
    parser.add_argument("handler", type=Path, help="the handler's sign-off output folder")
    parser.add_argument("--limit", type=float, default=3.0, help="largest summed drop per rail, in percent")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--sram-mw", type=float, default=1.5, help="least power added to each SRAM")
    parser.add_argument("--handler-instances", default=r"u_handler\d+",
                        help="regular expression for the handler instances in the top's map")
    args = parser.parse_args()
    levels = {"top": args.top, "handler": args.handler}
    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"ir_sum: FAIL {message}")

    # Read each level's rails
    drops = {}
    supplies = {}
    handler_rows = {}
    instance = re.compile(rf"^{args.handler_instances}$")
    for level, folder in levels.items():
        for rail in args.rails:
            try:
                supply, log_drop = read_log(folder / "ir" / f"{rail}.log", rail)
                rows = read_voltages(folder / "ir" / f"{rail}.voltage.csv")
            except Failure as error:
                fail(f"{rail} of the {level}: {error}")
                continue
            name, x, y, voltage = worst_row(rows, supply)
            map_drop = abs(voltage - supply)
            drops[level, rail] = max(map_drop, log_drop)
            supplies[level, rail] = supply
            print(f"ir_sum: {level:7} {rail}: worst {1000 * map_drop:.3f} mV in the map at {name} "
                  f"({x:.3f}, {y:.3f}), {1000 * log_drop:.3f} mV in the log, {len(rows)} pins read")
            if level == "top":
                at_handlers = [row for row in rows if instance.match(row[0])]
                if at_handlers:
                    handler_rows[rail] = worst_row(at_handlers, supply)

    # Find the nominal supply: the one rail above ground, the same at both levels
    nominal = {supply for supply in supplies.values() if supply > 0}
    if len(nominal) != 1:
        fail(f"expected one nominal supply above 0 V at both levels, found {sorted(nominal) or 'none'}")
        return 1
    nominal = nominal.pop()
    print(f"ir_sum: nominal supply {nominal:g} V")

    # Check that each SRAM drew the added power in the IR run
    for level, folder in levels.items():
        try:
            extra = sram_extra(folder, args.rails[0])
        except Failure as error:
            fail(f"SRAM power of the {level}: {error}")
            continue
        if not extra:
            print(f"ir_sum: {level:7} has no SRAM instance of its own")
            continue
        short = [name for name, watts in extra.items() if watts < args.sram_mw * 1e-3 - 1e-9]
        least = min(extra.values()) * 1000
        if short:
            fail(f"SRAM power of the {level}: {len(short)} of {len(extra)} SRAMs got less than "
                 f"{args.sram_mw:g} mW added, such as {short[0]}")
        else:
            print(f"ir_sum: {level:7} {len(extra)} SRAMs got at least {least:.3f} mW over Liberty power")

    # Add the drops per rail
    for rail in args.rails:
        if (("top", rail) not in drops) or (("handler", rail) not in drops):
            fail(f"{rail}: not found at both levels, so no sum")
            continue
        top = drops["top", rail]
        handler = drops["handler", rail]
        total = top + handler
        share = 100 * total / nominal
        message = (f"{rail}: top {1000 * top:.3f} mV + handler {1000 * handler:.3f} mV = "
                   f"{1000 * total:.3f} mV, {share:.3f}% of {nominal:g} V (limit {args.limit:g}%)")
        if share > args.limit:
            fail(message)
        else:
            print(f"ir_sum: PASS {message}")

        # Give the top's drop at the handlers' own pins, for comparison
        if rail in handler_rows:
            name, x, y, voltage = handler_rows[rail]
            local = abs(voltage - supplies["top", rail]) + handler
            print(f"ir_sum: NOTE {rail}: at the handlers' pins the top drops at most "
                  f"{1000 * abs(voltage - supplies['top', rail]):.3f} mV ({name} at {x:.3f}, {y:.3f}), "
                  f"{1000 * local:.3f} mV or {100 * local / nominal:.3f}% with the handler's")
        else:
            print(f"ir_sum: NOTE {rail}: the top's map has no pins of {args.handler_instances}, "
                  "so only the sum of the two worst drops is given")

    if failures:
        print(f"ir_sum: FAIL {failures} problems")
        return 1
    print(f"ir_sum: PASS every rail within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
