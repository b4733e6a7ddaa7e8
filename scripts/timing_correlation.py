#!/usr/bin/env python3
"""Worst setup and hold slack of the flow's last ECO reports against the sign-off run's, per mode and corner."""
import json
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: timing_correlation.py ECO_REPORT SIGNOFF_REPORT_JSON")
eco_report, signoff_json = sys.argv[1:]

# Flow: the sections written after the ECO, one per corner
flow = {}
section = None
for line in open(eco_report):
    heading = re.match(r"After the ECO at (\w+), sign-off's extraction", line)
    if heading:
        section = heading.group(1)
        continue
    if section is None:
        continue
    row = re.match(r"^(\S+)\s+(setup|hold)\s+(-?[\d.]+)\s", line)
    if row:
        scene, check, slack = row.groups()
        mode, _, corner = scene.rpartition("_")
        flow[(mode or "func", corner, check)] = float(slack)
    elif line.startswith("scene") and "clock" in line:
        section = None
if not flow:
    sys.exit(f"{eco_report}: no section 'After the ECO at CORNER'")

# Sign-off: its figures setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns
figures = json.load(open(signoff_json)).get("figures", {})
signoff = {}
for name, value in figures.items():
    parts = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", name)
    if parts:
        check, mode, corner = parts.groups()
        signoff[(mode, corner, check)] = 1000.0 * float(value)
if not signoff:
    sys.exit(f"{signoff_json}: no slack figure by mode and corner")

print(f"{'mode':8} {'corner':6} {'check':6} {'flow ps':>9} {'sign-off ps':>12} {'difference':>11}")
missing = 0
for key in sorted(flow):
    if key not in signoff:
        print(f"{key[0]:8} {key[1]:6} {key[2]:6} {flow[key]:9.1f} {'-':>12} {'-':>11}")
        missing += 1
        continue
    print(f"{key[0]:8} {key[1]:6} {key[2]:6} {flow[key]:9.1f} {signoff[key]:12.1f} {flow[key] - signoff[key]:11.1f}")
sys.exit(1 if missing else 0)
