#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PATH = re.compile(r"^Startpoint: (?P<start>\S+).*?^Endpoint: (?P<end>\S+).*?^Path Group: (?P<group>\S+).*?"
                  r"^\s+(?P<slack>-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", re.S | re.M)


# worst path of one report, with its last lines of arrival
def worst(report):
    text = report.read_text()
    paths = []
    for match in PATH.finditer(text):
        body = match.group(0).splitlines()
        arrival = [line for line in body if line.strip().endswith("data arrival time")]
        paths.append((float(match.group("slack")), match, body, arrival))
    if not paths:
        sys.exit(f"error: no path with a slack in {report}")
    return min(paths, key=lambda path: path[0])


parser = argparse.ArgumentParser()
parser.add_argument("--timing", required=True, help="the timing folder of a signoff run")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
parser.add_argument("--lines", type=int, default=4, help="path lines before the arrival time")
arguments = parser.parse_args()

for mode in arguments.modes:
    for corner in arguments.corners:
        for check in ("setup", "hold"):
            report = Path(arguments.timing) / mode / corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"error: {report} is missing")
            slack, match, body, arrival = worst(report)
            print(f"{mode} {corner} {check}: slack {slack:+.3f} ns, group {match.group('group')}")
            print(f"  from {match.group('start')}")
            print(f"  to   {match.group('end')}")
            end = next(index for index, line in enumerate(body) if line.strip().endswith("data arrival time"))
            for line in body[max(0, end - arguments.lines):end + 1]:
                print("  " + line.rstrip())
            print()
