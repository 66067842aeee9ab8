#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNER = "slow"


class CheckError(Exception):
    pass


def read_table(path):
    """latency rows of checks/latency_table.tcl: kind, clock, corner, latency (ps), pin, master"""
    if not Path(path).is_file():
        raise CheckError(f"latency table {path} is missing")
    rows = []
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line == "end":
            ended = True
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("register", "sram", "partition") or ended:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        try:
            latency = float(fields[3])
        except ValueError:
            raise CheckError(f"{path}:{number}: latency '{fields[3]}' is no number")
        rows.append({"kind": fields[0], "clock": fields[1], "corner": fields[2], "latency": latency,
                     "pin": fields[4], "master": fields[5]})
    if not ended:
        raise CheckError(f"{path} ends early, without its end line")
    if not any(row["corner"] == CORNER for row in rows):
        raise CheckError(f"{path} has no latency at the {CORNER} corner")
    return rows


def rst_list_tables(text):
    """each list-table of a reStructuredText document as a list of rows of cell texts"""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].strip().startswith(".. list-table::"):
            index += 1
            continue
        index += 1
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            line = lines[index]
            row_start = re.match(r"^\s+\* - (.*)$", line)
            cell_start = re.match(r"^\s+- (.*)$", line)
            if row_start:
                rows.append([row_start.group(1).strip()])
            elif cell_start and rows:
                rows[-1].append(cell_start.group(1).strip())
            elif line.strip() and rows and not line.strip().startswith(":"):
                rows[-1][-1] += " " + line.strip()
            index += 1
        tables.append(rows)
    return tables


NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8,
           "nine": 9, "ten": 10, "eleven": 11, "twelve": 12}


def read_schedule(path):
    """scheduled groups of every table with an offset column: SRAM clock pins by pin name and SRAM size,
    or partition clock pins by pin name; each with its pin count, clock and offset at SS (ps)"""
    if not Path(path).is_file():
        raise CheckError(f"skew schedule {path} is missing")
    tables = [table for table in rst_list_tables(Path(path).read_text())
              if table and any("offset" in cell for cell in table[0])]
    if not tables:
        raise CheckError(f"{path} has no table with an offset column")
    groups = []
    for header, *rows in tables:
        offset_columns = [index for index, cell in enumerate(header) if re.fullmatch(r"(\w+ )?offset at SS", cell)]
        if len(offset_columns) != 1 or "clock" not in header or "pins" not in header:
            raise CheckError(f"{path}: cannot read the schedule table '{' | '.join(header)}', which needs a pins "
                             f"and a clock column and one offset at SS")

        # a table of SRAM groups names each group and counts its pins; a table of partition pins names
        # the pins in its first column and gives their count in words
        name_column = header.index("group") if "group" in header else header.index("pins")
        for row in rows:
            if len(row) != len(header):
                raise CheckError(f"{path}: row '{row[0]}' has {len(row)} cells, the header {len(header)}")
            name = row[name_column]
            pin = re.search(r"``(\w+)``", name)
            offset = re.fullmatch(r"([-+]?\d+(?:\.\d+)?) ps", row[offset_columns[0]])
            size = re.search(r"\b(\d+x\d+)\b", name)
            partitions = re.search(r"\bof the (\w+) partitions\b", name)
            if name_column != header.index("pins"):
                count = re.fullmatch(r"\d+", row[header.index("pins")])
                count = int(count.group()) if count else None
            elif partitions:
                word = partitions.group(1)
                count = int(word) if word.isdigit() else NUMBERS.get(word)
            else:
                count = None
            if size and not partitions:
                kind = "sram"
            elif partitions and not size:
                kind = "partition"
            else:
                kind = None
            if not (pin and offset and count and kind):
                raise CheckError(f"{path}: cannot read the clock pin, SRAM size or partitions, pin count or offset "
                                 f"of '{name}'")
            groups.append({"kind": kind, "name": re.sub(r"\s*\(.*", "", name), "pin": pin.group(1),
                           "size": size.group(1) if size else None, "count": count,
                           "clock": row[header.index("clock")], "offset": float(offset.group(1))})
    if not groups:
        raise CheckError(f"{path}: the schedule lists no group")
    return groups


def group_pins(group, rows):
    return [row for row in rows if row["kind"] == group["kind"] and row["clock"] == group["clock"]
            and row["pin"].rsplit("/", 1)[-1] == group["pin"]
            and (group["kind"] != "sram" or row["master"].endswith(group["size"]))]


def register_means(rows):
    means = {}
    for clock in sorted({row["clock"] for row in rows if row["kind"] == "register"}):
        values = [row["latency"] for row in rows if row["kind"] == "register" and row["clock"] == clock]
        means[clock] = sum(values) / len(values)
    return means


def report(results, name, level, summary):
    for verdict, item, text in results:
        print(f"{verdict:4} {item:24} {text}")
    failed = not results or any(verdict == "FAIL" for verdict, _, _ in results)
    print(f"{name} {'FAIL' if failed else 'PASS'} {level}: {summary}")
    return 1 if failed else 0


def insertion(args):
    rows = [row for row in read_table(args.table) if row["corner"] == CORNER and row["kind"] == "register"]
    targets = []
    for text in args.target:
        pattern, _, value = text.partition("=")
        targets.append((pattern, float(value)))
    results = []
    used = set()
    for clock in sorted({row["clock"] for row in rows}):
        values = [row["latency"] for row in rows if row["clock"] == clock]
        matching = [(pattern, value) for pattern, value in targets if fnmatch.fnmatchcase(clock, pattern)]
        if not matching:
            results.append(("FAIL", f"insertion/{clock}", f"{len(values)} registers, but no insertion target"))
            continue
        pattern, target = matching[0]
        used.add(pattern)
        mean = sum(values) / len(values)
        low, high = target * (1 - args.tolerance / 100), target * (1 + args.tolerance / 100)
        verdict = "PASS" if low <= mean <= high else "FAIL"
        results.append((verdict, f"insertion/{clock}",
                        f"mean {mean:.1f} ps ({(mean / target - 1) * 100:+.1f}%), min {min(values):.1f}, "
                        f"max {max(values):.1f}, {len(values)} registers at SS; target {target:g} ps "
                        f"within {args.tolerance:g}% ({low:.1f} to {high:.1f})"))
    for pattern, target in targets:
        if pattern not in used:
            results.append(("FAIL", f"insertion/{pattern}", f"target {target:g} ps, but no register of such a clock"))
    return report(results, "INSERTION DELAY", args.level, f"register latency from the clock ports at SS, {args.table}")


def skew(args):
    rows = [row for row in read_table(args.table) if row["corner"] == CORNER]
    groups = [group for group in read_schedule(args.schedule) if group["kind"] == "sram"] if args.schedule else []
    offsets = {}
    for group in groups:
        for row in group_pins(group, rows):
            offsets[row["pin"]] = (group["offset"], group["name"])
    means = register_means(rows)
    results = []
    for clock in sorted(means):
        registers = [row["latency"] for row in rows if row["kind"] == "register" and row["clock"] == clock]
        spread = max(registers) - min(registers)
        verdict = "PASS" if spread <= args.limit else "FAIL"
        results.append((verdict, f"skew/{clock}", f"registers {min(registers):.1f} to {max(registers):.1f} ps, "
                        f"spread {spread:.1f} ps (at most {args.limit:g}), {len(registers)} registers at SS"))

        # each SRAM clock pin counts at its latency less its scheduled offset, or as it is without one
        srams = [row for row in rows if row["kind"] == "sram" and row["clock"] == clock]
        if not srams:
            continue
        adjusted = {row["pin"]: row["latency"] - offsets.get(row["pin"], (0.0, ""))[0] for row in srams}
        low = min(min(registers), min(adjusted.values()))
        high = max(max(registers), max(adjusted.values()))
        worst = max(adjusted, key=lambda pin: max(high - adjusted[pin], adjusted[pin] - low))
        unscheduled = sum(1 for row in srams if row["pin"] not in offsets)
        verdict = "PASS" if high - low <= args.limit else "FAIL"
        results.append((verdict, f"skew/{clock}/sram", f"registers and {len(srams)} SRAM clock pins less their "
                        f"offsets {low:.1f} to {high:.1f} ps, spread {high - low:.1f} ps (at most {args.limit:g}), "
                        f"{unscheduled} pins without an offset; furthest {worst} at {adjusted[worst]:.1f} ps"))
    summary = f"register spread per clock at SS, {args.table}" + (f", offsets of {args.schedule}" if groups else "")
    return report(results, "CLOCK SKEW", args.level, summary)


def levels(args):
    rows = [row for row in read_table(args.table)
            if row["corner"] == CORNER and row["kind"] == "register" and row["clock"] == args.clock]
    inner = [row["latency"] for row in rows if fnmatch.fnmatchcase(row["pin"], args.partitions + "/*")]
    outer = [row["latency"] for row in rows if not fnmatch.fnmatchcase(row["pin"], args.partitions + "/*")]
    results = []
    if not inner or not outer:
        results.append(("FAIL", f"levels/{args.clock}", f"{len(outer)} top registers and {len(inner)} partition "
                        f"registers of {args.clock}; both levels are needed"))
    else:
        worst = max(max(outer) - min(inner), max(inner) - min(outer))
        verdict = "PASS" if worst <= args.limit else "FAIL"
        results.append((verdict, f"levels/{args.clock}", f"top registers {min(outer):.1f} to {max(outer):.1f} ps "
                        f"(mean {sum(outer) / len(outer):.1f}), partition registers {min(inner):.1f} to "
                        f"{max(inner):.1f} ps (mean {sum(inner) / len(inner):.1f}); worst pair {worst:.1f} ps "
                        f"(at most {args.limit:g}) at SS"))
    return report(results, "LEVEL SKEW", args.level, f"{args.clock} between the top's and the partitions' "
                  f"registers, flat, {args.table}")


def schedule(args):
    # the excluded instances' own registers and SRAMs belong to their level's schedule, but a partition's
    # clock pin is the top's
    rows = [row for row in read_table(args.table) if row["corner"] == CORNER and (row["kind"] == "partition"
            or not any(fnmatch.fnmatchcase(row["pin"], pattern + "/*") for pattern in args.exclude))]
    groups = read_schedule(args.schedule)
    means = register_means(rows)
    results = []
    claimed = set()
    for group in groups:
        if group["kind"] == "sram":
            item = f"schedule/{group['pin']}/{group['size']}"
            holders = f"{group['size']} SRAMs"
        else:
            item = f"schedule/{group['pin']}/partitions"
            holders = "partitions"
        pins = group_pins(group, rows)
        claimed.update(row["pin"] for row in pins)
        if group["clock"] not in means:
            results.append(("FAIL", item, f"{group['name']}: no register of {group['clock']} to measure from"))
            continue
        if len(pins) != group["count"]:
            results.append(("FAIL", item, f"{group['name']}: {len(pins)} {group['pin']} pins of {holders} "
                            f"on {group['clock']} in the layout, the schedule lists {group['count']}"))
            continue
        if group["kind"] == "sram":
            routed = [row["latency"] - means[group["clock"]] for row in pins]
            worst = max(routed, key=lambda offset: abs(offset - group["offset"]))
            verdict = "PASS" if abs(worst - group["offset"]) <= args.tolerance else "FAIL"
            results.append((verdict, item, f"{group['name']}: routed {min(routed):+.1f} to {max(routed):+.1f} ps, "
                            f"scheduled {group['offset']:+g} ps, worst {worst - group['offset']:+.1f} ps off "
                            f"(within {args.tolerance:g}) at SS"))
            continue

        # each partition pin is judged on its own against the top's register mean
        mean = means[group["clock"]]
        for row in sorted(pins, key=lambda row: row["pin"]):
            routed = row["latency"] - mean
            verdict = "PASS" if abs(routed - group["offset"]) <= args.tolerance else "FAIL"
            results.append((verdict, f"schedule/{row['pin']}", f"latency {row['latency']:.1f} ps, top register "
                            f"mean {mean:.1f} ps, routed {routed:+.1f} ps, scheduled {group['offset']:+g} ps, "
                            f"{routed - group['offset']:+.1f} ps off (within {args.tolerance:g}) at SS"))
    for kind, text in (("sram", "SRAM clock pins"), ("partition", "partition clock pins")):
        others = sorted({row["pin"] for row in rows if row["kind"] == kind} - claimed)
        if others:
            results.append(("INFO", "schedule/unscheduled", f"{len(others)} {text} in no group, such as {others[0]}"))
    return report(results, "SKEW SCHEDULE", args.level, f"{len(groups)} groups of {args.schedule} against "
                  f"{args.table}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("insertion", insertion), ("skew", skew), ("levels", levels), ("schedule", schedule)):
        command = commands.add_parser(name)
        command.set_defaults(function=function)
        command.add_argument("--table", required=True)
        command.add_argument("--level", required=True)
        if name == "insertion":
            command.add_argument("--target", action="append", required=True, help="CLOCK_PATTERN=PS")
            command.add_argument("--tolerance", type=float, required=True, help="percent")
        if name in ("skew", "levels"):
            command.add_argument("--limit", type=float, required=True)
        if name in ("skew", "schedule"):
            command.add_argument("--schedule", required=(name == "schedule"))
        if name == "levels":
            command.add_argument("--clock", required=True)
            command.add_argument("--partitions", required=True, help="instance pattern")
        if name == "schedule":
            command.add_argument("--tolerance", type=float, required=True)
            command.add_argument("--exclude", action="append", default=[],
                                 help="instance pattern whose pins the schedule leaves to that level's own")
    args = parser.parse_args()
    name = {"insertion": "INSERTION DELAY", "skew": "CLOCK SKEW", "levels": "LEVEL SKEW",
            "schedule": "SKEW SCHEDULE"}[args.command]
    try:
        return args.function(args)
    except CheckError as error:
        print(f"FAIL input                    {error}")
        print(f"{name} FAIL {args.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
