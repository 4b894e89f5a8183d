#!/usr/bin/env python3
"""Compare the read-back's worst slack of each mode and corner with the sign-off report."""

import argparse
import json
import math
import os
import re
import sys

CHECKS = ("setup", "hold")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
LINE = re.compile(r"^slack: (\w+) (\w+) setup (\S+) hold (\S+)$")
REFERENCE = re.compile(r"-clock (?:\[get_clocks )?\{?(\w+)\}?\]? .*-reference_pin \[get_pins (?:\{([^}]*)\}|([^\s\]]+))\]")
SDC_NAME = re.compile(r"_([a-z]+)_(ss|ff)\.sdc$")

# A slack this large is the timer's mark for no path at all.
NO_PATH = 1e6


def read_logs(paths, faults):
    figures = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = [LINE.match(line.strip()) for line in handle]
        except OSError as error:
            faults.append(f"cannot read {path}: {error.strerror}")
            continue
        found = [match for match in lines if match]
        if len(found) != 1:
            faults.append(f"{path} gives {len(found)} slack lines, not one")
            continue
        mode, corner, *values = found[0].groups()
        for check, text in zip(CHECKS, values):
            try:
                value = float(text)
            except ValueError:
                faults.append(f"{path}: {check} slack '{text}' is no number")
                continue
            if not math.isfinite(value) or abs(value) >= NO_PATH:
                faults.append(f"{path}: no {check} path is timed")
                continue
            figures[(mode, corner, check)] = value
    return figures


def timed_layout(path, report, faults):
    """Return the report's input DEF that its timing read."""
    defs = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if len(defs) == 1:
        return defs[0]
    if not defs:
        faults.append(f"{path} names no DEF among its inputs")
        return None

    # A report of an ECO also lists the layout that it is compared with, so the one that
    # was read for timing is taken from the sign-off's own layout script beside the report.
    script = os.path.join(os.path.dirname(path), "layout", "export.tcl")
    try:
        with open(script) as handle:
            match = re.search(r'^set ::so::def "([^"]+)"', handle.read(), re.MULTILINE)
    except OSError:
        match = None
    # The report names its inputs from the root of the checkout that ran it, which need not
    # be this one (a release runs in a clean checkout of its own).
    if match:
        timed = os.path.normpath(match.group(1))
        for name in defs:
            if os.path.realpath(name) == os.path.realpath(timed) or timed.endswith(os.sep + os.path.normpath(name)):
                return name
    faults.append(f"{path} lists {len(defs)} DEFs, and {script} does not tell which one was timed")
    return None


def read_report(path, layout, faults):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        faults.append(f"cannot read the sign-off report {path}: {error}")
        return {}

    # The report must be of the layout that the views were made from.
    try:
        with open(layout) as handle:
            digest = handle.read().split()[0]
    except (OSError, IndexError):
        faults.append(f"no record of the views' layout in {layout}")
    else:
        timed = timed_layout(path, report, faults)
        if timed and report["inputs"][timed] != digest:
            faults.append(f"{path} is of another layout ({timed}) than the views")

    figures = {}
    values = report.get("figures", {})
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                value = values.get(key)
                if not isinstance(value, (int, float)) or not math.isfinite(value):
                    faults.append(f"{path} gives no figure {key}")
                    continue
                figures[(mode, corner, check)] = value * 1000.0
    return figures


def references(path):
    """Return {clock: register pins} named as references in an SDC file."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = REFERENCE.search(line)
            if match:
                found.setdefault(match.group(1), set()).add((match.group(2) or match.group(3)).strip())
    return found


def reference_table(sdcs, report, faults):
    """Lines that set the views' reference registers beside the sign-off's, which it leaves
    in the constraints as read, timing/MODE/CORNER/effective.sdc beside its report."""
    lines = []
    for path in sdcs:
        match = SDC_NAME.search(os.path.basename(path))
        if not match or match.group(1) not in MODES:
            faults.append(f"{path} is not named after a mode and a corner")
            continue
        mode, corner = match.group(1), match.group(2).upper()
        try:
            ours = references(path)
        except OSError as error:
            faults.append(f"cannot read {path}: {error.strerror}")
            continue
        effective = os.path.join(os.path.dirname(report), "timing", mode, corner, "effective.sdc")
        try:
            theirs = references(effective)
        except OSError:
            theirs = {}
        for clock in sorted(ours):
            own = ", ".join(sorted(ours[clock]))
            other = ", ".join(sorted(theirs.get(clock, []))) or "not found"
            verdict = "same" if ours[clock] == theirs.get(clock) else "differs"
            lines.append(f"{mode:6} {corner:6} {clock:9} {verdict:8} {own}")
            if verdict == "differs":
                lines.append(f"{'':31}sign-off: {other}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json of the same layout")
    parser.add_argument("--bound", type=float, required=True, help="largest difference, ps")
    parser.add_argument("--layout", required=True, help="checksum file of the views' DEF")
    parser.add_argument("--sdc", nargs="*", default=[], help="the views' SDC, one per mode and corner")
    parser.add_argument("logs", nargs="+", help="read-back logs, one per mode and corner")
    args = parser.parse_args()

    faults = []
    readback = read_logs(args.logs, faults)
    signoff = read_report(args.report, args.layout, faults)
    table = reference_table(args.sdc, args.report, faults)

    print(f"Worst slack in ps, read-back against {args.report} (bound {args.bound:g} ps)")
    print()
    print(f"{'mode':6} {'corner':6} {'check':6} {'read-back':>10} {'sign-off':>10} {'difference':>11}")
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = (mode, corner, check)
                ours = readback.get(key)
                theirs = signoff.get(key)
                cells = [f"{value:10.1f}" if value is not None else f"{'missing':>10}" for value in (ours, theirs)]
                difference = f"{round(ours - theirs, 1) + 0.0:11.1f}" if None not in (ours, theirs) else f"{'':11}"
                print(f"{mode:6} {corner:6} {check:6} {cells[0]} {cells[1]} {difference}")
                if ours is None:
                    faults.append(f"{mode} {corner} {check}: the read-back gives no figure")
                    continue
                if theirs is None:
                    continue
                if ours < 0 or theirs < 0:
                    faults.append(f"{mode} {corner} {check}: negative slack")
                if abs(ours - theirs) > args.bound:
                    faults.append(f"{mode} {corner} {check}: read-back and sign-off differ by "
                                  f"{abs(ours - theirs):.1f} ps")
    print()
    if table:
        print("Reference registers of the port delays, the views' against the sign-off's")
        print()
        print(f"{'mode':6} {'corner':6} {'clock':9} {'':8} register")
        print("\n".join(table))
        print()
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"pass: every figure within {args.bound:g} ps of the sign-off's, none negative")
    return 0


if __name__ == "__main__":
    sys.exit(main())
