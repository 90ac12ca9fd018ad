#!/usr/bin/env python3
"""Worst setup and hold slack by mode and corner, from a sign-off run's report.json.

Usage: slack_table.py REPORT_JSON [--output FILE]

Reads the slack check's items (setup/MODE/CORNER and hold/MODE/CORNER) and writes one table row a
mode and corner. It formats the run's own figures and judges nothing: the verdicts are the run's.
Fails when the report has no slack check or no setup or hold item.
"""
import argparse
import json
import re
import sys

KINDS = ("setup", "hold")
SLACK_TEXT = re.compile(r"^(?P<slack>-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least 0\), (?P<path>[^;]+)(?:; (?P<misses>.*))?$")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--output")
    return parser.parse_args()


def slack_items(report):
    checks = report.get("checks", {})
    if "slack" not in checks:
        sys.exit("slack_table: the report has no slack check")
    rows = {}
    for item in checks["slack"].get("items", []):
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in KINDS:
            continue
        kind, mode, corner = parts
        match = SLACK_TEXT.match(item["text"])
        if not match:
            sys.exit(f"slack_table: unparsed item text: {item['name']}: {item['text']}")
        rows[(mode, corner, kind)] = (float(match["slack"]), item["status"], match["path"], match["misses"] or "")
    if not rows:
        sys.exit("slack_table: no setup or hold item in the slack check")
    return rows


def table_lines(report, rows):
    lines = [f"# worst setup and hold slack by mode and corner; written by scripts/slack_table.py from the "
             f"report of sign-off run '{report.get('name', '?')}' (verdict {report.get('verdict', '?')})",
             f"{'kind':6} {'mode':8} {'corner':18} {'slack_ns':>9} {'status':6} path; misses"]
    for (mode, corner, kind), (slack, status, path, misses) in sorted(rows.items()):
        tail = f"; {misses}" if misses else ""
        lines.append(f"{kind:6} {mode:8} {corner:18} {slack:9.3f} {status:6} {path}{tail}")
    return lines


def main():
    args = parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    text = "\n".join(table_lines(report, slack_items(report))) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
