#!/usr/bin/env python3
"""Print the worst path of a sign-off timing report as a short excerpt.

usage: worst_paths.py REPORT [STAGES]

The excerpt gives the start and end points, the slack and the STAGES largest
delays along the data path (3 unless given). It exits with status 1 when the
report holds no path with a slack.
"""

import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if slack:
            yield float(slack.group(1)), block


def stages(block, start):
    # the data path begins at the start point's clock pin, or at the port itself
    rows = []
    launched = False
    arrival = block.split("data arrival time")[0]
    for line in arrival.splitlines():
        match = re.match(r"^\s*(?:\d+\s+)?(?:[0-9.]+\s+)?[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)", line)
        if not match:
            continue
        pin = match.group(4)
        if not launched:
            launched = pin == start or pin.startswith(start + "/")
            if not launched or pin != start:
                continue
        rows.append((float(match.group(1)), pin, match.group(5)))
    return rows


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 3
    with open(sys.argv[1]) as report:
        found = list(paths(report.read()))
    if not found:
        print(f"worst_paths: no path with a slack in {sys.argv[1]}")
        sys.exit(1)
    slack, block = min(found, key=lambda item: item[0])
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    print(f"start  {start}")
    print(f"end    {end}")
    print(f"slack  {slack * 1000:.1f} ps")
    for delay, pin, cell in sorted(stages(block, start), reverse=True)[:count]:
        print(f"stage  {delay * 1000:6.1f} ps  {pin} ({cell})")


if __name__ == "__main__":
    main()
