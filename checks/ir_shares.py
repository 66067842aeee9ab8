#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def level_drops(path, layout):
    """static drop of each supply (percent) from the ir check of one level's whole sign-off report"""
    if not Path(path).is_file():
        raise CheckError(f"sign-off report {path} is missing")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is no JSON report: {error}")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise CheckError(f"{path} has no ir check; it is no whole run of the sign-off command")
    if ir.get("status") not in ("pass", "fail", "open"):
        raise CheckError(f"the ir check of {path} did not finish (status {ir.get('status')})")

    # a report of an earlier layout would add the wrong drop
    if layout:
        if not Path(layout).is_file():
            raise CheckError(f"layout {layout} is missing")
        digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
        inputs = report.get("inputs", {})
        named = [key for key in inputs if Path(key).name == Path(layout).name]
        if not named:
            raise CheckError(f"{path} names no input {Path(layout).name}")
        if all(inputs[key] != digest for key in named):
            raise CheckError(f"{path} was made from another {Path(layout).name} than {layout}")

    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        value = re.match(r"([0-9.]+) % ", item.get("text", ""))
        if not value:
            raise CheckError(f"{path}: cannot read the drop in '{item.get('name')}: {item.get('text')}'")
        drops[item["name"].split("/", 1)[1]] = float(value.group(1))
    if not drops:
        raise CheckError(f"{path}: the ir check has no drop item")
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None or abs(figure - max(drops.values())) > 0.001:
        raise CheckError(f"{path}: the figure ir_drop_pct ({figure}) is not the worst supply's drop "
                         f"({max(drops.values())})")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's report.json")
    parser.add_argument("--partition-layout", help="the layout that the partition's report must be of")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--top-layout", help="the layout that the top's report must be of")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    args = parser.parse_args()

    results = []
    levels = {}
    for name, path, layout in (("partition", args.partition, args.partition_layout),
                               ("top", args.top, args.top_layout)):
        try:
            levels[name] = level_drops(path, layout)
            for supply, drop in sorted(levels[name].items()):
                results.append(("INFO", f"ir/{name}/{supply}", f"{drop:.3f}% in {path}"))
        except CheckError as error:
            results.append(("FAIL", f"ir/{name}", str(error)))

    if len(levels) == 2:
        supplies = sorted(set(levels["partition"]) | set(levels["top"]))
        for supply in supplies:
            if supply not in levels["partition"] or supply not in levels["top"]:
                results.append(("FAIL", f"ir/sum/{supply}", "the supply is missing from one level's report"))
                continue
            total = levels["partition"][supply] + levels["top"][supply]
            verdict = "PASS" if total <= args.limit else "FAIL"
            results.append((verdict, f"ir/sum/{supply}", f"{levels['partition'][supply]:.3f}% in the partition "
                            f"and {levels['top'][supply]:.3f}% at the top, {total:.3f}% (at most {args.limit:g}%)"))

    for verdict, item, text in results:
        print(f"{verdict:4} {item:24} {text}")
    failed = not any(item.startswith("ir/sum/") for _, item, _ in results) or \
        any(verdict == "FAIL" for verdict, _, _ in results)
    print(f"IR SHARES {'FAIL' if failed else 'PASS'}: static drop of partition and top added per supply")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
