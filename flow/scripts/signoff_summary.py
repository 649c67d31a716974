#!/usr/bin/env python3
"""Sign-off summary of both levels."""

import json
import sys

FIGURES = [
    "setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "clock_latency_ns",
    "core_area_um2", "utilisation_pct", "placed_cells", "logic_cells",
    "wire_length_um", "router_violations", "power_mw", "ir_drop_pct",
    "bench_mqps", "bench_latency_cycles", "bench_query_cycles", "bench_bist_cycles",
]


def summarize(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"{path}: no report ({error})")
        return False

    # print the verdict and the checks that did not pass
    print(f"{report['name']}: SIGNOFF {report['verdict']}")
    for name, check in report["checks"].items():
        if check["status"] == "pass":
            continue
        failed = [item for item in check["items"] if item["status"] != "pass"]
        print(f"  {check['status']:8s} {name}: {len(failed)} of {len(check['items'])} items")
        for item in failed[:5]:
            print(f"           {item['name']}: {item['text']}")

    # print the main figures
    figures = report.get("figures", {})
    for name in FIGURES:
        if name in figures:
            print(f"  figure   {name} = {figures[name]}")
    return report["verdict"] == "PASS"


def main():
    passed = [summarize(path) for path in sys.argv[1:]]
    print("summary: " + ("every level passed" if all(passed) else "not signed off"))
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
