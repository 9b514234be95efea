#!/usr/bin/env python3
"""Prints the sign-off figures that the integration notes quote, from a report.json."""
import json
import os
import re
import sys

FIGURES = [
    "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
    "macro_power_mw", "leakage_power_mw", "workload_ns", "workload_energy_nj",
    "clock_arrival_clk_func_SS_ns", "clock_arrival_clk_func_TT_ns", "clock_arrival_clk_func_FF_ns",
    "clock_arrival_pclk_func_SS_ns", "clock_arrival_pclk_func_TT_ns", "clock_arrival_pclk_func_FF_ns",
    "setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns",
    "drc_violations", "drc_stock_markers",
] + [f"wire_length_M{layer}_um" for layer in range(1, 10)]

ITEMS = {
    "ir": ["drop/VDD", "drop/VSS"],
    "clocks": [f"port_skew/func/{corner}/{clock}" for corner in ("SS", "TT", "FF") for clock in ("clk", "pclk")],
    "slack": ["output_setup/func/SS"],
    "routing": ["opens", "top_layer", "top_supply_layer"],
    "lvs": ["shorts", "opens"],
}

NOTES = ["ir", "power", "drc", "lvs"]


def main():
    if len(sys.argv) != 2:
        print("usage: integration_signoff.py REPORT_JSON")
        return 1
    try:
        with open(sys.argv[1]) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        print(f"integration: {sys.argv[1]}: {error}")
        return 1

    print(f"signoff: verdict {report.get('verdict')}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    for name in FIGURES:
        if name in figures:
            print(f"figure: {name} {figures[name]:.6g}")

    checks = report.get("checks", {})
    for check, names in ITEMS.items():
        items = {item["name"]: item for item in checks.get(check, {}).get("items", [])}
        for name in names:
            if name in items:
                print(f"item: {check}:{name} {items[name]['status']}: {items[name]['text']}")
            else:
                missing.append(f"{check}:{name}")
    for check in NOTES:
        for note in checks.get(check, {}).get("notes", []):
            print(f"note: {check}: {note}")

    # the supply of the ir check stands only in its solver's log
    log = os.path.join(os.path.dirname(sys.argv[1]), "ir", "VDD.log")
    try:
        with open(log) as file:
            found = re.search(r"^Supply voltage\s*:\s*(\S+) V", file.read(), re.MULTILINE)
    except OSError:
        found = None
    if found:
        print(f"supply: VDD {float(found.group(1)):.3f} V")
    else:
        missing.append(f"supply voltage in {log}")

    if missing:
        print(f"integration: missing from the report: {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
