#!/usr/bin/env python3
"""Bench runs that must fail, and only those"""

import argparse
import fnmatch
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run with the bench check")
parser.add_argument("--expect", required=True, help="patterns of the runs that must fail, space separated")
args = parser.parse_args()
patterns = args.expect.split()

# Read the bench items
try:
    checks = json.load(open(args.report))["checks"]
    items = checks["bench"]["items"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"bench-misses: FAIL no bench items in {args.report} ({error})")
runs = [item for item in items if item["name"].startswith("run/")]
if not runs:
    sys.exit(f"bench-misses: FAIL no bench runs in {args.report}")

# Compare each run with what it must give
problems = []
for item in runs:
    expected = any(fnmatch.fnmatch(item["name"], pattern) for pattern in patterns)
    failed = item["status"] != "pass"
    print(f"bench-misses: {item['name']}: {item['status']} ({'must fail' if expected else 'must pass'})")
    if failed:
        print(f"bench-misses:   {item['text'][:400]}")
    if expected != failed:
        problems.append(item["name"])
for pattern in patterns:
    if not any(fnmatch.fnmatch(item["name"], pattern) for item in runs):
        problems.append(f"no run matches {pattern}")
if problems:
    sys.exit(f"bench-misses: FAIL {', '.join(problems)}")
print(f"bench-misses: PASS the runs that match {args.expect} fail, and only those")
