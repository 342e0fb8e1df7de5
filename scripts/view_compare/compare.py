#!/usr/bin/env python3
"""Compares the view and flat reports of one corner and fails where the view is kinder than flat."""

import argparse
import os
import sys

TOLERANCE_PS = 1.0
SECTIONS = ["Inputs", "Clock reference", "Rows", "Run"]
CLASSES = ["link", "cfg", "weight", "weight_credit", "interval_start", "rate", "part_ready", "drop", "scan_in", "scan_out", "rst_n"]
ROWS = ["north", "south"]
CHECKS = ["setup", "hold"]
COLUMNS = ["class", "row", "check", "pins", "slack", "startpoint", "endpoint", "reference", "launch", "capture"]


class ReportError(Exception):
    pass


def read_report(path, side, corner):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines or lines[-1] != f"view_compare side={side} corner={corner} rows={len(CLASSES) * len(ROWS) * len(CHECKS)} done":
        raise ReportError(f"{path} has no closing line for side {side} at {corner}")

    sections = {}
    current = None
    for line in lines[1:-1]:
        if line in SECTIONS:
            current = line
            sections[current] = []
        elif line and current is None:
            raise ReportError(f"{path}: line outside a section: {line}")
        elif line:
            sections[current].append(line.split("\t"))
    for name in SECTIONS:
        if not sections.get(name):
            raise ReportError(f"{path} has no section '{name}'")

    references = {}
    mean = None
    for fields in sections["Clock reference"]:
        if fields[0] == "mean_clock_arrival" and len(fields) == 3:
            mean = float(fields[2])
        elif fields[0] == "reference" and len(fields) == 4:
            references[fields[1]] = (fields[2], fields[3])
        else:
            raise ReportError(f"{path}: clock reference line not understood: {' '.join(fields)}")
    if mean is None:
        raise ReportError(f"{path} gives no mean clock arrival")

    header, *body = sections["Rows"]
    if header != COLUMNS:
        raise ReportError(f"{path}: the rows have the columns {header}")
    rows = {}
    for fields in body:
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{path}: row not understood: {' '.join(fields)}")
        row = dict(zip(COLUMNS, fields))
        rows[(row["class"], row["row"], row["check"])] = row
    return {"mean": mean, "references": references, "rows": rows,
            "inputs": {fields[0]: fields[1] for fields in sections["Inputs"] if len(fields) == 2}}


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def compare(corner, view_path, flat_path, out_path):
    problems = []
    view = read_report(view_path, "view", corner)
    flat = read_report(flat_path, "flat", corner)

    # short names of the reference pins, for the table
    tags = {}
    legend = []
    for side, report in (("view", view), ("flat", flat)):
        for pin, (early, late) in sorted(report["references"].items()):
            if pin not in tags:
                tags[pin] = f"R{len(tags) + 1}"
            legend.append(f"{tags[pin]} ({side}) {pin}: early {early} ps, late {late} ps")

    rows = []
    kinder = []
    for name in CLASSES:
        for row_name in ROWS:
            for check in CHECKS:
                key = (name, row_name, check)
                view_row = view["rows"].get(key)
                flat_row = flat["rows"].get(key)
                if view_row is None or flat_row is None:
                    problems.append(f"{name} {row_name} {check}: missing from the {'view' if view_row is None else 'flat'} report")
                    continue
                if view_row["pins"] != flat_row["pins"]:
                    problems.append(f"{name} {row_name}: {view_row['pins']} pins in the view, {flat_row['pins']} flat")
                view_slack = number(view_row["slack"])
                flat_slack = number(flat_row["slack"])
                if view_slack is None or flat_slack is None:
                    problems.append(f"{name} {row_name} {check}: no timed path (view {view_row['slack']}, flat {flat_row['slack']})")
                    difference = "-"
                else:
                    difference = view_slack - flat_slack
                line = [name, row_name, corner, check, view_row["slack"], flat_row["slack"],
                        difference if difference == "-" else f"{difference:+.2f}",
                        tags.get(view_row["reference"], "-"), tags.get(flat_row["reference"], "-"),
                        view_row["launch"], flat_row["launch"], view_row["capture"], flat_row["capture"]]
                rows.append(line)
                if difference != "-" and difference > TOLERANCE_PS:
                    kinder.append(line)

    header = ["class", "row", "corner", "check", "view", "flat", "view-flat", "ref view", "ref flat",
              "launch view", "launch flat", "capture view", "capture flat"]
    text = [f"Partition views against flat timing at {corner}, slack and latency in ps",
            "",
            f"view: {view_path}",
            f"flat: {flat_path}",
            f"mean clock arrival of clk: view {view['mean']:.2f} ps, flat {flat['mean']:.2f} ps",
            ""]
    text += legend
    text += ["", table(header, rows), ""]
    if kinder:
        text.append(f"The view is kinder than flat by more than {TOLERANCE_PS:.1f} ps in {len(kinder)} rows:")
        text.append("")
        text.append(table(header, kinder))
        text.append("")
    for problem in problems:
        text.append(f"FAIL: {problem}")
    result = "FAIL" if kinder or problems else "PASS"
    text.append(f"view_compare corner={corner} result={result} rows={len(rows)} kinder={len(kinder)} problems={len(problems)}")
    output = "\n".join(text) + "\n"
    with open(out_path, "w") as file:
        file.write(output)
    print(output, end="")
    return result == "PASS", rows, kinder


def plant(source, target, pin, check, kinder_ps):
    """Writes a copy of a view whose setup or hold arcs at one pin are kinder by kinder_ps."""
    with open(source) as file:
        lines = file.readlines()
    header = f'pin("{pin}")'
    changed = 0
    inside_pin = False
    inside_setup = False
    for index, line in enumerate(lines):
        words = line.strip()
        if words.startswith("pin(") or words.startswith("bus("):
            inside_pin = words.startswith(header)
            inside_setup = False
        elif inside_pin and words.startswith("timing_type"):
            inside_setup = words.startswith(f"timing_type : {check}_")
        elif inside_pin and inside_setup and words.startswith("values("):
            values = [float(value) for value in words[len('values("'):words.index('")')].split(",")]
            lowered = ", ".join(f"{value - kinder_ps:.5f}" for value in values)
            lines[index] = line.replace(words, f'values("{lowered}");')
            changed += 1
    if not changed:
        raise ReportError(f"{source} has no {check} arc at pin {pin}")
    with open(target, "w") as file:
        file.write(f"/* {os.path.basename(__file__)} plant: the {check} arcs of {pin} made {kinder_ps:g} ps kinder */\n")
        file.writelines(lines)
    print(f"plant: {changed} {check} values of {pin} lowered by {kinder_ps:g} ps in {target}")


def judge_fault(corner, clean_path, fault_path, flat_path, out_path, name, check, kinder_ps):
    """Passes when the planted class's rows pass with the clean view and fail with the faulty one."""
    clean = read_report(clean_path, "view", corner)
    flat = read_report(flat_path, "flat", corner)
    faulty = read_report(fault_path, "view", corner)
    passed, rows, kinder = compare(corner, fault_path, flat_path, out_path)
    problems = []
    if passed:
        problems.append("the comparison passed a view with a planted arc")
    flagged = {(line[0], line[1], line[3]) for line in kinder}
    for row_name in ROWS:
        key = (name, row_name, check)
        clean_slack = number(clean["rows"][key]["slack"])
        fault_slack = number(faulty["rows"][key]["slack"])
        flat_slack = number(flat["rows"][key]["slack"])
        if None in (clean_slack, fault_slack, flat_slack):
            problems.append(f"{name} {row_name} {check} has no timed path")
            continue
        if clean_slack - flat_slack > TOLERANCE_PS:
            problems.append(f"{name} {row_name} {check} is kinder than flat with the clean view already, so the plant proves nothing")
        if key not in flagged:
            problems.append(f"{name} {row_name} {check} is not among the rows that are kinder than flat")
        if fault_slack - clean_slack < kinder_ps - TOLERANCE_PS:
            problems.append(f"{name} {row_name} {check} moved from {clean_slack} to {fault_slack} ps, not by {kinder_ps:g} ps")
        if not problems:
            print(f"fault: {name} {row_name} {check} view slack {clean_slack:.2f} -> {fault_slack:.2f} ps against flat {flat_slack:.2f} ps, flagged")
    for problem in problems:
        print(f"fault run FAIL: {problem}")
    if not problems:
        print(f"the comparison caught the {kinder_ps:g} ps {check} arc planted at {name} as expected")
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("compare")
    run.add_argument("corner")
    run.add_argument("view")
    run.add_argument("flat")
    run.add_argument("out")
    fault = commands.add_parser("fault")
    fault.add_argument("corner")
    fault.add_argument("clean_view")
    fault.add_argument("fault_view")
    fault.add_argument("flat")
    fault.add_argument("out")
    fault.add_argument("--class", dest="name", required=True)
    fault.add_argument("--check", choices=CHECKS, required=True)
    fault.add_argument("--ps", type=float, required=True)
    planting = commands.add_parser("plant")
    planting.add_argument("source")
    planting.add_argument("target")
    planting.add_argument("--pin", required=True)
    planting.add_argument("--check", choices=CHECKS, required=True)
    planting.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()
    try:
        if args.command == "compare":
            passed, _, _ = compare(args.corner, args.view, args.flat, args.out)
        elif args.command == "fault":
            passed = judge_fault(args.corner, args.clean_view, args.fault_view, args.flat, args.out,
                                 args.name, args.check, args.ps)
        else:
            plant(args.source, args.target, args.pin, args.check, args.ps)
            passed = True
    except ReportError as error:
        print(f"view_compare result=FAIL reason=\"{error}\"")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
