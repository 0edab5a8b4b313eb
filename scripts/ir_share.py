#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The lane's and the top's static drops add, and their sum on each rail is held to the
# specification's 2%.
TOTAL_LIMIT_PCT = 2.0

LEVELS = (("lane", "pim_lane"), ("top", "valongo_pim"))

# One item of the sign-off ir check, for example "0.41234 % (at most 0.5), 3.2 mV at u_x (10, 20)"
DROP_TEXT = re.compile(r"^([-+]?[0-9][0-9.]*(?:[eE][-+]?[0-9]+)?) % \(at most ")


class Unmeasured(Exception):
    pass


def level_limit(design):
    path = ROOT / "signoff" / f"{design}.limits.toml"
    try:
        with open(path, "rb") as stream:
            return float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Unmeasured(f"no ir_drop_pct limit in {path}: {error}")


def drops(path, design):
    """Drop per supply net in percent, from one level's sign-off report."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unmeasured(f"{path} can't be read: {error}")
    if report.get("name") != design:
        raise Unmeasured(f"{path} is the report of {report.get('name')!r}, not {design}")
    if report.get("early"):
        raise Unmeasured(f"{path} is an early run, which has no ir check")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Unmeasured(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")

    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].removeprefix("drop/")
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Unmeasured(f"{path} gives no drop for {net}: {item.get('text', '')!r}")
        found[net] = float(match.group(1))
    if not found:
        raise Unmeasured(f"{path} has no drop item in its ir check")

    # The check records its worst drop only when every supply net was analysed.
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    worst = figure.get("value") if isinstance(figure, dict) else None
    if not isinstance(worst, (int, float)):
        raise Unmeasured(f"{path} has no ir_drop_pct figure, so some supply net was not analysed")
    if abs(worst - max(found.values())) > 1e-4 * max(1.0, abs(worst)):
        raise Unmeasured(f"{path} gives ir_drop_pct {worst} but its worst net drop is {max(found.values())}")
    return found


def main():
    parser = argparse.ArgumentParser(description="IR-drop split between the lane and the top")
    parser.add_argument("--lane", default=str(ROOT / "build/signoff/pim_lane/report.json"))
    parser.add_argument("--top", default=str(ROOT / "build/signoff/valongo_pim/report.json"))
    args = parser.parse_args()

    failures = 0

    def verdict(name, ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failures += not ok

    levels = {}
    for label, design in LEVELS:
        try:
            limit = level_limit(design)
            levels[label] = (drops(getattr(args, label), design), limit)
        except Unmeasured as error:
            verdict(label, False, str(error))

    for label, (found, limit) in levels.items():
        for net, value in sorted(found.items()):
            verdict(f"{label} {net}", value <= limit, f"{value:.4g}% (at most {limit:g}%)")

    if len(levels) == len(LEVELS):
        lane, top = levels["lane"][0], levels["top"][0]
        for net in sorted(lane.keys() ^ top.keys()):
            verdict(f"sum {net}", False, f"measured only in the {'lane' if net in lane else 'top'}")
        for net in sorted(lane.keys() & top.keys()):
            total = lane[net] + top[net]
            verdict(f"sum {net}", total <= TOTAL_LIMIT_PCT,
                    f"lane {lane[net]:.4g}% + top {top[net]:.4g}% = {total:.4g}% (at most {TOTAL_LIMIT_PCT:g}%)")

    if failures:
        print(f"FAIL ir_share: {failures} of the lines above failed")
        return 1
    print("PASS ir_share: every rail within its share at both levels and in sum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
