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
    """latency rows of checks/clock_latency.tcl: kind, clock, corner, latency (ps), pin, master"""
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
        if len(fields) != 6 or fields[0] not in ("register", "sram") or ended:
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


def read_schedule(path):
    """scheduled SRAM groups: name, clock pin, SRAM size, pin count, clock and offset at SS (ps)"""
    if not Path(path).is_file():
        raise CheckError(f"skew schedule {path} is missing")
    tables = [table for table in rst_list_tables(Path(path).read_text())
              if table and "offset at SS" in table[0]]
    if len(tables) != 1:
        raise CheckError(f"{path} has {len(tables)} tables with an 'offset at SS' column, not one")
    header, *rows = tables[0]
    try:
        columns = {name: header.index(name) for name in ("group", "pins", "clock", "offset at SS")}
    except ValueError:
        raise CheckError(f"{path}: the schedule's header '{' | '.join(header)}' lacks group, pins, clock or offset")
    groups = []
    for row in rows:
        if len(row) != len(header):
            raise CheckError(f"{path}: row '{row[0]}' has {len(row)} cells, the header {len(header)}")
        name = row[columns["group"]]
        pin = re.search(r"``(\w+)``", name)
        size = re.search(r"\b(\d+x\d+)\b", name)
        offset = re.fullmatch(r"([-+]?\d+(?:\.\d+)?) ps", row[columns["offset at SS"]])
        count = re.fullmatch(r"\d+", row[columns["pins"]])
        if not (pin and size and offset and count):
            raise CheckError(f"{path}: cannot read the SRAM pin, size, pin count or offset of '{name}'")
        groups.append({"name": re.sub(r"\s*\(.*", "", name), "pin": pin.group(1), "size": size.group(1),
                       "count": int(count.group()), "clock": row[columns["clock"]],
                       "offset": float(offset.group(1))})
    if not groups:
        raise CheckError(f"{path}: the schedule lists no group")
    return groups


def group_pins(group, rows):
    return [row for row in rows if row["kind"] == "sram" and row["clock"] == group["clock"]
            and row["pin"].rsplit("/", 1)[-1] == group["pin"] and row["master"].endswith(group["size"])]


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
    groups = read_schedule(args.schedule) if args.schedule else []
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
    rows = [row for row in read_table(args.table) if row["corner"] == CORNER
            and not any(fnmatch.fnmatchcase(row["pin"], pattern + "/*") for pattern in args.exclude)]
    groups = read_schedule(args.schedule)
    means = register_means(rows)
    results = []
    claimed = set()
    for group in groups:
        item = f"schedule/{group['pin']}/{group['size']}"
        pins = group_pins(group, rows)
        claimed.update(row["pin"] for row in pins)
        if group["clock"] not in means:
            results.append(("FAIL", item, f"{group['name']}: no register of {group['clock']} to measure from"))
            continue
        if len(pins) != group["count"]:
            results.append(("FAIL", item, f"{group['name']}: {len(pins)} {group['pin']} pins of {group['size']} "
                            f"SRAMs on {group['clock']} in the layout, the schedule lists {group['count']}"))
            continue
        routed = [row["latency"] - means[group["clock"]] for row in pins]
        worst = max(routed, key=lambda offset: abs(offset - group["offset"]))
        verdict = "PASS" if abs(worst - group["offset"]) <= args.tolerance else "FAIL"
        results.append((verdict, item, f"{group['name']}: routed {min(routed):+.1f} to {max(routed):+.1f} ps, "
                        f"scheduled {group['offset']:+g} ps, worst {worst - group['offset']:+.1f} ps off "
                        f"(within {args.tolerance:g}) at SS"))
    others = sorted({row["pin"] for row in rows if row["kind"] == "sram"} - claimed)
    if others:
        results.append(("INFO", "schedule/unscheduled", f"{len(others)} SRAM clock pins in no group, "
                        f"such as {others[0]}"))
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
