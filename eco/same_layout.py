#!/usr/bin/env python3
# ----------------------------------------------------------------------
# same_layout.py    sign-off run read this layout
# ----------------------------------------------------------------------

import hashlib
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: same_layout.py REPORT_JSON LAYOUT_DEF")
report_path, layout_path = sys.argv[1:]

try:
    with open(report_path) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    sys.exit(f"same_layout: no readable sign-off report {report_path}: {error}")

try:
    with open(layout_path, "rb") as file:
        layout_hash = hashlib.sha256(file.read()).hexdigest()
except OSError as error:
    sys.exit(f"same_layout: no layout {layout_path}: {error}")

inputs = report.get("inputs")
if not isinstance(inputs, dict) or layout_path not in inputs:
    sys.exit(f"same_layout: {report_path} names no input {layout_path}")
if inputs[layout_path] != layout_hash:
    sys.exit(f"same_layout: {report_path} was run on another {layout_path}; run its sign-off again")
print(f"same_layout: {report_path} read {layout_path}")
