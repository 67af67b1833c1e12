"""One line of figures from an equivalence report."""

import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    print("no report")
    sys.exit(0)

comparison = report.get("comparison") or {}
designs = report.get("designs") or [{}]
points = designs[0].get("compare_points") or {}
counted = report.get("counted") or {}
resources = report.get("resources") or {}
print(
    f"{report.get('verdict')} (exit {report.get('exit_code')}): "
    f"{comparison.get('compare_points_compared')} of {points.get('collected')} points compared "
    f"({counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} box pins), "
    f"stores {counted.get('stores')}, dropped {counted.get('instances_dropped')}, "
    f"differences {comparison.get('differences_found')}, "
    f"{resources.get('wall_s', 0):.0f} s, {resources.get('peak_rss_mb', 0)} MB"
)
