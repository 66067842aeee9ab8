#!/usr/bin/env python3
import re
import sys
from pathlib import Path

build = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build")
pending_file = Path(sys.argv[2]) if len(sys.argv) > 2 else Path("signoff/pending")

pending = {}
for line in pending_file.read_text().splitlines():
    fields = line.split(None, 1)
    if fields and ":" not in fields[0] and not fields[0].startswith("#"):
        pending[fields[0]] = fields[1] if len(fields) > 1 else ""

results = []


def judge(key, failed, text):
    if failed and key in pending:
        results.append(("OPEN", key, text))
    elif failed:
        results.append(("FAIL", key, text))
    elif key in pending:
        results.append(("FAIL", key, text + "; listed in signoff/pending, but nothing fails under it"))
    else:
        results.append(("PASS", key, text))


def read(path):
    if not path.is_file():
        results.append(("FAIL", path.name, f"{path} is missing"))
        return None
    return path.read_text()


# routed levels: slack at both corners and the router's last violation count
for level in ("ecte_rail", "ecte_top"):
    level_dir = build / level
    if not (level_dir / "final_report.txt").exists() and not (level_dir / "route_summary.txt").exists():
        continue
    # a routed level whose extraction refuses the layout (shorts) has no final report, an open item at most
    report = (level_dir / "final_report.txt").read_text() if (level_dir / "final_report.txt").is_file() else None
    if report is None:
        judge(f"routed-slack-{level}", True, "no final report with extracted slack")
    else:
        slacks = re.findall(r"^(slow|fast)\s+setup worst slack\s+(\S+) tns\s+(\S+)\s+hold worst slack\s+(\S+) tns\s+(\S+)",
                            report, re.M)
        if len(slacks) != 2:
            results.append(("FAIL", f"routed-slack-{level}", "final report has no slack line for each corner"))
        for corner, setup, setup_tns, hold, hold_tns in slacks:
            judge(f"routed-setup-{level}-{corner}", float(setup) < 0, f"setup {setup} ps, TNS {setup_tns} ps")
            judge(f"routed-hold-{level}-{corner}", float(hold) < 0, f"hold {hold} ps, TNS {hold_tns} ps")
        # the report lists only the pins over Liberty's slew, capacitance and fanout limits, under a heading for each
        over = []
        heading = None
        for line in report.splitlines():
            if re.match(r"^max (slew|capacitance|fanout)\s*$", line):
                heading = line.split()[1]
            elif heading and line.rstrip().endswith("(VIOLATED)"):
                over.append(f"{line.split()[0]} ({heading} {line.split()[2]})")
        text = f"{len(over)} pins over the limits" + (f", worst {over[0]}" if over else "")
        judge(f"routed-limits-{level}", bool(over), text)
    summary = read(level_dir / "route_summary.txt")
    if summary is not None:
        counts = re.findall(r"Number of violations = (\d+)|(\d+) violations are left|^detailed routing: (\d+) violations",
                            summary, re.M)
        counts = ["".join(groups) for groups in counts]
        if not counts:
            results.append(("FAIL", f"router-drc-{level}", "no violation count from detailed routing"))
        else:
            judge(f"router-drc-{level}", int(counts[-1]) > 0, f"{counts[-1]} router violations")

# placed levels without extracted slack yet: setup with ideal clocks
for level in ("ecte_rail", "ecte_top"):
    level_dir = build / level
    if (level_dir / "final_report.txt").exists():
        continue
    report = read(level_dir / "placed_timing.txt")
    if report is None:
        continue
    rows = re.findall(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s*$", report, re.M)
    if not rows:
        results.append(("FAIL", f"placed-setup-{level}", "placed timing report has no clock table"))
    worst = min(rows, key=lambda row: float(row[1])) if rows else None
    if worst:
        failing = [row for row in rows if float(row[1]) < 0]
        text = f"worst {worst[0]} {worst[1]} ps, {len(failing)} clocks failing, TNS {sum(float(row[2]) for row in failing):.1f} ps"
        judge(f"placed-setup-{level}", bool(failing), text)

for verdict, key, text in results:
    print(f"{verdict:5} {key:28} {text}")
failed = [row for row in results if row[0] == "FAIL"]
print(f"FLOW RESULTS {'FAIL' if failed or not results else 'PASS'}: {len(failed)} failed")
sys.exit(1 if failed or not results else 0)
