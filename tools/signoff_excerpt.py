#!/usr/bin/env python3
"""Short excerpt of a sign-off report for a run record: verdict, each check's state, its failed
items, and the slack and electrical items in full."""
import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: signoff_excerpt.py build/signoff/NAME/report.json")
with open(sys.argv[1]) as handle:
    report = json.load(handle)
print(f"verdict: {report['verdict']}")
for name, check in report["checks"].items():
    print(f"{check['status']:6} {name} ({check.get('seconds', 0):.0f} s)")
    for item in check.get("items", []):
        if item["status"] != "pass" or name in ("slack", "electrical"):
            print(f"         {item['status']:5} {item['name']}: {item['text']}")
    for note in check.get("notes", []):
        print(f"         note: {note}")
figures = report.get("figures", {})
for key in sorted(figures):
    if key.startswith(("setup_slack", "hold_slack", "clock_skew", "timed_endpoints")):
        print(f"figure {key} = {figures[key]}")
