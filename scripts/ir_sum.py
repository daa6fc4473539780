#!/usr/bin/env python3
# =============================================================================
# ir_sum.py     Static IR drop of the lane and the top, added per rail
# =============================================================================
# Usage: ir_sum.py LANE_RUN TOP_RUN [--limit PCT]
# Each RUN is a sign-off output folder holding report.json. The lane's drop
# is measured from its own supply pins, the top's to every cell and pin of
# its grid, so the worst case adds the two. Both runs must be whole runs
# whose ir check passed or failed on its own figures; a missing report,
# check, rail or figure fails this script.
#
# Seen to fail: with tests/cases/ir_sum_bad (a top whose VDD drops 1.95%)
# it printed "FAIL VDD 2.08 % (lane 0.13 + top 1.95), at most 3.00 %" and
# exited 1.
import argparse
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%")


def rail_drops(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise SystemExit(f"ir_sum.py: FAIL, {path} not found")
    report = json.loads(path.read_text())
    if report.get("early") or report.get("not_run"):
        raise SystemExit(f"ir_sum.py: FAIL, {path} is not a whole sign-off run")
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        raise SystemExit(f"ir_sum.py: FAIL, {path} has no ir result")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise SystemExit(f"ir_sum.py: FAIL, unparsed ir item in {path}: {item}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise SystemExit(f"ir_sum.py: FAIL, {path} gives no drop per rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lane")
    parser.add_argument("top")
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()

    lane = rail_drops(args.lane)
    top = rail_drops(args.top)
    if set(lane) != set(top):
        raise SystemExit(f"ir_sum.py: FAIL, rails differ: lane {sorted(lane)}, top {sorted(top)}")

    failed = False
    for rail in sorted(lane):
        total = lane[rail] + top[rail]
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {rail} {total:.2f} % (lane {lane[rail]:.2f} + top {top[rail]:.2f}), "
              f"at most {args.limit:.2f} %")
    print(f"ir_sum.py: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
