#!/usr/bin/env python3
"""Changed points of the ECO from eqcheck's report of a run with search: points.

Prints one point a line, as the new netlist names it: INSTANCE:data for a
register's next state, INSTANCE:PIN for a macro pin, or the port.
"""
import json
import sys


def main():
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    code = report.get("exit_code")
    if code == 0:
        return 0
    diagnosis = report.get("diagnosis") or {}
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if code != 2 or not reasons:
        print("eco_points: eqcheck gave no list of points (%s): %s" % (report.get("verdict"), report.get("why")),
              file=sys.stderr)
        return 1
    if diagnosis.get("undecided") or diagnosis.get("open") or diagnosis.get("unmatched"):
        print("eco_points: eqcheck left points undecided or registers unpaired", file=sys.stderr)
        return 1
    names = sorted({entry["candidate"] for entry in diagnosis.get("failing", [])})
    if not names or len(names) != reasons[0].get("objects_count"):
        print("eco_points: the report lists %d of %s points" % (len(names), reasons[0].get("objects_count")),
              file=sys.stderr)
        return 1
    for name in names:
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
