#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_flow_gate.py    Fail on findings of the flow gate reports
# ------------------------------------------------------------------------------

import argparse
import re
import sys

CHECKS = ["sdc", "setup", "placement", "macros", "supply"]
SHOWN  = 8


def read_report(path):
    findings = []
    ran = None
    constraints = "?"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return constraints, [f"report: {error}"]
    for line in lines:
        if line.startswith("constraints "):
            constraints = line.split(" ", 1)[1]
        elif line.startswith("checks ran: "):
            ran = line.split(": ", 1)[1].split()
        elif re.match(r"^(%s): " % "|".join(CHECKS), line):
            findings.append(line)
        elif line.strip():
            findings.append(f"report: unexpected line: {line}")
    if ran is None:
        findings.append("report: the gate stopped before its last check")
    else:
        for check in CHECKS:
            if check not in ran:
                findings.append(f"report: check {check} did not run")
    return constraints, findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    total = 0
    for path in args.reports:
        constraints, findings = read_report(path)
        counts = {check: 0 for check in CHECKS + ["report"]}
        for finding in findings:
            counts[finding.split(":", 1)[0]] += 1
        summary = ", ".join(f"{check} {count}" for check, count in counts.items())
        print(f"{path} ({constraints}): {summary}")
        for check in counts:
            listed = [finding for finding in findings if finding.startswith(check + ":")]
            for finding in listed[:SHOWN]:
                print(f"  {finding}")
            if len(listed) > SHOWN:
                print(f"  {check}: {len(listed) - SHOWN} more in {path}")
        total += len(findings)

    print(f"flow gate: {'FAIL' if total else 'PASS'}, {total} findings")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
