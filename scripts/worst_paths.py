#!/usr/bin/env python3
"""Start, end, stages, slack and class of each path in an OpenSTA path report.

usage: worst_paths.py REPORT [COUNT]
"""
import re
import sys
from pathlib import Path


def fail(message):
    print(f"worst_paths: FAIL, {message}")
    sys.exit(1)


def kind(point, line):
    if "/" not in point:
        return "port"
    if "fakeram" in line:
        return "macro"
    if "ICG" in line:
        return "clock gate"
    return "register"


def parse(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = block.split("data arrival time")[0] if "data arrival time" in block else None
        if not end or not slack or arrival is None:
            fail(f"path from {start} is not complete in the report")
        end = end.group(1)
        lines = arrival.splitlines()
        start_line = next((index for index, line in enumerate(lines)
                           if re.search(rf"\s{re.escape(start)}(/\S+)? \(", line) or line.rstrip().endswith(f" {start} (in)")), None)
        if start_line is None:
            fail(f"startpoint {start} not found in its path")
        stages = 0
        start_kind = end_kind = None
        for line in lines[start_line:]:
            match = re.match(r"\s+(\d+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\^v] (\S+)", line)
            if match and "/" in match.group(2):
                stages += 1
        start_kind = kind(start, lines[start_line])
        end_line = next((line for line in lines if f" {end}/" in line or line.rstrip().endswith(f" {end} (out)")), "")
        end_kind = kind(end, end_line)
        paths.append((start, end, stages, float(slack.group(1)), f"{start_kind} to {end_kind}"))
    if not paths:
        fail("no path in the report")
    return paths


def main(arguments):
    if not arguments:
        fail("usage: worst_paths.py REPORT [COUNT]")
    report = Path(arguments[0])
    if not report.is_file():
        fail(f"{report} not found")
    count = int(arguments[1]) if len(arguments) > 1 else 5
    for start, end, stages, slack, path_class in parse(report.read_text())[:count]:
        print(f"{slack * 1000:+.1f} ps\t{stages} stages\t{path_class}\t{start} -> {end}")


if __name__ == "__main__":
    main(sys.argv[1:])
