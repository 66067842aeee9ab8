#!/usr/bin/env python3
import pathlib
import re
import sys


def main():
    logs = sorted(pathlib.Path(sys.argv[1]).glob("[0-9]_*.log"))
    if not logs:
        sys.exit(f"{sys.argv[1]}: no stage logs")
    print(f"{'stage':24s} {'wall (s)':>9s} {'cpu (s)':>9s} {'memory (MB)':>12s}")
    for log in logs:
        text = log.read_text(errors="replace")
        match = re.search(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\. CPU time: user ([\d.]+) sys ([\d.]+)"
                          r".*?Peak memory: (\d+)KB", text)
        if not match:
            print(f"{log.stem:24s} {'no time':>9s}")
            continue
        hours, minutes, seconds = int(match[1] or 0), int(match[2]), float(match[3])
        wall = hours * 3600 + minutes * 60 + seconds
        cpu = float(match[4]) + float(match[5])
        print(f"{log.stem:24s} {wall:9.1f} {cpu:9.1f} {int(match[6]) / 1024:12.0f}")


if __name__ == "__main__":
    main()
