#!/usr/bin/env python3
import argparse
import math
import sys

HEADER = ["pin", "direction", "path", "edge", "slack", "arrival"]
CHECKS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "late_output",
    ("output", "min"): "early_output",
}


def number(text):
    """A finite figure in ps, None for an untimed one (INF or held constant)."""
    if text == "constant":
        return None
    value = float(text)
    return value if math.isfinite(value) else None


def read_table(path, problems):
    """{(check, pin, edge): slack or None}"""
    figures = {}
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return figures
    if not lines or lines[0].split("\t") != HEADER:
        problems.append(f"{path}: no header line")
        return figures
    for line_number, line in enumerate(lines[1:], 2):
        try:
            pin, direction, path_kind, edge, slack, arrival = line.split("\t")
            check = CHECKS[(direction, path_kind)]
            figures[(check, pin, edge)] = number(slack)
            number(arrival)  # read only to catch a damaged line
        except (ValueError, KeyError):
            problems.append(f"{path}:{line_number}: unparsed line '{line}'")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("label")
    parser.add_argument("flat")
    parser.add_argument("view")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--detail")
    args = parser.parse_args()

    problems = []
    flat = read_table(args.flat, problems)
    view = read_table(args.view, problems)
    for problem in problems[:10]:
        print(f"FAIL views {args.label} table {problem}")
    if len(problems) > 10:
        print(f"FAIL views {args.label} table: {len(problems) - 10} more problems")

    # DIFFERENCES
    # The difference is the view's slack less the flat slack, so a positive figure is the amount by which
    # the view lets through what flat timing fails.
    rows = []
    failed = bool(problems)
    for check in CHECKS.values():
        keys = sorted(key for key in set(flat) | set(view) if key[0] == check)
        differences = []
        untimed = []
        one_sided = []
        for key in keys:
            flat_slack = flat.get(key)
            view_slack = view.get(key)
            if key not in flat or key not in view or (flat_slack is None) != (view_slack is None):
                one_sided.append(key)
            elif flat_slack is None:
                untimed.append(key)
            else:
                difference = view_slack - flat_slack
                differences.append((difference, key))
                rows.append((check, key[1], key[2], flat_slack, view_slack, difference))
        if not differences:
            print(f"FAIL views {args.label} {check}: no figure timed on both sides")
            failed = True
            continue
        worst, (_, pin, edge) = max(differences, key=lambda item: abs(item[0]))
        low = min(item[0] for item in differences)
        high = max(item[0] for item in differences)
        verdict = "FAIL" if abs(worst) > args.tolerance or one_sided else "PASS"
        failed = failed or verdict == "FAIL"
        line = (f"{verdict} views {args.label} {check} {worst:+.1f} ps at {pin} {edge}, "
                f"{len(differences)} figures from {low:+.1f} to {high:+.1f}, limit {args.tolerance:.1f}")
        if one_sided:
            line += f", {len(one_sided)} timed on one side only (first {' '.join(one_sided[0][1:])})"
        print(line)
        if untimed:
            pins = sorted({key[1] for key in untimed})
            print(f"NOTE views {args.label} {check}: untimed on both sides: {' '.join(pins)}")

    if args.detail:
        with open(args.detail, "w") as detail:
            detail.write("check\tpin\tedge\tflat_slack\tview_slack\tdifference\n")
            for row in sorted(rows, key=lambda row: -abs(row[5])):
                detail.write("%s\t%s\t%s\t%.1f\t%.1f\t%+.1f\n" % row)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
