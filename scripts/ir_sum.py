#!/usr/bin/env python3
import argparse
import json
import re
import sys


def rail_drops(report_path):
    with open(report_path) as report:
        checks = json.load(report)["checks"]
    drops = {}
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item["text"])
        if not value:
            raise ValueError(f"{report_path}: unread drop item '{item['text']}'")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{report_path}: no drop item in the ir check")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        slice_drops = rail_drops(args.slice_report)
        top_drops = rail_drops(args.top_report)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL IR of slice and top: cannot run, {error}")
        return 2
    if set(slice_drops) != set(top_drops):
        print(f"FAIL IR of slice and top: rails differ, {sorted(slice_drops)} and {sorted(top_drops)}")
        return 2

    over = []
    print("rail  slice %   top %   sum %")
    for rail in sorted(slice_drops):
        total = slice_drops[rail] + top_drops[rail]
        print(f"{rail:4} {slice_drops[rail]:8.3f} {top_drops[rail]:7.3f} {total:7.3f}")
        if total > args.limit_pct:
            over.append(rail)
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict} IR of slice and top: {len(over)} of {len(slice_drops)} rails over {args.limit_pct} %")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
