#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tile_power.py    tile's passed run before the top's sign-off
# ----------------------------------------------------------------------

import hashlib
import json
import math
import os
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: tile_power.py TOP_CONFIG TILE_REPORT")
config_path, report_path = sys.argv[1:]


def refuse(reason):
    sys.exit(f"tile power: {reason}. The top's sign-off does not start.")


# Tile report
if not os.path.exists(report_path):
    refuse(f"{report_path} is missing, so the tile has no finished sign-off run")
try:
    with open(report_path) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    refuse(f"cannot read {report_path}: {error}")
if not isinstance(report, dict):
    refuse(f"cannot read {report_path}: not a sign-off report")

verdict = report.get("verdict")
if verdict != "PASS":
    refuse(f"{report_path} gives the verdict {verdict}, and only PASS is taken")

# A power of zero is what the top read from a tile folder that a new run
# had just emptied, so it is refused like a missing figure.
figures = report.get("figures")
if not isinstance(figures, dict) or "power_mw" not in figures:
    refuse(f"{report_path} has no figures.power_mw")
power = figures["power_mw"]
if isinstance(power, bool) or not isinstance(power, (int, float)) or not math.isfinite(power):
    refuse(f"figures.power_mw in {report_path} is {power!r}, not a number")
if power <= 0:
    refuse(f"figures.power_mw in {report_path} is {power}, not above zero")

# Tile GDS that the top's configuration names
tile = report.get("top")
try:
    with open(config_path, "rb") as file:
        config = tomllib.load(file)
except (OSError, ValueError) as error:
    refuse(f"cannot read {config_path}: {error}")
layouts = [macro.get("gds") for macro in config.get("macro", []) if macro.get("name") == tile]
if len(layouts) != 1 or not isinstance(layouts[0], str):
    refuse(f"{config_path} has no single [[macro]] {tile} with a gds")
layout_path = os.path.normpath(layouts[0])

try:
    with open(layout_path, "rb") as file:
        layout_hash = hashlib.sha256(file.read()).hexdigest()
except OSError as error:
    refuse(f"cannot hash the tile's GDS {layout_path}: {error}")

inputs = report.get("inputs")
if not isinstance(inputs, dict):
    inputs = {}
report_hashes = [value for key, value in inputs.items() if os.path.normpath(key) == layout_path]
if not report_hashes:
    refuse(f"{report_path} holds no hash of {layout_path}")
if report_hashes[0] != layout_hash:
    refuse(f"{report_path} was run on another {layout_path} "
           f"(sha256 {str(report_hashes[0])[:12]} in the report, {layout_hash[:12]} on disk)")

print(f"tile power: {report_path} passed at {power:.2f} mW on {layout_path} ({layout_hash[:12]})")
