#!/usr/bin/env python3
"""Compares the read-back tables of the hand-off views (views_timing.tcl)."""
import csv
import sys
from pathlib import Path

SDC_TOLERANCE_PS = 1.0
MODEL_TOLERANCE_PS = 2.0
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
GROUPS = ("smp_in", "smp_out", "pri_in", "pri_out", "ext_in", "ext_out", "wdb_in", "wdb_out",
          "apb_in", "apb_out", "scan_in", "scan_out", "reset_in", "reg2reg")
CHECKS = ("setup", "hold")

# set_false_path -hold on the raw resets in both modes
NO_PATH = {("reset_in", "hold")}


def read_table(path):
    rows = {}
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        if next(reader, None) != ["group", "check", "slack_ps", "figure_ps", "start", "end"]:
            raise ValueError(f"{path}: unexpected header")
        for row in reader:
            if len(row) < 3:
                raise ValueError(f"{path}: short row {row}")
            group, check, slack = row[:3]
            if slack in ("none", "model"):
                rows[group, check] = (slack, None, "", "")
            elif slack == "untimed":
                rows[group, check] = (slack, float(row[3]), row[4], "")
            else:
                figure = float(row[3]) if row[3] else None
                rows[group, check] = (float(slack), figure, row[4], row[5])
    return rows


def number(value):
    return f"{value:.2f}" if isinstance(value, float) else value


def main(reports):
    failures = []
    lines = []

    def table(title, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        lines.append(title)
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
        for row in rows:
            lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
        lines.append("")

    def load(name):
        path = reports / f"{name}.tsv"
        try:
            return read_table(path)
        except (OSError, ValueError) as error:
            failures.append(f"{name}: cannot read ({error})")
            return None

    # hand-off SDC against the flow's SDC, flat
    for mode in MODES:
        for corner in CORNERS:
            flow = load(f"flat_{mode}_{corner}_flow")
            handoff = load(f"flat_{mode}_{corner}_handoff")
            if flow is None or handoff is None:
                continue
            rows = []
            for group in GROUPS:
                for check in CHECKS:
                    key = (group, check)
                    if key not in flow or key not in handoff:
                        failures.append(f"sdc {mode} {corner} {group} {check}: missing")
                        continue
                    before, after = flow[key][0], handoff[key][0]
                    difference = ""
                    if key in NO_PATH:
                        verdict = "no path" if before == after == "none" else "FAIL"
                    elif isinstance(before, float) and isinstance(after, float):
                        difference = after - before
                        verdict = "ok" if abs(difference) <= SDC_TOLERANCE_PS else "FAIL"
                    elif before == after == "untimed":
                        # no timed path in OpenSTA: the worst input arrival stands in
                        before, after = flow[key][1], handoff[key][1]
                        difference = after - before
                        verdict = "arrival ok" if abs(difference) <= SDC_TOLERANCE_PS else "FAIL"
                    else:
                        verdict = "FAIL"
                    if verdict == "FAIL":
                        failures.append(f"sdc {mode} {corner} {group} {check}: flow {before}, hand-off {after}")
                    rows.append((group, check, number(before), number(after), number(difference), verdict))
            table(f"Hand-off SDC read back, {mode} at {corner.upper()}: worst slack (ps)",
                  ("group", "check", "flow SDC", "hand-off SDC", "difference", "result"), rows)

    # timing model against the flat block, both under the hand-off SDC
    for corner in CORNERS:
        flat = load(f"flat_func_{corner}_handoff")
        model = load(f"model_func_{corner}")
        if flat is None or model is None:
            continue
        rows = []
        for group in GROUPS:
            if group == "reg2reg":
                continue
            figure = "clock-to-output" if group.endswith("_out") else "requirement"
            for check in CHECKS:
                key = (group, check)
                if key not in flat or key not in model:
                    failures.append(f"model {corner} {group} {check}: missing")
                    continue
                flat_slack, flat_figure = flat[key][:2]
                model_slack, model_figure = model[key][:2]
                if key in NO_PATH:
                    verdict = "no path" if flat_slack == model_slack == "none" else "FAIL"
                    optimism = ""
                elif isinstance(flat_slack, float) and isinstance(model_slack, float):
                    optimism = model_slack - flat_slack
                    verdict = "ok" if optimism <= MODEL_TOLERANCE_PS else "FAIL"
                else:
                    optimism = ""
                    verdict = "FAIL"
                if verdict == "FAIL":
                    failures.append(f"model {corner} {group} {check}: flat {flat_slack}, model {model_slack}")
                rows.append((group, check, figure, number(flat_figure) if flat_figure is not None else "",
                             number(model_figure) if model_figure is not None else "",
                             number(flat_slack), number(model_slack), number(optimism), verdict))
        table(f"Timing model itd_{corner} (itd_{corner}_min early) against the flat block, func at {corner.upper()} (ps)",
              ("group", "check", "figure", "flat", "model", "flat slack", "model slack", "optimism", "result"),
              rows)

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("views check: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    (reports / "views_check.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: compare_views.py REPORTS")
    sys.exit(main(Path(sys.argv[1])))
