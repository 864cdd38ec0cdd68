#!/usr/bin/env python3
import argparse
import json
import math
import sys
from pathlib import Path

# The specification's 3% static drop is shared between the levels, whose drops add.
LIMIT_PCT = 3.0

LEVELS = {
    "bipred_lane": Path("build/signoff/bipred_lane/report.json"),
    "bipred": Path("build/signoff/bipred/report.json"),
}


def figure(path):
    if not path.is_file():
        raise ValueError(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not JSON: {error}")
    value = (report.get("figures") or {}).get("ir_drop_pct")
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        status = ((report.get("checks") or {}).get("ir") or {}).get("status", "not run")
        raise ValueError(f"{path} gives no ir_drop_pct figure (check ir: {status})")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="sum of the static IR drop of the lane and the top")
    parser.add_argument("--lane", type=Path, default=LEVELS["bipred_lane"], help="the lane's report.json")
    parser.add_argument("--top", type=Path, default=LEVELS["bipred"], help="the top's report.json")
    arguments = parser.parse_args()
    drops = {}
    missing = []
    for name, path in (("bipred_lane", arguments.lane), ("bipred", arguments.top)):
        try:
            drops[name] = figure(path)
            print(f"  {name:<12} {drops[name]:6.3f} %  {path}")
        except ValueError as error:
            missing.append(str(error))
            print(f"  {name:<12} {'none':>6}    {error}")
    if missing:
        print(f"ir_sum: FAIL, cannot run: {'; '.join(missing)}")
        return 1
    total = sum(drops.values())
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    parts = " + ".join(f"{drops[name]:.3f}" for name in drops)
    print(f"ir_sum: {verdict}, lane and top drops add to {parts} = {total:.3f} % (at most {LIMIT_PCT:g} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
